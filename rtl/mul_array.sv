module mul_array (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [15:0][7:0]  left,
  input  logic [15:0][7:0]  right,
  output logic [15:0][36:0] product,
  output logic [15:0]       product_nan
);

  logic              product_clk;
  logic [15:0][36:0] product_next;
  logic [15:0]       nan_next;

  for (genvar k = 0; k < 16; k++) begin : g_element
    logic              left_normal;
    logic              right_normal;
    logic [3:0]        left_significand;
    logic [3:0]        right_significand;
    logic [3:0]        left_shift;
    logic [3:0]        right_shift;
    logic [7:0]        magnitude;
    logic              negative;
    logic signed [8:0] signed_magnitude;
    logic [4:0]        shift;

    // decode
    assign left_normal = |left[k][6:3];
    assign right_normal = |right[k][6:3];
    assign left_significand = {left_normal, left[k][2:0]};
    assign right_significand = {right_normal, right[k][2:0]};
    assign left_shift = left[k][6:3] - {3'd0, left_normal};
    assign right_shift = right[k][6:3] - {3'd0, right_normal};

    // significand product, signed before alignment
    assign magnitude = left_significand * right_significand;
    assign negative = left[k][7] ^ right[k][7];
    assign signed_magnitude = negative ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

    // alignment to 2^-18
    assign shift = {1'b0, left_shift} + {1'b0, right_shift};
    assign product_next[k] = {{28{signed_magnitude[8]}}, signed_magnitude} << shift;

    assign nan_next[k] = (&left[k][6:0]) | (&right[k][6:0]);
  end

  // product bank
  clock_gate u_product_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
    product_nan <= nan_next;
  end

endmodule
