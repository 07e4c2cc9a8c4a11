`timescale 1ns / 1ps

module softmax_tb;

  localparam int ITEM_LIMIT = 32768;
  localparam int PAIR_LIMIT = 256;

  logic [46:0] items [ITEM_LIMIT];
  logic [31:0] expected_fixed [ITEM_LIMIT];
  logic [15:0] expected_weights [ITEM_LIMIT];
  logic [25:0] expected_pairs [PAIR_LIMIT];
  logic [31:0] counts [3];

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall_next;
  logic stall;
  logic random_gap;
  logic random_stall;

  int item_index;
  int fixed_index;
  int weight_index;
  int pair_index;
  int base2_index;
  int weight_row;
  int row_weights;
  int errors;
  int cycles;
  int stall_percent;
  int gap_percent;
  string directory;

  logic        score_valid;
  logic [46:0] item;
  logic        weight_valid;
  logic [5:0]  weight;
  logic        pair_acc_done;
  logic        pair_check;
  logic [16:0] pair_sum;
  logic        pair_row_nan;

  always #0.4165 clk = !clk;

  assign item = items[item_index];
  assign score_valid = !rst && item_index < counts[0] && !random_gap;
  assign stall_next = random_stall;

  softmax_unit u_softmax (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .stall_next(stall_next),
    .score_valid(score_valid),
    .score_sum(item[42:0]),
    .score_nan(item[43]),
    .score_pass2(item[46]),
    .score_first_key(item[45]),
    .score_last_key(item[44]),
    .weight_valid(weight_valid),
    .weight(weight),
    .pair_acc_done(pair_acc_done),
    .pair_sum(pair_sum),
    .pair_row_nan(pair_row_nan)
  );

  // stimulus and stall
  always @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      item_index <= 0;
      random_gap <= 1'b0;
      random_stall <= 1'b0;
    end else begin
      stall <= stall_next;
      random_stall <= $urandom_range(99) < stall_percent;
      if (!stall) begin
        if (score_valid) begin
          item_index <= item_index + 1;
        end
        random_gap <= $urandom_range(99) < gap_percent;
      end
    end
  end

  // fixed scores, base-2 differences and weights, in order
  always @(posedge clk) begin
    if (!rst && !stall && u_softmax.fixed_valid) begin
      if (u_softmax.fixed_score != expected_fixed[fixed_index]) begin
        $display("softmax: fixed score %0d is %h, expected %h", fixed_index, u_softmax.fixed_score,
                 expected_fixed[fixed_index]);
        errors++;
      end
      fixed_index++;
    end
    if (!rst && !stall && u_softmax.exponent_valid) begin
      if (u_softmax.base2_difference != expected_weights[base2_index][15:6]) begin
        $display("softmax: base-2 difference %0d is %0d, expected %0d", base2_index, u_softmax.base2_difference,
                 expected_weights[base2_index][15:6]);
        errors++;
      end
      base2_index++;
    end
    if (!rst && !stall && weight_valid) begin
      if (weight != expected_weights[weight_index][5:0]) begin
        $display("softmax: weight %0d is %h, expected %h", weight_index, weight, expected_weights[weight_index][5:0]);
        errors++;
      end
      weight_index++;
    end
  end

  // a pair is done one cycle after its last weight, and its sum is read in the cycle after that
  always @(posedge clk) begin
    pair_acc_done <= 1'b0;
    pair_check <= pair_acc_done;
    if (!rst && !stall && weight_valid) begin
      if (row_weights + 1 == int'(expected_pairs[weight_row][25:18])) begin
        pair_acc_done <= 1'b1;
        row_weights = 0;
        weight_row++;
      end else begin
        row_weights++;
      end
    end
    if (pair_check) begin
      if (pair_sum != expected_pairs[pair_index][16:0] || pair_row_nan != expected_pairs[pair_index][17]) begin
        $display("softmax: pair %0d sum %0d nan %b, expected %h", pair_index, pair_sum, pair_row_nan,
                 expected_pairs[pair_index]);
        errors++;
      end
      pair_index++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/rtl_a/unit";
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap_percent=%d", gap_percent)) begin
      gap_percent = 0;
    end
    $readmemh({directory, "/softmax_counts.hex"}, counts);
    $readmemh({directory, "/softmax_items.hex"}, items, 0, counts[0] - 1);
    $readmemh({directory, "/softmax_fixed.hex"}, expected_fixed, 0, counts[0] - 1);
    $readmemh({directory, "/softmax_weights.hex"}, expected_weights, 0, counts[1] - 1);
    $readmemh({directory, "/softmax_pairs.hex"}, expected_pairs, 0, counts[2] - 1);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (item_index >= counts[0]);
    repeat (40) @(posedge clk);
    if (fixed_index != counts[0] || weight_index != counts[1] || pair_index != counts[2]) begin
      $display("softmax: %0d fixed scores, %0d weights, %0d pairs, expected %0d, %0d, %0d", fixed_index, weight_index,
               pair_index, counts[0], counts[1], counts[2]);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL softmax, %0d errors", errors);
    end
    $display("UNIT PASS softmax: %0d scores, %0d weights, %0d pairs, %0d cycles, stall %0d%%, gaps %0d%%", counts[0],
             counts[1], counts[2], cycles, stall_percent, gap_percent);
    $finish;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > 400000) begin
      $fatal(1, "UNIT FAIL softmax: watchdog");
    end
  end

endmodule
