`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_NS = 0.833;
  localparam real RING_NS = 4.0;
  localparam int ROWS = 2;
  localparam int KEYS = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic [1:0]   ld_kind = '0;
  logic [6:0]   ld_row = '0;
  logic         ld_half = 1'b0;
  logic [255:0] ld_data = '0;
  logic         out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire          ld_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [8:0]   scan_out;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_kind(ld_kind),
    .ld_row(ld_row),
    .ld_half(ld_half),
    .ld_data(ld_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2) clk = !clk;
  always #(RING_NS / 2) ring_clk = !ring_clk;

  // control outputs, sampled between edges once each reset has acted
  logic core_watched = 1'b0;
  logic ring_watched = 1'b0;
  int   unknown_core = 0;
  int   unknown_ring = 0;
  int   unknown_data = 0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   beats = 0;
  logic last_seen = 1'b0;

  always @(negedge clk) begin
    if (core_watched) begin
      core_samples++;
      if ((^{ld_ready, out_valid, out_last}) === 1'bx) begin
        if (unknown_core < 4) begin
          $display("%0.3f ns: ld_ready %b, out_valid %b, out_last %b", $realtime, ld_ready, out_valid, out_last);
        end
        unknown_core++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watched) begin
      ring_samples++;
      if ((^ring_out_valid) === 1'bx) begin
        if (unknown_ring < 4) begin
          $display("%0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
        end
        unknown_ring++;
      end
    end
  end

  always @(posedge clk) begin
    if (core_watched && out_valid === 1'b1 && out_ready) begin
      beats++;
      if ((^out_data) === 1'bx) begin
        unknown_data++;
      end
      if (out_last === 1'b1) begin
        last_seen = 1'b1;
      end
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd2, 6'd0, address, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic load_beat(input logic [1:0] kind, input int row, input int half);
    @(negedge clk);
    ld_valid = 1'b1;
    ld_kind = kind;
    ld_row = 7'(row);
    ld_half = half[0];
    for (int element = 0; element < 32; element++) begin
      ld_data[8 * element +: 8] = 8'h20 + 8'((element * 3 + row * 5 + half * 7 + kind * 11) % 64);
    end
    do begin
      @(posedge clk);
    end while (ld_ready !== 1'b1);
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  initial begin
    // both resets together, with the clocks running
    repeat (10) @(negedge ring_clk);
    core_watched = 1'b1;
    ring_watched = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // a head of two rows and two keys, once the ring node has left its reset
    repeat (4) @(negedge ring_clk);
    ring_write(8'h00, 16'(ROWS));
    ring_write(8'h01, 16'(KEYS));
    for (int row = 0; row < ROWS; row++) begin
      for (int half = 0; half < 2; half++) begin
        load_beat(2'd0, row, half);
      end
    end
    for (int kind = 1; kind <= 2; kind++) begin
      for (int key = 0; key < KEYS; key++) begin
        for (int half = 0; half < 2; half++) begin
          load_beat(2'(kind), key, half);
        end
      end
    end
    ring_write(8'h02, 16'd0);

    for (int cycle = 0; cycle < WATCHDOG_CYCLES && !last_seen; cycle++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge ring_clk);

    $display("control outputs: %0d core and %0d ring samples, %0d and %0d unknown", core_samples, ring_samples,
             unknown_core, unknown_ring);
    $display("output beats: %0d of %0d, last beat %0s, %0d with unknown data", beats, 8 * ROWS,
             last_seen ? "seen" : "missing", unknown_data);
    if (unknown_core == 0 && unknown_ring == 0 && beats == 8 * ROWS && last_seen) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
