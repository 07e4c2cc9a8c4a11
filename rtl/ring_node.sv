module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        start_req,
  output logic [7:0]  head_size,
  output logic [7:0]  key_count,

  input  logic        core_start_ack,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_load_error,
  input  logic        core_in_reset
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;

  localparam logic [7:0] ADDR_HEAD_SIZE = 8'h00;
  localparam logic [7:0] ADDR_KEY_COUNT = 8'h01;
  localparam logic [7:0] ADDR_START = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  localparam logic [7:0] SIZE_RESET = 8'd64;

  logic        reset_released;
  logic        ring_reset;
  logic        ack_seen;
  logic        busy_seen;
  logic        done_seen;
  logic        load_error_seen;
  logic        core_reset_seen;

  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  op;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic [15:0] data;
  logic        request;
  logic        execute;
  logic        is_read;
  logic        is_write;

  logic        pending;
  logic [1:0]  pending_count;
  logic        error;
  logic        busy;
  logic        done;
  logic [15:0] status;
  logic        size_legal;
  logic        refused;
  logic        accept_start;
  logic        accept_head_size;
  logic        accept_key_count;
  logic        accept_status_read;
  logic [15:0] read_value;
  logic [31:0] forward_word;
  logic [31:0] reply_word;

  // synchronisers
  sync_bit u_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(reset_released)
  );

  assign ring_reset = !reset_released;

  sync_bit u_ack_sync (
    .clk(ring_clk),
    .d(core_start_ack),
    .q(ack_seen)
  );

  sync_bit u_busy_sync (
    .clk(ring_clk),
    .d(core_busy),
    .q(busy_seen)
  );

  sync_bit u_done_sync (
    .clk(ring_clk),
    .d(core_done),
    .q(done_seen)
  );

  sync_bit u_load_error_sync (
    .clk(ring_clk),
    .d(core_load_error),
    .q(load_error_seen)
  );

  sync_bit u_in_reset_sync (
    .clk(ring_clk),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  assign word_valid = ring_in_valid && !ring_reset;
  assign word = ring_in_data;

  // decode
  assign op = word[31:30];
  assign hop = word[29:24];
  assign address = word[23:16];
  assign data = word[15:0];
  assign request = word_valid && (op == OP_READ || op == OP_WRITE);
  assign execute = request && hop == 6'd0;
  assign is_read = execute && op == OP_READ;
  assign is_write = execute && op == OP_WRITE;

  // status
  // An acknowledge still seen high also counts as busy, so that a new request is never raised before it falls.
  assign busy = (pending || busy_seen || ack_seen) && !core_reset_seen;
  assign done = done_seen && !busy && !core_reset_seen;
  assign status = {11'd0, core_reset_seen, load_error_seen, error, done, busy};

  // requests
  assign size_legal = data[15:8] == 8'd0 && data[7:0] != 8'd0 && data[7:0] <= 8'd128;
  assign accept_head_size = is_write && address == ADDR_HEAD_SIZE && size_legal && !busy;
  assign accept_key_count = is_write && address == ADDR_KEY_COUNT && size_legal && !busy;
  assign accept_start = is_write && address == ADDR_START && !busy && !core_reset_seen;
  assign accept_status_read = is_read && address == ADDR_STATUS;

  always_comb begin
    read_value = 16'd0;
    refused = 1'b0;
    if (is_read) begin
      case (address)
        ADDR_HEAD_SIZE: read_value = {8'd0, head_size};
        ADDR_KEY_COUNT: read_value = {8'd0, key_count};
        ADDR_STATUS: read_value = status;
        default: refused = 1'b1;
      endcase
    end
    if (is_write)
      refused = !(accept_head_size || accept_key_count || accept_start);
  end

  // output word
  assign forward_word = {op, request ? hop - 6'd1 : hop, address, data};
  assign reply_word = {OP_REPLY, refused, 5'd0, address, refused ? 16'd0 : (is_read ? read_value : data)};

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !word_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data <= execute ? reply_word : forward_word;
    end
  end

  // registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      head_size <= SIZE_RESET;
      key_count <= SIZE_RESET;
    end else begin
      if (accept_head_size)
        head_size <= data[7:0];
      if (accept_key_count)
        key_count <= data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      error <= 1'b0;
    else if (refused)
      error <= 1'b1;
    else if (accept_status_read)
      error <= 1'b0;
  end

  // start request and pending
  // Pending stays two cycles after the acknowledge is seen, so that busy and done have crossed before it stops
  // masking them.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_reset_seen) begin
      start_req <= 1'b0;
      pending <= 1'b0;
      pending_count <= 2'd0;
    end else if (accept_start) begin
      start_req <= 1'b1;
      pending <= 1'b1;
      pending_count <= 2'd2;
    end else if (start_req) begin
      if (ack_seen)
        start_req <= 1'b0;
    end else if (pending) begin
      pending_count <= pending_count - 2'd1;
      if (pending_count == 2'd1)
        pending <= 1'b0;
    end
  end

endmodule
