module attn_tile #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [1:0]   ld_kind,
  input  logic [6:0]   ld_row,
  input  logic         ld_half,
  input  logic [255:0] ld_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                        rst;
  logic                        port_rst;
  logic                        in_reset;

  logic                        start_req_ring;
  logic                        start_req;
  logic [7:0]                  head_size;
  logic [7:0]                  key_count;
  logic                        start_ack;
  logic                        busy;
  logic                        done;
  logic                        run_start;

  logic                        load_block;
  logic                        load_idle;
  logic                        load_error;
  logic [5:0]                  wr_en;
  logic [5:0][7:0]             wr_addr;
  logic [5:0][127:0]           wr_data;
  logic [5:0]                  rd_en;
  logic [5:0][7:0]             rd_addr;
  logic [5:0][127:0]           rd_data;

  logic                        ctl_valid;
  logic                        ctl_value;
  logic [1:0]                  ctl_word;
  logic                        ctl_pass2;
  logic                        ctl_first_key;
  logic                        ctl_last_key;
  logic                        stall_next;
  logic [LANES-1:0][127:0]     kv_word;

  logic                        pair_valid;
  logic                        pair_last;
  logic [LANES-1:0]            pair_row_valid;
  logic                        pair_taken;
  logic                        head_done;
  logic [LANES-1:0]            pair_acc_done;
  logic [LANES-1:0][16:0]      pair_sum;
  logic [LANES-1:0]            pair_row_nan;
  logic [3:0]                  acc_group;
  logic [LANES-1:0][3:0][31:0] acc_value;
  logic [LANES-1:0][3:0]       acc_nan;

  // resets and start crossing
  core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_rst(port_rst),
    .in_reset(in_reset)
  );

  sync_bit u_start_sync (
    .clk(clk),
    .d(start_req_ring),
    .q(start_req)
  );

  // register ring
  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .start_req(start_req_ring),
    .head_size(head_size),
    .key_count(key_count),
    .core_start_ack(start_ack),
    .core_busy(busy),
    .core_done(done),
    .core_load_error(load_error),
    .core_in_reset(in_reset)
  );

  // sequencer
  sequencer #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst(rst),
    .start_req(start_req),
    .head_size(head_size),
    .key_count(key_count),
    .start_ack(start_ack),
    .busy(busy),
    .done(done),
    .run_start(run_start),
    .load_idle(load_idle),
    .load_block(load_block),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .ctl_valid(ctl_valid),
    .ctl_value(ctl_value),
    .ctl_word(ctl_word),
    .ctl_pass2(ctl_pass2),
    .ctl_first_key(ctl_first_key),
    .ctl_last_key(ctl_last_key),
    .stall_next(stall_next),
    .pair_acc_done(pair_acc_done[0]),
    .pair_taken(pair_taken),
    .head_done(head_done),
    .pair_valid(pair_valid),
    .pair_last(pair_last),
    .pair_row_valid(pair_row_valid)
  );

  // load port
  load_unit u_load (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_kind(ld_kind),
    .ld_row(ld_row),
    .ld_half(ld_half),
    .ld_data(ld_data),
    .load_block(load_block),
    .run_start(run_start),
    .load_idle(load_idle),
    .load_error(load_error),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // memories
  sram_wrap u_sram_q0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .rd_data(rd_data[0])
  );

  sram_wrap u_sram_q1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .rd_data(rd_data[1])
  );

  sram_wrap u_sram_k0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr[2]),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .rd_data(rd_data[2])
  );

  sram_wrap u_sram_k1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr[3]),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .rd_data(rd_data[3])
  );

  sram_wrap u_sram_v0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[4]),
    .rd_addr(rd_addr[4]),
    .wr_en(wr_en[4]),
    .wr_addr(wr_addr[4]),
    .wr_data(wr_data[4]),
    .rd_data(rd_data[4])
  );

  sram_wrap u_sram_v1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(rd_en[5]),
    .rd_addr(rd_addr[5]),
    .wr_en(wr_en[5]),
    .wr_addr(wr_addr[5]),
    .wr_data(wr_data[5]),
    .rd_data(rd_data[5])
  );

  // K and V broadcast
  kv_broadcast #(
    .LANES(LANES)
  ) u_kv (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .ctl_valid(ctl_valid),
    .ctl_value(ctl_value),
    .ctl_odd(ctl_word[0]),
    .k0_word(rd_data[2]),
    .k1_word(rd_data[3]),
    .v0_word(rd_data[4]),
    .v1_word(rd_data[5]),
    .kv_word(kv_word)
  );

  // lanes
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    logic [127:0] q_word;
    logic         score_valid;
    logic [42:0]  score_sum;
    logic         score_nan;
    logic         score_pass2;
    logic         score_first_key;
    logic         score_last_key;
    logic         weight_valid;
    logic [5:0]   weight;

    if (LANES == 1) begin : g_q_shared
      logic q_odd;

      // one lane reads q0 for even rows and q1 for odd rows
      always_ff @(posedge clk) begin
        if (rd_en[0] || rd_en[1])
          q_odd <= rd_en[1];
      end

      assign q_word = q_odd ? rd_data[1] : rd_data[0];
    end else begin : g_q_own
      assign q_word = rd_data[lane_index];
    end

    lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .stall_next(stall_next),
      .ctl_valid(ctl_valid),
      .ctl_value(ctl_value),
      .ctl_pass2(ctl_pass2),
      .ctl_first_key(ctl_first_key),
      .ctl_last_key(ctl_last_key),
      .ctl_word(ctl_word),
      .q_word(q_word),
      .kv_word(kv_word[lane_index]),
      .score_valid(score_valid),
      .score_sum(score_sum),
      .score_nan(score_nan),
      .score_pass2(score_pass2),
      .score_first_key(score_first_key),
      .score_last_key(score_last_key),
      .weight_valid(weight_valid),
      .weight(weight),
      .acc_group(acc_group),
      .acc_value(acc_value[lane_index]),
      .acc_nan(acc_nan[lane_index]),
      .pair_acc_done(pair_acc_done[lane_index])
    );

    softmax_unit u_softmax (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .stall_next(stall_next),
      .score_valid(score_valid),
      .score_sum(score_sum),
      .score_nan(score_nan),
      .score_pass2(score_pass2),
      .score_first_key(score_first_key),
      .score_last_key(score_last_key),
      .weight_valid(weight_valid),
      .weight(weight),
      .pair_acc_done(pair_acc_done[lane_index]),
      .pair_sum(pair_sum[lane_index]),
      .pair_row_nan(pair_row_nan[lane_index])
    );
  end

  // normalizer and output port
  normalizer #(
    .LANES(LANES)
  ) u_norm (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_row_valid(pair_row_valid),
    .pair_last(pair_last),
    .pair_sum(pair_sum),
    .pair_row_nan(pair_row_nan),
    .pair_taken(pair_taken),
    .acc_group(acc_group),
    .acc_value(acc_value),
    .acc_nan(acc_nan),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .head_done(head_done)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
