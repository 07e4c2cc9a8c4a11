module normalizer #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        port_rst,
  input  logic                        scan_en,
  input  logic                        pair_valid,
  input  logic [LANES-1:0]            pair_row_valid,
  input  logic                        pair_last,
  input  logic [LANES-1:0][16:0]      pair_sum,
  input  logic [LANES-1:0]            pair_row_nan,
  output logic                        pair_taken,
  output logic [3:0]                  acc_group,
  input  logic [LANES-1:0][3:0][31:0] acc_value,
  input  logic [LANES-1:0][3:0]       acc_nan,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [127:0]                out_data,
  output logic                        out_last,
  output logic                        head_done
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // an accumulator of 128 keys stays within 128 x 448 x 2^12, below 2^28, so its upper bits can only differ
  // from the sign in a column or row whose results are NaN
  localparam int MAGNITUDE_BITS = 28;
  localparam int PRODUCT_BITS = MAGNITUDE_BITS + 15;
  localparam int ROWS = 15;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count < 3) ? count : 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  function automatic logic [LANE_BITS-1:0] lane_after(input logic [LANE_BITS-1:0] lane);
    return (lane == LANE_BITS'(LANES - 1)) ? lane : lane + 1'b1;
  endfunction

  logic hold;
  logic hold_next;

  // pair capture
  logic                 active;
  logic [LANES-1:0]     row_valid;
  logic [LANES-1:0]     row_nan;
  logic                 head_last;
  logic                 pair_start;

  assign pair_start = !active && pair_valid;

  always_ff @(posedge clk) begin
    if (pair_start) begin
      row_valid <= pair_row_valid;
      row_nan <= pair_row_nan;
      head_last <= pair_last;
    end
  end

  // reciprocals, one lane after the other
  logic [LANE_BITS-1:0] divide_lane;
  logic [LANE_BITS-1:0] result_lane;
  logic                 divide_next;
  logic                 divide_start;
  logic                 divide_last_step;
  logic                 divide_done;
  logic [15:0]          quotient;
  logic [4:0]           position;
  logic [LANES-1:0]     recip_ready;

  assign divide_next = active && divide_last_step && divide_lane != LANE_BITS'(LANES - 1);
  assign divide_start = pair_start || divide_next;

  reciprocal u_reciprocal (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(divide_start),
    .total_weight(pair_sum[pair_start ? '0 : lane_after(divide_lane)]),
    .last_step(divide_last_step),
    .done(divide_done),
    .quotient(quotient),
    .position(position)
  );

  // R = 2^15 is taken as 2^14 with P2 - 1, so every scale factor is 2^14 plus 14 bits
  logic        quotient_power;
  logic [13:0] fraction;
  logic [4:0]  fraction_position;
  logic [3:0]  fraction_zeros;

  assign quotient_power = quotient[15];
  assign fraction = quotient_power ? '0 : quotient[13:0];
  assign fraction_position = quotient_power ? position - 5'd1 : position;

  always_comb begin
    fraction_zeros = 4'd14;
    for (int i = 13; i >= 0; i--) begin
      if (fraction[i]) begin
        fraction_zeros = 4'(i);
      end
    end
  end

  logic [13:0] recip_fraction [LANES];
  logic [3:0]  recip_zeros [LANES];
  logic [7:0]  recip_offset [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_recip
    logic        recip_clk;
    logic [13:0] lane_fraction;
    logic [3:0]  lane_zeros;
    logic [7:0]  lane_offset;

    clock_gate u_recip_gate (
      .clk(clk),
      .enable(divide_done && result_lane == LANE_BITS'(l)),
      .test_enable(scan_en),
      .gated_clk(recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      lane_fraction <= fraction;
      lane_zeros <= fraction_zeros;
      lane_offset <= 8'd123 - 8'(fraction_position);
    end

    assign recip_fraction[l] = lane_fraction;
    assign recip_zeros[l] = lane_zeros;
    assign recip_offset[l] = lane_offset;
  end

  // issue of accumulator groups
  logic                 issue_busy;
  logic [LANE_BITS-1:0] issue_lane;
  logic [3:0]           issue_group;
  logic                 issue_more_lanes;
  logic                 issue_allowed;
  logic                 issue_valid;
  logic [LANE_BITS-1:0] issue_read_lane;
  logic                 issue_end;
  logic                 issue_last;

  assign issue_more_lanes = issue_lane != LANE_BITS'(LANES - 1) && row_valid[lane_after(issue_lane)];
  assign issue_allowed = active && issue_busy && recip_ready[issue_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue_busy <= 1'b0;
      issue_valid <= 1'b0;
      recip_ready <= '0;
      divide_lane <= '0;
      result_lane <= '0;
      issue_lane <= '0;
      issue_group <= '0;
    end else begin
      if (pair_start) begin
        active <= 1'b1;
      end else if (pair_taken) begin
        active <= 1'b0;
      end

      if (pair_start) begin
        divide_lane <= '0;
      end else if (divide_next) begin
        divide_lane <= lane_after(divide_lane);
      end
      if (divide_last_step) begin
        result_lane <= divide_lane;
      end

      if (pair_start) begin
        recip_ready <= '0;
      end else if (active && divide_last_step) begin
        recip_ready[divide_lane] <= 1'b1;
      end

      // the issue register advances only when the capture stage is sure to take its read in the next cycle,
      // because the lanes' read registers follow acc_group every cycle
      if (pair_start) begin
        issue_busy <= 1'b1;
        issue_lane <= '0;
        issue_group <= '0;
      end else if (!hold_next && issue_allowed) begin
        issue_group <= issue_group + 4'd1;
        if (issue_group == 4'd15) begin
          if (issue_more_lanes) begin
            issue_lane <= lane_after(issue_lane);
          end else begin
            issue_busy <= 1'b0;
          end
        end
      end
      if (!hold_next) begin
        issue_valid <= issue_allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_next && issue_allowed) begin
      acc_group <= issue_group;
      issue_read_lane <= issue_lane;
      issue_end <= issue_group == 4'd15 && !issue_more_lanes;
      issue_last <= issue_group == 4'd15 && !issue_more_lanes && head_last;
    end
  end

  // read stage, aligned with the lanes' read registers
  logic                 read_valid;
  logic [LANE_BITS-1:0] read_lane;
  logic                 read_end;
  logic                 read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      pair_taken <= 1'b0;
    end else begin
      if (!hold) begin
        read_valid <= issue_valid;
      end
      pair_taken <= read_valid && read_end && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_lane <= issue_read_lane;
      read_end <= issue_end;
      read_last <= issue_last;
    end
  end

  // capture stage: magnitude, sign and NaN of four accumulators
  logic                                     capture_valid;
  logic [LANE_BITS-1:0]                     capture_lane;
  logic                                     capture_last;
  logic [3:0][MAGNITUDE_BITS-1:0]           capture_magnitude;
  logic [3:0]                               capture_sign;
  logic [3:0]                               capture_nan;
  logic                                     capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_valid && !hold),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  logic [127:0]                             read_value;
  logic [3:0]                               read_nan;

  // Icarus takes only one variable select on a packed array, so the lane is selected here
  assign read_value = acc_value[read_lane];
  assign read_nan = acc_nan[read_lane];

  always_ff @(posedge capture_clk) begin
    capture_lane <= read_lane;
    capture_last <= read_last;
    for (int k = 0; k < 4; k++) begin
      capture_sign[k] <= read_value[32 * k + 31];
      capture_magnitude[k] <= read_value[32 * k + 31]
                              ? MAGNITUDE_BITS'(-read_value[32 * k +: 32])
                              : read_value[32 * k +: MAGNITUDE_BITS];
      capture_nan[k] <= read_nan[k] || row_nan[read_lane];
    end
  end

  // scaling, two stages: carry-save product, then the carry-propagate add and the window of the leading bits
  logic                 product_valid;
  logic                 product_last;
  logic                 window_valid;
  logic                 window_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
      window_valid <= 1'b0;
    end else if (!hold) begin
      capture_valid <= read_valid;
      product_valid <= capture_valid;
      window_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      product_last <= capture_last;
      window_last <= product_last;
    end
  end

  logic [63:0] write_data;

  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic [13:0]               scale_fraction;
    logic [4:0]                lead;
    logic [4:0]                trail;
    logic [5:0]                product_zeros;
    logic [PRODUCT_BITS-1:0]   tree [LEVELS + 1][ROWS];

    assign magnitude = capture_magnitude[k];
    assign scale_fraction = recip_fraction[capture_lane];

    // leading and trailing ones of the magnitude
    always_comb begin
      lead = '0;
      trail = '0;
      for (int i = 0; i < MAGNITUDE_BITS; i++) begin
        if (magnitude[i]) begin
          lead = 5'(i);
        end
      end
      for (int i = MAGNITUDE_BITS - 1; i >= 0; i--) begin
        if (magnitude[i]) begin
          trail = 5'(i);
        end
      end
    end

    // the bits below the rounding position are zero exactly when the product has that many trailing zeros, and
    // the product's trailing zeros are the sum of its factors', so no wide OR of the product is needed
    assign product_zeros = 6'(trail) + 6'(recip_zeros[capture_lane]);

    // partial products and carry-save reduction
    for (genvar i = 0; i < 14; i++) begin : g_partial
      assign tree[0][i] = scale_fraction[i] ? PRODUCT_BITS'(magnitude) << i : '0;
    end
    assign tree[0][14] = PRODUCT_BITS'(magnitude) << 14;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN = rows_after(l);
      for (genvar g = 0; g < IN / 3; g++) begin : g_adder
        logic [PRODUCT_BITS-1:0] a;
        logic [PRODUCT_BITS-1:0] b;
        logic [PRODUCT_BITS-1:0] c;
        logic [PRODUCT_BITS-1:0] majority;

        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign c = tree[l][3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign tree[l+1][2*g] = a ^ b ^ c;
        assign tree[l+1][2*g+1] = {majority[PRODUCT_BITS-2:0], 1'b0};
      end
      for (genvar p = 0; p < IN % 3; p++) begin : g_pass
        assign tree[l+1][2*(IN/3)+p] = tree[l][3*(IN/3)+p];
      end
    end

    logic [PRODUCT_BITS-1:0] product_sum;
    logic [PRODUCT_BITS-1:0] product_carry;
    logic [4:0]              product_lead;
    logic [7:0]              product_exponent;
    logic                    product_sticky_low;
    logic                    product_sticky_high;
    logic                    product_sign;
    logic                    product_zero;
    logic                    product_nan;
    logic                    product_clk;

    clock_gate u_product_gate (
      .clk(clk),
      .enable(capture_valid && !hold),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_sum <= tree[LEVELS][0];
      product_carry <= tree[LEVELS][1];
      product_lead <= lead;
      product_exponent <= recip_offset[capture_lane] + 8'(lead);
      product_sticky_low <= product_zeros < 6'(lead) + 6'd6;
      product_sticky_high <= product_zeros < 6'(lead) + 6'd7;
      product_sign <= capture_sign[k];
      product_zero <= magnitude == '0;
      product_nan <= capture_nan[k];
    end

    // product and its leading bits
    logic [PRODUCT_BITS-1:0] product;
    logic [PRODUCT_BITS-7:0] shifted;
    logic [9:0]              window;
    logic [7:0]              window_exponent;
    logic                    window_sticky_low;
    logic                    window_sticky_high;
    logic                    window_sign;
    logic                    window_zero;
    logic                    window_nan;
    logic                    window_clk;

    assign product = product_sum + product_carry;
    assign shifted = product[PRODUCT_BITS-1:6] >> product_lead;

    clock_gate u_window_gate (
      .clk(clk),
      .enable(product_valid && !hold),
      .test_enable(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      window <= shifted[9:0];
      window_exponent <= product_exponent;
      window_sticky_low <= product_sticky_low;
      window_sticky_high <= product_sticky_high;
      window_sign <= product_sign;
      window_zero <= product_zero;
      window_nan <= product_nan;
    end

    bf16_round u_round (
      .window(window),
      .sticky_low(window_sticky_low),
      .sticky_high(window_sticky_high),
      .exponent_base(window_exponent),
      .sign(window_sign),
      .zero(window_zero),
      .nan(window_nan),
      .result(write_data[16*k +: 16])
    );
  end

  output_buffer #(
    .DEPTH(2)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .write_valid(window_valid),
    .write_data(write_data),
    .write_last(window_last),
    .hold(hold),
    .hold_next(hold_next),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .head_done(head_done)
  );

endmodule
