module bf16_round (
  input  logic [9:0]  window,
  input  logic        sticky_low,
  input  logic        sticky_high,
  input  logic [7:0]  exponent_base,
  input  logic        sign,
  input  logic        zero,
  input  logic        nan,
  output logic [15:0] result
);

  logic        high;
  logic [7:0]  significand;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [14:0] magnitude;

  // the window starts at the lower of the two places the leading one can take, so its top bit tells which
  assign high = window[9];
  assign significand = high ? window[9:2] : window[8:1];
  assign round_bit = high ? window[1] : window[0];
  assign sticky = high ? sticky_high : sticky_low;

  // nearest even, with a mantissa carry into the exponent
  assign round_up = round_bit && (sticky || significand[0]);
  assign magnitude = {exponent_base + 8'(high), significand[6:0]} + 15'(round_up);

  always_comb begin
    if (nan) begin
      result = 16'h7FC0;
    end else if (zero) begin
      result = 16'h0000;
    end else begin
      result = {sign, magnitude};
    end
  end

endmodule
