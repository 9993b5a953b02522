module node(clk, in_valid, hit, idle, out);
  input clk;
  input in_valid;
  input hit;
  input idle;
  output out;
  wire take;
  wire pass;
  wire pass_n;
  wire next;
  wire hold_n;
  AND2 take_gate (
    .A(in_valid),
    .B(hit),
    .Y(take)
  );
  INV pass_inv (
    .A(take),
    .Y(pass_n)
  );
  AND2 pass_gate (
    .A(in_valid),
    .B(pass_n),
    .Y(pass)
  );
  AO32 next_gate (
    .A1(idle),
    .A2(pass),
    .A3(in_valid),
    .B1(hold_n),
    .B2(take),
    .Y(next)
  );
  DFF \hold_valid$_SDFF_PP0_  (
    .CLK(clk),
    .D(next),
    .QN(hold_n)
  );
  INV out_inv (
    .A(hold_n),
    .Y(out)
  );
endmodule
