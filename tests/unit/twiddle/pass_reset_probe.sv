module pass_reset_probe (
  input logic       clk,
  input logic       rst,
  input logic       in_valid,
  input logic       in_pass,
  input logic [1:0] in_radix
);

  logic [3:0] open_first;
  logic       rst_previous;
  logic       after_reset;
  int         cuts;
  int         resets;

  initial begin
    cuts = 0;
    resets = 0;
    open_first = '0;
    rst_previous = 1'b0;
    after_reset = 1'b0;
  end

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && !rst_previous) begin
      resets <= resets + 1;
      if (open_first != 4'b0000) begin
        cuts <= cuts + 1;
        $display("probe: core reset between the passes of a radix code %0d window at %0t", in_radix, $time);
      end
    end
    if (rst) begin
      open_first <= '0;
      after_reset <= 1'b1;
    end
    else begin
      open_first <= {open_first[2:0], in_valid && !in_pass && in_radix[1]};
      if (in_valid && after_reset) begin
        after_reset <= 1'b0;
        $display("probe: first request after reset, radix code %0d pass %0d at %0t", in_radix, in_pass, $time);
      end
    end
  end

  final begin
    $display("probe: %0d resets, %0d between the two passes of a window", resets, cuts);
  end

endmodule

bind tw_gen pass_reset_probe u_pass_reset_probe (.clk(clk), .rst(rst), .in_valid(in_valid), .in_pass(in_pass), .in_radix(in_radix));
