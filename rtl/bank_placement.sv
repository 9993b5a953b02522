module bank_placement (
  input  logic [9:0]  word,
  input  logic [9:0]  place_a1,
  input  logic [9:0]  place_a2,
  output logic [1:0]  bank
);

  // the placement divisors are powers of two, so floor(word / a) mod 4 is a bit pair of word
  logic [10:0] word_ext;
  logic [1:0]  turn_a1;
  logic [1:0]  turn_a2;

  assign word_ext = {1'b0, word};

  always_comb begin
    turn_a1 = 2'b00;
    turn_a2 = 2'b00;
    for (int j = 2; j <= 9; j++) begin
      if (place_a1[j]) begin
        turn_a1 = turn_a1 | word_ext[j +: 2];
      end
      if (place_a2[j]) begin
        turn_a2 = turn_a2 | word_ext[j +: 2];
      end
    end
  end

  assign bank = word[1:0] + turn_a1 + turn_a2;

endmodule
