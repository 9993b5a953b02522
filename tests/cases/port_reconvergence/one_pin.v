module node(clk, in_valid, hit, idle, out);
  input clk;
  input in_valid;
  input hit;
  input idle;
  output out;
  wire hit_n;
  wire keep;
  wire next;
  wire next_buf;
  wire hold_n;
  INV hit_inv (
    .A(hit),
    .Y(hit_n)
  );
  AND2 keep_gate (
    .A(idle),
    .B(hit_n),
    .Y(keep)
  );
  AND2 next_gate (
    .A(keep),
    .B(in_valid),
    .Y(next)
  );
  BUF next_buffer (
    .A(next),
    .Y(next_buf)
  );
  DFF \hold_valid$_SDFF_PP0_  (
    .CLK(clk),
    .D(next_buf),
    .QN(hold_n)
  );
  INV out_inv (
    .A(hold_n),
    .Y(out)
  );
endmodule
