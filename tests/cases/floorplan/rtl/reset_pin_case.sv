module reset_pin_case (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

endmodule
