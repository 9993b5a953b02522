module ir_activity_dump;
  string vcd_file;

  // nets of the flat netlist, not the ports of its cells
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, arganil_idft_tb.dut);
    end
  end
endmodule

bind arganil_idft_tb ir_activity_dump u_activity_dump();
