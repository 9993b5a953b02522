module bfp_shift (
  input  logic [15:0] peak,
  input  logic [2:0]  next_code,
  output logic [2:0]  shift
);

  // least s with round(peak / 2^s) below the next stage's limit
  logic [15:0] limit;
  logic [2:0]  fits;

  always_comb begin
    case (next_code)
      3'd0: limit = 16'd11578;
      3'd1: limit = 16'd7719;
      3'd2: limit = 16'd5789;
      3'd3: limit = 16'd4631;
      default: limit = 16'd8192;
    endcase
    for (int s = 0; s < 3; s++) begin
      logic [19:0] rounded;
      rounded = {4'd0, peak} + ((s == 0) ? 20'd0 : (20'd1 << (s - 1)));
      fits[s] = rounded < ({4'd0, limit} << s);
    end
    // the peak is at most 32768, so a shift of 3 always fits the smallest limit
    if (fits[0]) begin
      shift = 3'd0;
    end
    else if (fits[1]) begin
      shift = 3'd1;
    end
    else if (fits[2]) begin
      shift = 3'd2;
    end
    else begin
      shift = 3'd3;
    end
  end

endmodule
