module kv_broadcast #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         stall_next,

  input  logic                         ctl_valid,
  input  logic                         ctl_value,
  input  logic                         ctl_odd,

  input  logic [127:0]                 k0_word,
  input  logic [127:0]                 k1_word,
  input  logic [127:0]                 v0_word,
  input  logic [127:0]                 v1_word,

  output logic [LANES-1:0][127:0]      kv_word
);

  (* keep *) logic stall;

  logic         valid_s1;
  logic         value_s1;
  logic         odd_s1;
  logic [127:0] selected;
  logic         load_enable;

  always_ff @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

  // S1 control
  always_ff @(posedge clk) begin
    if (rst)
      valid_s1 <= 1'b0;
    else if (!stall)
      valid_s1 <= ctl_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      value_s1 <= ctl_value;
      odd_s1 <= ctl_odd;
    end
  end

  // select
  always_comb begin
    case ({value_s1, odd_s1})
      2'b00: selected = k0_word;
      2'b01: selected = k1_word;
      2'b10: selected = v0_word;
      default: selected = v1_word;
    endcase
  end

  assign load_enable = valid_s1 && !stall;

  // one register at each lane
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    logic         lane_clk;
    logic [127:0] lane_word;

    clock_gate u_gate (
      .clk(clk),
      .enable(load_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= selected;
    end

    assign kv_word[lane_index] = lane_word;
  end

endmodule
