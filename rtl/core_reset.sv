module core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_rst,
  output logic in_reset
);

  logic       pin_released;
  logic [5:0] stretch;
  logic [5:0] stretch_next;

  sync_bit u_pin_sync (
    .clk(clk),
    .d(rst_n),
    .q(pin_released)
  );

  // stretch of 32 cycles after release
  assign stretch_next = stretch[5] ? stretch : stretch + 6'd1;

  always_ff @(posedge clk) begin
    if (!pin_released)
      stretch <= '0;
    else
      stretch <= stretch_next;
  end

  always_ff @(posedge clk) begin
    rst <= !(pin_released && stretch[5]);
  end

  // The port handshake registers are cleared from the synchroniser's output, one edge ahead of rst, so that they
  // are low from the third edge counted from the first that samples rst_n low, the edge at which rst rises. They are
  // released with rst.
  assign port_rst = rst || !pin_released;

  assign in_reset = rst;

endmodule
