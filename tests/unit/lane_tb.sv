`timescale 1ns / 1ps

module lane_tb;

  localparam int RECORD_LIMIT = 32768;
  localparam int SCORE_LIMIT = 4096;
  localparam int PAIR_LIMIT = 512;

  logic [263:0] records [RECORD_LIMIT];
  logic [47:0]  expected_scores [SCORE_LIMIT];
  logic [32:0]  expected_fixed [SCORE_LIMIT];
  logic [6:0]   expected_weights [SCORE_LIMIT];
  logic [18:0]  expected_pairs [PAIR_LIMIT];
  logic [33:0]  expected_accumulators [PAIR_LIMIT * 64];
  logic [31:0]  counts [4];

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall_next;
  logic stall;

  int record_index;
  int score_index;
  int fixed_index;
  int weight_index;
  int pair_index;
  int read_step;
  int errors;
  int cycles;
  int stall_percent;
  int reset_at;
  string directory;

  logic [263:0] record;
  logic [263:0] next_record;
  logic [127:0] q_word;
  logic [127:0] kv_read;
  logic [127:0] kv_word;
  logic [3:0]   acc_group;
  logic         random_stall;

  logic              score_valid;
  logic [42:0]       score_sum;
  logic              score_nan;
  logic              score_pass2;
  logic              score_first_key;
  logic              score_last_key;
  logic              weight_valid;
  logic [5:0]        weight;
  logic              lane_weight_valid;
  logic [5:0]        lane_weight;
  logic [3:0][31:0]  acc_value;
  logic [3:0]        acc_nan;
  logic              pair_acc_done;
  logic [16:0]       pair_sum;
  logic              pair_row_nan;

  always #0.4165 clk = !clk;

  lane u_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .stall_next(stall_next),
    .ctl_valid(record[262]),
    .ctl_value(record[261]),
    .ctl_word(record[260:259]),
    .ctl_pass2(record[258]),
    .ctl_first_key(record[257]),
    .ctl_last_key(record[256]),
    .q_word(q_word),
    .kv_word(kv_word),
    .score_valid(score_valid),
    .score_sum(score_sum),
    .score_nan(score_nan),
    .score_pass2(score_pass2),
    .score_first_key(score_first_key),
    .score_last_key(score_last_key),
    .weight_valid(lane_weight_valid),
    .weight(lane_weight),
    .acc_group(acc_group),
    .acc_value(acc_value),
    .acc_nan(acc_nan),
    .pair_acc_done(pair_acc_done)
  );

  softmax_unit u_softmax (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .stall_next(stall_next),
    .score_valid(score_valid),
    .score_sum(score_sum),
    .score_nan(score_nan),
    .score_pass2(score_pass2),
    .score_first_key(score_first_key),
    .score_last_key(score_last_key),
    .weight_valid(weight_valid),
    .weight(weight),
    .pair_acc_done(pair_acc_done),
    .pair_sum(pair_sum),
    .pair_row_nan(pair_row_nan)
  );

  // array side: S0 record, S1 SRAM words, S2 broadcast register
  assign record = record_index < counts[0] ? records[record_index] : '0;
  assign next_record = !stall && record_index + 1 < counts[0] ? records[record_index + 1] : record;
  assign acc_group = 4'(read_step - 1);

  // A record can push its own weight, which the value product vectors use in place of the softmax unit.
  assign lane_weight_valid = weight_valid || record[263];
  assign lane_weight = record[263] ? record[133:128] : weight;

  // the first value slot of a pair waits until the previous pair has been read
  always_comb begin
    stall_next = random_stall;
    if (next_record[262] && next_record[261] && next_record[257] && next_record[260:259] == 2'd0
        && (pair_acc_done || read_step != 0)) begin
      stall_next = 1'b1;
    end
  end

  always @(posedge clk) begin
    random_stall <= $urandom_range(99) < stall_percent;
    if (rst) begin
      stall <= 1'b0;
      record_index <= 0;
    end else begin
      stall <= stall_next;
      if (!stall) begin
        record_index <= record_index + 1;
        q_word <= record[255:128];
        kv_read <= record[127:0];
        kv_word <= kv_read;
      end
    end
  end

  // scores and weights, in order
  always @(posedge clk) begin
    if (rst) begin
      score_index = 0;
      fixed_index = 0;
      weight_index = 0;
    end
    if (!rst && !stall && u_softmax.fixed_valid) begin
      if (expected_fixed[fixed_index][32] && u_softmax.fixed_score != expected_fixed[fixed_index][31:0]) begin
        $display("lane: fixed score %0d is %h, expected %h", fixed_index, u_softmax.fixed_score,
                 expected_fixed[fixed_index][31:0]);
        errors++;
      end
      fixed_index++;
    end
    if (!rst && !stall && score_valid) begin
      if (score_index >= counts[1]) begin
        $display("lane: unexpected score %0d", score_index);
        errors++;
      end else if ({score_nan, score_pass2, score_first_key, score_last_key} != expected_scores[score_index][46:43]
                   || (expected_scores[score_index][47] && score_sum != expected_scores[score_index][42:0])) begin
        $display("lane: score %0d is %h %b%b%b%b, expected %h", score_index, score_sum, score_nan, score_pass2,
                 score_first_key, score_last_key, expected_scores[score_index]);
        errors++;
      end
      score_index++;
    end
    if (!rst && !stall && weight_valid) begin
      if (weight_index >= counts[2]) begin
        $display("lane: unexpected weight %0d", weight_index);
        errors++;
      end else if (expected_weights[weight_index][6] && weight != expected_weights[weight_index][5:0]) begin
        $display("lane: weight %0d is %h, expected %h", weight_index, weight, expected_weights[weight_index][5:0]);
        errors++;
      end
      weight_index++;
    end
  end

  // pair read-out, as the normalizer does it
  always @(posedge clk) begin
    if (rst) begin
      read_step <= 0;
      pair_index = 0;
    end else if (read_step == 0) begin
      if (pair_acc_done) begin
        read_step <= 1;
      end
    end else begin
      if (read_step == 1) begin
        if (expected_pairs[pair_index][18]
            && (pair_row_nan != expected_pairs[pair_index][17] || pair_sum != expected_pairs[pair_index][16:0])) begin
          $display("lane: pair %0d sum %0d nan %b, expected %h", pair_index, pair_sum, pair_row_nan,
                   expected_pairs[pair_index]);
          errors++;
        end
      end
      if (read_step >= 2) begin
        for (int i = 0; i < 4; i++) begin
          automatic int column = 4 * (read_step - 2) + i;
          automatic logic [33:0] expected = expected_accumulators[64 * pair_index + column];
          if (acc_nan[i] != expected[32] || (expected[33] && acc_value[i] != expected[31:0])) begin
            $display("lane: pair %0d column %0d is %h nan %b, expected %h", pair_index, column, acc_value[i],
                     acc_nan[i], expected);
            errors++;
          end
        end
      end
      if (read_step == 17) begin
        read_step <= 0;
        pair_index++;
      end else begin
        read_step <= read_step + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/rtl_a/unit";
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $readmemh({directory, "/lane_counts.hex"}, counts);
    $readmemh({directory, "/lane_records.hex"}, records, 0, counts[0] - 1);
    $readmemh({directory, "/lane_scores.hex"}, expected_scores, 0, counts[1] - 1);
    $readmemh({directory, "/lane_fixed.hex"}, expected_fixed, 0, counts[1] - 1);
    $readmemh({directory, "/lane_weights.hex"}, expected_weights, 0, counts[2] - 1);
    $readmemh({directory, "/lane_pairs.hex"}, expected_pairs, 0, counts[3] - 1);
    $readmemh({directory, "/lane_accumulators.hex"}, expected_accumulators, 0, 64 * counts[3] - 1);
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // A reset in mid-run restarts the records and every expected stream from the start.
    if (reset_at > 0) begin
      wait (record_index == reset_at);
      @(posedge clk);
      rst <= 1'b1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
    end

    wait (record_index >= counts[0] && read_step == 0);
    repeat (20) @(posedge clk);
    if (score_index != counts[1] || fixed_index != counts[1] || weight_index != counts[2]
        || pair_index != counts[3]) begin
      $display("lane: %0d scores, %0d weights, %0d pairs, expected %0d, %0d, %0d", score_index, weight_index,
               pair_index, counts[1], counts[2], counts[3]);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL lane, %0d errors", errors);
    end
    $display("UNIT PASS lane: %0d records, %0d scores, %0d weights, %0d pairs, %0d cycles, stall %0d%%, reset at %0d",
             counts[0], counts[1], counts[2], counts[3], cycles, stall_percent, reset_at);
    $finish;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > 200000) begin
      $fatal(1, "UNIT FAIL lane: watchdog");
    end
  end

endmodule
