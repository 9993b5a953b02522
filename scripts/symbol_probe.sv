module symbol_probe;
  // symbol cycles of every case, counted as the workload run counts them, also where the bench prints none
  always @(arganil_idft_tb.last_out_cycle) begin
    if (arganil_idft_tb.out_total > 0 && arganil_idft_tb.out_seen == arganil_idft_tb.out_total) begin
      $display("probe: case %s: %0d symbol cycles", arganil_idft_tb.case_name,
               arganil_idft_tb.last_out_cycle - arganil_idft_tb.first_in_cycle);
    end
  end
endmodule

bind arganil_idft_tb symbol_probe u_symbol_probe();
