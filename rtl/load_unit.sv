module load_unit (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   scan_en,

  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [1:0]             ld_kind,
  input  logic [6:0]             ld_row,
  input  logic                   ld_half,
  input  logic [255:0]           ld_data,

  input  logic                   load_block,
  input  logic                   run_start,
  output logic                   load_idle,
  output logic                   load_error,

  output logic [5:0]             wr_en,
  output logic [5:0][7:0]        wr_addr,
  output logic [5:0][127:0]      wr_data
);

  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [1:0] KIND_REJECTED = 2'd3;

  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [6:0]   beat_row;
  logic         beat_half;
  logic [255:0] beat_data;
  logic         q_pin_beat;
  logic         q_first;
  logic         q_second;
  logic [7:0]   q_first_addr;
  logic [7:0]   q_second_addr;
  logic         q_second_odd;
  logic         q_hold_clk;
  logic [127:0] q_hold_data;
  logic [7:0]   q_addr;
  logic [127:0] q_data;
  logic         q_write;
  logic         q_odd;
  logic         k_write;
  logic         v_write;
  logic [7:0]   kv_addr;

  // input registers
  // The sideband and data are taken at every edge and qualified by the registered handshake.
  always_ff @(posedge clk) begin
    beat_kind <= ld_kind;
    beat_row <= ld_row;
    beat_half <= ld_half;
    beat_data <= ld_data;
  end

  // ready and accept
  // A Q beat closes the port for the next cycle, so ld_kind takes one gate to the ready register. ld_ready is
  // cleared from the edge at which the core reset acts (port_rst), so no beat is taken after it. A beat taken at
  // that edge or before is written whole: beat_valid and q_second have no reset, since each follows the port (a
  // beat taken, then the first word of a Q beat), and the port is closed through the reset.
  assign q_pin_beat = ld_valid && ld_ready && ld_kind == KIND_Q;

  always_ff @(posedge clk) begin
    if (port_rst)
      ld_ready <= 1'b0;
    else
      ld_ready <= !load_block && !q_pin_beat;
  end

  always_ff @(posedge clk) begin
    beat_valid <= ld_valid && ld_ready;
  end

  // q second word
  assign q_first = beat_valid && beat_kind == KIND_Q;
  assign q_first_addr = {beat_row[6:1], beat_half, 1'b0};

  always_ff @(posedge clk) begin
    q_second <= q_first;
  end

  always_ff @(posedge clk) begin
    if (q_first) begin
      q_second_addr <= {beat_row[6:1], beat_half, 1'b1};
      q_second_odd <= beat_row[0];
    end
  end

  clock_gate u_q_hold_gate (
    .clk(clk),
    .enable(q_first),
    .test_enable(scan_en),
    .gated_clk(q_hold_clk)
  );

  always_ff @(posedge q_hold_clk) begin
    q_hold_data <= beat_data[255:128];
  end

  // write ports
  assign q_write = q_first || q_second;
  assign q_odd = q_second ? q_second_odd : beat_row[0];
  assign q_addr = q_second ? q_second_addr : q_first_addr;
  assign q_data = q_second ? q_hold_data : beat_data[127:0];
  assign k_write = beat_valid && beat_kind == KIND_K;
  assign v_write = beat_valid && beat_kind == KIND_V;
  assign kv_addr = {beat_row, beat_half};

  assign wr_en[0] = q_write && !q_odd;
  assign wr_en[1] = q_write && q_odd;
  assign wr_en[2] = k_write;
  assign wr_en[3] = k_write;
  assign wr_en[4] = v_write;
  assign wr_en[5] = v_write;

  assign wr_addr[0] = q_addr;
  assign wr_addr[1] = q_addr;
  assign wr_addr[2] = kv_addr;
  assign wr_addr[3] = kv_addr;
  assign wr_addr[4] = kv_addr;
  assign wr_addr[5] = kv_addr;

  assign wr_data[0] = q_data;
  assign wr_data[1] = q_data;
  assign wr_data[2] = beat_data[127:0];
  assign wr_data[3] = beat_data[255:128];
  assign wr_data[4] = beat_data[127:0];
  assign wr_data[5] = beat_data[255:128];

  // port closed and every write done
  assign load_idle = !ld_ready && !beat_valid && !q_second;

  // load error
  always_ff @(posedge clk) begin
    if (rst)
      load_error <= 1'b0;
    else if (beat_valid && beat_kind == KIND_REJECTED)
      load_error <= 1'b1;
    else if (run_start)
      load_error <= 1'b0;
  end

  // checks, judged once the core domain's reset has acted (attn_checks_pkg)
  import attn_checks_pkg::reset_acted;
  always_ff @(posedge clk) begin
    assert (!reset_acted || rst !== 1'bx)
      reset_acted <= reset_acted || rst === 1'b1;
    if (!rst)
      assert (!reset_acted || !(beat_valid && q_second));
  end

endmodule
