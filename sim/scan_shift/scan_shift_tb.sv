`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 96;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          ld_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  // both clocks shift at 100 MHz, and the resets and functional inputs stay quiet
  attn_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_kind(2'b00),
    .ld_row(7'd0),
    .ld_half(1'b0),
    .ld_data(256'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_last(out_last),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) ring_clk = !ring_clk;

  int          length [CHAINS];
  int          inversions [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          longest;
  int          value;
  int          failures;
  logic [31:0] state;
  int          cycles;
  logic        pattern [];
  logic        expected;

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inversions[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        inversions[chain] = value;
      end
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: no length given", chain);
        failures++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // pseudo-random bits for every chain, from a fixed seed
    cycles = longest + PATTERN_BITS;
    pattern = new[CHAINS * cycles];
    state = 32'h2545f491;
    for (int index = 0; index < CHAINS * cycles; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[index] = state[7];
    end

    // scan_in changes and scan_out is sampled half a period before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain * cycles + cycle - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain * cycles + cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inversions %0d, %0d bits compared, %0d wrong", chain, length[chain],
               inversions[chain], compared[chain], mismatches[chain]);
      if (length[chain] > 0 && (mismatches[chain] > 0 || compared[chain] != PATTERN_BITS)) begin
        failures++;
      end
    end
    $display("%s", (failures == 0) ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    $finish;
  end

endmodule
