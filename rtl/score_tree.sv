module score_tree (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_rows,
  input  logic              load_sum,
  input  logic              first_word,
  input  logic              load_result,
  input  logic [15:0][36:0] product,
  input  logic [15:0]       product_nan,
  output logic [42:0]       sum,
  output logic              sum_nan
);

  // Each product enters the tree with its sign bit inverted, which adds 2^36 per product. The 64 products of a key
  // add 2^42, and the sum starts each key at 2^42, so the excess wraps out of the 43 bits.
  localparam logic [42:0] SUM_START = 43'h400_0000_0000;

  function automatic logic [42:0] majority(input logic [42:0] a, input logic [42:0] b, input logic [42:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [15:0][42:0] level0;
  logic [10:0][42:0] level1;
  logic [7:0][42:0]  level2;
  logic [5:0][42:0]  level3;
  logic [3:0][42:0]  level4;
  logic              rows_clk;
  logic [3:0][40:0]  rows;
  logic              rows_nan;
  logic [3:0][42:0]  level5;
  logic [3:0][42:0]  level6;
  logic [2:0][42:0]  level7;
  logic              sum_clk;
  logic [42:0]       running_sum;
  logic [42:0]       running_carry;
  logic              running_nan;
  logic [22:0]       low_total;
  logic [20:0]       high_total;
  logic [20:0]       high_total_carry;
  logic              result_clk;

  for (genvar k = 0; k < 16; k++) begin : g_level0
    assign level0[k] = {6'd0, ~product[k][36], product[k][35:0]};
  end

  // carry-save levels, 16 rows to 4
  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign level1[2 * g] = level0[3 * g] ^ level0[3 * g + 1] ^ level0[3 * g + 2];
    assign level1[2 * g + 1] = majority(level0[3 * g], level0[3 * g + 1], level0[3 * g + 2]) << 1;
  end
  assign level1[10] = level0[15];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
    assign level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]) << 1;
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
    assign level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]) << 1;
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2 * g] = level3[3 * g] ^ level3[3 * g + 1] ^ level3[3 * g + 2];
    assign level4[2 * g + 1] = majority(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]) << 1;
  end

  // row bank
  clock_gate u_rows_gate (
    .clk(clk),
    .enable(load_rows),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows[0] <= level4[0][40:0];
    rows[1] <= level4[1][40:0];
    rows[2] <= level4[2][40:0];
    rows[3] <= level4[3][40:0];
    rows_nan <= |product_nan;
  end

  // four rows and the carry-save running sum to two
  assign level5[0] = {2'd0, rows[0]} ^ {2'd0, rows[1]} ^ {2'd0, rows[2]};
  assign level5[1] = majority({2'd0, rows[0]}, {2'd0, rows[1]}, {2'd0, rows[2]}) << 1;
  assign level5[2] = {2'd0, rows[3]};
  assign level5[3] = first_word ? SUM_START : running_sum;

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
  assign level6[2] = level5[3];
  assign level6[3] = first_word ? 43'd0 : running_carry;

  assign level7[0] = level6[0] ^ level6[1] ^ level6[2];
  assign level7[1] = majority(level6[0], level6[1], level6[2]) << 1;
  assign level7[2] = level6[3];

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(load_sum),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    running_sum <= level7[0] ^ level7[1] ^ level7[2];
    running_carry <= majority(level7[0], level7[1], level7[2]) << 1;
    running_nan <= (running_nan & !first_word) | rows_nan;
  end

  // carry-select add of the finished key
  assign low_total = {1'b0, running_sum[21:0]} + {1'b0, running_carry[21:0]};
  assign high_total = running_sum[42:22] + running_carry[42:22];
  assign high_total_carry = running_sum[42:22] + running_carry[42:22] + 21'd1;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(load_result),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum <= {low_total[22] ? high_total_carry : high_total, low_total[21:0]};
    sum_nan <= running_nan;
  end

endmodule
