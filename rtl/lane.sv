module lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              stall_next,
  input  logic              ctl_valid,
  input  logic              ctl_value,
  input  logic              ctl_pass2,
  input  logic              ctl_first_key,
  input  logic              ctl_last_key,
  input  logic [1:0]        ctl_word,
  input  logic [127:0]      q_word,
  input  logic [127:0]      kv_word,
  output logic              score_valid,
  output logic [42:0]       score_sum,
  output logic              score_nan,
  output logic              score_pass2,
  output logic              score_first_key,
  output logic              score_last_key,
  input  logic              weight_valid,
  input  logic [5:0]        weight,
  input  logic [3:0]        acc_group,
  output logic [3:0][31:0]  acc_value,
  output logic [3:0]        acc_nan,
  output logic              pair_acc_done
);

  (* keep *) logic stall;

  logic              valid_s1;
  logic              value_s1;
  logic              pass2_s1;
  logic              first_key_s1;
  logic              last_key_s1;
  logic [1:0]        word_s1;
  logic              valid_s2;
  logic              value_s2;
  logic              pass2_s2;
  logic              first_key_s2;
  logic              last_key_s2;
  logic [1:0]        word_s2;
  logic              valid_s3;
  logic              value_s3;
  logic              pass2_s3;
  logic              first_key_s3;
  logic              last_key_s3;
  logic [1:0]        word_s3;
  logic              valid_s4;
  logic              pass2_s4;
  logic              first_key_s4;
  logic              last_key_s4;
  logic [1:0]        word_s4;
  logic              valid_s5;
  logic              pass2_s5;
  logic              first_key_s5;
  logic              last_key_s5;

  logic [1:0]        weight_count;
  logic [5:0]        weight_head;
  logic [5:0]        weight_tail;
  logic              weight_push;
  logic              weight_pop;

  logic              left_clk;
  logic [15:0][7:0]  left_word;
  logic [15:0][7:0]  left_next;
  logic [15:0][36:0] product;
  logic [15:0]       product_nan;
  logic [15:0][27:0] value_product;
  logic              value_next;
  logic [3:0]        value_group;
  logic [3:0]        select_next;
  logic              value_done;
  logic              resolve_active;
  logic [2:0]        resolve_count;
  logic              final_value_s2;

  logic              key_scored;
  logic [14:0]       key_age;
  logic [15:0]       keys_due;
  logic [15:0]       weights_taken;
  logic [15:0]       weights_ahead;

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
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      score_valid <= 1'b0;
    end else if (!stall) begin
      valid_s1 <= ctl_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3 && !value_s3;
      valid_s5 <= valid_s4 && word_s4 == 2'd3;
      score_valid <= valid_s5;
    end
  end

  // value stage control, and the two resolve passes after a pair's last value word
  assign final_value_s2 = valid_s2 && value_s2 && last_key_s2 && word_s2 == 2'd3;

  assign value_next = (valid_s2 && value_s2) || resolve_active;

  always_comb begin
    if (valid_s2 && value_s2) begin
      select_next = first_key_s2 ? 4'd0 : 4'd1 << word_s2;
    end else if (resolve_active) begin
      select_next = 4'd1 << resolve_count[1:0];
    end else begin
      select_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_active <= 1'b0;
      resolve_count <= 3'd0;
      value_group <= 4'd0;
      value_done <= 1'b0;
    end else if (!stall) begin
      if (final_value_s2) begin
        resolve_active <= 1'b1;
        resolve_count <= 3'd0;
      end else if (resolve_active) begin
        resolve_active <= resolve_count != 3'd7;
        resolve_count <= resolve_count + 3'd1;
      end
      if (valid_s2 && value_s2) begin
        value_group <= 4'd1 << word_s2;
      end else if (resolve_active) begin
        value_group <= 4'd1 << resolve_count[1:0];
      end else begin
        value_group <= 4'd0;
      end
      value_done <= resolve_active && resolve_count == 3'd7;
    end
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (!stall) begin
      value_s1 <= ctl_value;
      pass2_s1 <= ctl_pass2;
      first_key_s1 <= ctl_first_key;
      last_key_s1 <= ctl_last_key;
      word_s1 <= ctl_word;
      value_s2 <= value_s1;
      pass2_s2 <= pass2_s1;
      first_key_s2 <= first_key_s1;
      last_key_s2 <= last_key_s1;
      word_s2 <= word_s1;
      value_s3 <= value_s2;
      pass2_s3 <= pass2_s2;
      first_key_s3 <= first_key_s2;
      last_key_s3 <= last_key_s2;
      word_s3 <= word_s2;
      pass2_s4 <= pass2_s3;
      first_key_s4 <= first_key_s3;
      last_key_s4 <= last_key_s3;
      word_s4 <= word_s3;
      pass2_s5 <= pass2_s4;
      first_key_s5 <= first_key_s4;
      last_key_s5 <= last_key_s4;
      score_pass2 <= pass2_s5;
      score_first_key <= first_key_s5;
      score_last_key <= last_key_s5;
    end
  end

  // weight queue, two entries
  assign weight_push = weight_valid && !stall;
  assign weight_pop = valid_s1 && value_s1 && word_s1 == 2'd3 && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_count <= 2'd0;
    end else begin
      weight_count <= weight_count + 2'(weight_push) - 2'(weight_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (weight_push && (weight_count == 2'd0 || (weight_pop && weight_count == 2'd1))) begin
      weight_head <= weight;
    end else if (weight_pop && weight_count == 2'd2) begin
      weight_head <= weight_tail;
    end
    if (weight_push && (weight_pop ? weight_count == 2'd2 : weight_count == 2'd1)) begin
      weight_tail <= weight;
    end
  end

  // left operands: the row's Q word in score slots, the key's weight in value slots
  for (genvar k = 0; k < 16; k++) begin : g_left
    assign left_next[k] = value_s1 ? {2'd0, weight_head} : q_word[8 * k +: 8];
  end

  clock_gate u_left_gate (
    .clk(clk),
    .enable(valid_s1 && !stall),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= left_next;
  end

  mul_array u_mul (
    .clk(clk),
    .scan_en(scan_en),
    .load(valid_s2 && !stall),
    .left(left_word),
    .right(kv_word),
    .product(product),
    .product_nan(product_nan)
  );

  score_tree u_tree (
    .clk(clk),
    .scan_en(scan_en),
    .load_rows(valid_s3 && !value_s3 && !stall),
    .load_sum(valid_s4 && !stall),
    .first_word(word_s4 == 2'd0),
    .load_result(valid_s5 && !stall),
    .product(product),
    .product_nan(product_nan),
    .sum(score_sum),
    .sum_nan(score_nan)
  );

  for (genvar k = 0; k < 16; k++) begin : g_value_product
    assign value_product[k] = product[k][27:0];
  end

  value_acc u_acc (
    .clk(clk),
    .scan_en(scan_en),
    .stall(stall),
    .group(value_group),
    .select_next(select_next),
    .resolve_next(resolve_active),
    .product(value_product),
    .product_nan(product_nan),
    .read_group(acc_group),
    .read_value(acc_value),
    .read_nan(acc_nan)
  );

  // The pulse follows the last resolve pass. A stalled cycle must not repeat it, so the register is not held by the
  // stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_acc_done <= 1'b0;
    end else begin
      pair_acc_done <= value_done && !stall;
    end
  end

  // weight latency and queue checks
  // A key's weight is due in the queue 16 cycles after the S0 cycle of its K word 3, and the queue must have taken
  // at least as many weights as are due.
  assign key_scored = ctl_valid && !ctl_value && ctl_pass2 && ctl_word == 2'd3;
  assign weights_ahead = weights_taken - keys_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_age <= '0;
      keys_due <= 16'd0;
      weights_taken <= 16'd0;
    end else begin
      if (!stall) begin
        key_age <= {key_age[13:0], key_scored};
        keys_due <= keys_due + 16'(key_age[14]);
      end
      weights_taken <= weights_taken + 16'(weight_push);
    end
  end

  // checks, judged once the core domain's reset has acted (attn_checks_pkg)
  import attn_checks_pkg::reset_acted;
  always_ff @(posedge clk) begin
    assert (!reset_acted || rst !== 1'bx)
      reset_acted <= reset_acted || rst === 1'b1;
    if (!rst) begin
      assert (!reset_acted || !weights_ahead[15]);
      assert (!reset_acted || !(weight_pop && weight_count == 2'd0));
      assert (!reset_acted || !(weight_push && !weight_pop && weight_count == 2'd2));
      assert (!reset_acted || !(resolve_active && valid_s2 && value_s2));
    end
  end

endmodule
