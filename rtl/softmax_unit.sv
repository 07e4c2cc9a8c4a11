module softmax_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall_next,
  input  logic        score_valid,
  input  logic [42:0] score_sum,
  input  logic        score_nan,
  input  logic        score_pass2,
  input  logic        score_first_key,
  input  logic        score_last_key,
  output logic        weight_valid,
  output logic [5:0]  weight,
  input  logic        pair_acc_done,
  output logic [16:0] pair_sum,
  output logic        pair_row_nan
);

  function automatic logic [24:0] majority(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  (* keep *) logic stall;

  logic        round_valid;
  logic        round_pass2;
  logic        round_first_key;
  logic        round_last_key;
  logic        round_nan;
  logic        fixed_valid;
  logic        fixed_pass2;
  logic        fixed_first_key;
  logic        fixed_last_key;
  logic        fixed_nan;
  logic        clamp_valid;
  logic        clamp_first_key;
  logic        clamp_nan;
  logic        scale_valid;
  logic        scale_first_key;
  logic        scale_nan;
  logic        exponent_valid;
  logic        exponent_first_key;
  logic        exponent_nan;
  logic        weight_first_key;
  logic        weight_nan;

  // score rounding
  logic [41:24] magnitude;
  logic [17:0]  cleared;
  logic [17:0] round_position;
  logic        round_bit;
  logic        sticky;
  logic        lsb;
  logic        round_clk;
  logic [42:0] truncated;
  logic [17:0] truncated_position;
  logic        round_up;

  // fixed score
  logic        fixed_clk;
  logic [42:0] rounded;
  logic [31:0] fixed_score;

  // maximum and difference
  logic        maximum_clk;
  logic        final_clk;
  logic        clamp_clk;
  logic        greater;
  logic [31:0] maximum_next;
  logic [31:0] running_maximum;
  logic [31:0] maximum;
  logic [31:0] difference;
  logic [12:0] clamped;

  // base-2 difference
  logic        scale_clk;
  logic [24:0] scaled_rows [7];
  logic [24:0] level1 [5];
  logic [24:0] level2 [4];
  logic [24:0] level3 [3];
  logic [1:0][24:0] scaled;
  logic        exponent_clk;
  logic [24:0] scaled_total;
  logic [9:0]  base2_difference;

  // weight code
  logic [3:0]  integer_part;
  logic [5:0]  fraction;
  logic [2:0]  table_exponent;
  logic [2:0]  table_mantissa;
  logic [4:0]  exponent;
  logic [2:0]  subnormal_shift;
  logic [9:0]  subnormal_scaled;
  logic        subnormal_round;
  logic [3:0]  subnormal_code;
  logic [5:0]  weight_next;
  logic        weight_clk;

  // weight sum
  logic [9:0]  weight_integer_next;
  logic [9:0]  weight_integer;
  logic        sum_clk;
  logic [16:0] weight_sum;
  logic        row_nan;
  logic        pair_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      fixed_valid <= 1'b0;
      clamp_valid <= 1'b0;
      scale_valid <= 1'b0;
      exponent_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else if (!stall) begin
      round_valid <= score_valid;
      fixed_valid <= round_valid;
      clamp_valid <= fixed_valid && fixed_pass2;
      scale_valid <= clamp_valid;
      exponent_valid <= scale_valid;
      weight_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      round_pass2 <= score_pass2;
      round_first_key <= score_first_key;
      round_last_key <= score_last_key;
      round_nan <= score_nan;
      fixed_pass2 <= round_pass2;
      fixed_first_key <= round_first_key;
      fixed_last_key <= round_last_key;
      fixed_nan <= round_nan;
      clamp_first_key <= fixed_first_key;
      clamp_nan <= fixed_nan;
      scale_first_key <= clamp_first_key;
      scale_nan <= clamp_nan;
      exponent_first_key <= scale_first_key;
      exponent_nan <= scale_nan;
      weight_first_key <= exponent_first_key;
      weight_nan <= exponent_nan;
    end
  end

  // The score is rounded to 24 significant bits on the two's complement sum. The leading one of the inverted bits of
  // a negative sum sits one place low only when its magnitude is a power of two, which is exact at either position.
  assign magnitude = score_sum[41:24] ^ {18{score_sum[42]}};

  for (genvar i = 0; i < 18; i++) begin : g_cleared
    assign cleared[i] = |magnitude[41:i + 24];
  end

  assign round_position = cleared & ~{1'b0, cleared[17:1]};
  assign round_bit = |(score_sum[17:0] & round_position);
  assign sticky = |(score_sum[16:0] & cleared[17:1]);
  assign lsb = |(score_sum[18:1] & round_position);

  clock_gate u_round_gate (
    .clk(clk),
    .enable(score_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    truncated <= {score_sum[42:18], score_sum[17:0] & ~cleared};
    truncated_position <= round_position;
    round_up <= round_bit && (sticky || lsb);
  end

  // increment and the fixed-point score, LSB 2^-10
  assign rounded = truncated + {24'd0, truncated_position & {18{round_up}}, 1'b0};

  clock_gate u_fixed_gate (
    .clk(clk),
    .enable(round_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(fixed_clk)
  );

  always_ff @(posedge fixed_clk) begin
    fixed_score <= rounded[42:11];
  end

  // row maximum over the first pass
  assign greater = signed'(fixed_score) > signed'(running_maximum);
  assign maximum_next = fixed_first_key || greater ? fixed_score : running_maximum;

  clock_gate u_maximum_gate (
    .clk(clk),
    .enable(fixed_valid && !fixed_pass2 && !stall),
    .test_enable(scan_en),
    .gated_clk(maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    running_maximum <= maximum_next;
  end

  // The next pair's first pass overlaps the last weights of this pair, so the final maximum has its own register.
  clock_gate u_final_gate (
    .clk(clk),
    .enable(fixed_valid && !fixed_pass2 && fixed_last_key && !stall),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    maximum <= maximum_next;
  end

  // clamped difference, LSB 2^-10
  assign difference = maximum - fixed_score;

  clock_gate u_clamp_gate (
    .clk(clk),
    .enable(fixed_valid && fixed_pass2 && !stall),
    .test_enable(scan_en),
    .gated_clk(clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamped <= |difference[31:13] ? 13'h1fff : difference[12:0];
  end

  // difference x 2955 (log2(e) x 2^11), seven rows to two
  assign scaled_rows[0] = 25'(clamped);
  assign scaled_rows[1] = 25'(clamped) << 1;
  assign scaled_rows[2] = 25'(clamped) << 3;
  assign scaled_rows[3] = 25'(clamped) << 7;
  assign scaled_rows[4] = 25'(clamped) << 8;
  assign scaled_rows[5] = 25'(clamped) << 9;
  assign scaled_rows[6] = 25'(clamped) << 11;

  assign level1[0] = scaled_rows[0] ^ scaled_rows[1] ^ scaled_rows[2];
  assign level1[1] = majority(scaled_rows[0], scaled_rows[1], scaled_rows[2]) << 1;
  assign level1[2] = scaled_rows[3] ^ scaled_rows[4] ^ scaled_rows[5];
  assign level1[3] = majority(scaled_rows[3], scaled_rows[4], scaled_rows[5]) << 1;
  assign level1[4] = scaled_rows[6];

  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
  assign level2[2] = level1[3];
  assign level2[3] = level1[4];

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
  assign level3[2] = level2[3];

  clock_gate u_scale_gate (
    .clk(clk),
    .enable(clamp_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scaled[0] <= level3[0] ^ level3[1] ^ level3[2];
    scaled[1] <= majority(level3[0], level3[1], level3[2]) << 1;
  end

  // base-2 difference, LSB 2^-6
  assign scaled_total = scaled[0] + scaled[1];

  clock_gate u_exponent_gate (
    .clk(clk),
    .enable(scale_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    base2_difference <= scaled_total[24:15];
  end

  // 2^-f/64 as an E4M3 exponent and mantissa
  assign integer_part = base2_difference[9:6];
  assign fraction = base2_difference[5:0];

  always_comb begin
    table_exponent = 3'd6;
    if (fraction <= 6'd2) begin
      table_exponent = 3'd7;
      table_mantissa = 3'd0;
    end else if (fraction <= 6'd9) begin
      table_mantissa = 3'd7;
    end else if (fraction <= 6'd15) begin
      table_mantissa = 3'd6;
    end else if (fraction <= 6'd22) begin
      table_mantissa = 3'd5;
    end else if (fraction <= 6'd30) begin
      table_mantissa = 3'd4;
    end else if (fraction <= 6'd38) begin
      table_mantissa = 3'd3;
    end else if (fraction <= 6'd48) begin
      table_mantissa = 3'd2;
    end else if (fraction <= 6'd58) begin
      table_mantissa = 3'd1;
    end else begin
      table_mantissa = 3'd0;
    end
  end

  // scaling by 2^-n, with a subnormal result rounded to nearest even
  assign exponent = {2'd0, table_exponent} - {1'b0, integer_part};
  assign subnormal_shift = 3'd1 - exponent[2:0];
  assign subnormal_scaled = {1'b1, table_mantissa, 6'd0} >> subnormal_shift;
  assign subnormal_round = subnormal_scaled[5] & (subnormal_scaled[6] | (|subnormal_scaled[4:0]));
  assign subnormal_code = subnormal_scaled[9:6] + {3'd0, subnormal_round};
  assign weight_next = !exponent[4] && exponent != 5'd0 ? {exponent[2:0], table_mantissa} : {2'd0, subnormal_code};

  // weight in units of 2^-9, for the sum
  assign weight_integer_next = weight_next[5:3] == 3'd0 ? {7'd0, weight_next[2:0]}
                               : 10'({1'b1, weight_next[2:0]}) << (weight_next[5:3] - 3'd1);

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(exponent_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= weight_next;
    weight_integer <= weight_integer_next;
  end

  // weight sum, LSB 2^-9

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(weight_valid && !stall),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    weight_sum <= (weight_first_key ? 17'd0 : weight_sum) + 17'(weight_integer);
    row_nan <= (row_nan && !weight_first_key) || weight_nan;
  end

  // The pulse comes after the stall has been applied, so the copy is not held by it.
  clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_acc_done),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= weight_sum;
    pair_row_nan <= row_nan;
  end

  // every second-pass score is at most the row maximum; judged once the core domain's reset has acted
  // (attn_checks_pkg)
  import attn_checks_pkg::reset_acted;
  always_ff @(posedge clk) begin
    assert (!reset_acted || rst !== 1'bx)
      reset_acted <= reset_acted || rst === 1'b1;
    if (!rst && fixed_valid && fixed_pass2 && !stall) begin
      assert (!reset_acted || signed'(fixed_score) <= signed'(maximum));
    end
  end

endmodule
