module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // both edges of the pin go through two flops, so assertion is registered too
  logic pin_meta;

  always_ff @(posedge clk) begin
    pin_meta <= rst_n_async;
    rst <= ~pin_meta;
  end

endmodule
