module normalizer_tb;

  localparam int MAXIMUM_PAIRS = 8192;
  localparam int MAXIMUM_BEATS = 131072;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 pair_valid = 1'b0;
  logic [1:0]           pair_row_valid;
  logic                 pair_last;
  logic [1:0][16:0]     pair_sum;
  logic [1:0]           pair_row_nan;
  logic                 pair_taken;
  logic [3:0]           acc_group;
  logic [1:0][3:0][31:0] acc_value;
  logic [1:0][3:0]      acc_nan;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic [127:0]         out_data;
  logic                 out_last;
  logic                 head_done;

  normalizer #(
    .LANES(2)
  ) dut (
    .clk(clk),
    .rst(rst),
    .port_rst(rst),
    .scan_en(1'b0),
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

  always #1 clk = ~clk;

  logic [39:0]  pairs [MAXIMUM_PAIRS];
  logic [32:0]  accumulators [MAXIMUM_PAIRS * 128];
  logic [128:0] beats [MAXIMUM_BEATS];
  logic [31:0]  counts [2];
  int           pair_count;
  int           beat_count;
  int           first_beat [MAXIMUM_PAIRS + 1];
  logic         opens_pair [MAXIMUM_BEATS];

  // lane model: accumulators of the waiting pair and the lanes' read registers
  logic [32:0] lane_memory [2][64];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 4; i++) begin
        acc_value[l][i] <= lane_memory[l][4 * acc_group + i][31:0];
        acc_nan[l][i] <= lane_memory[l][4 * acc_group + i][32];
      end
    end
  end

  int errors = 0;
  int cycle = 0;
  int next_beat = 0;
  int phase = 0;
  int reset_done = 0;
  int after_reset = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic scramble();
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 64; i++) begin
        lane_memory[l][i] = {1'($urandom()), $urandom()};
      end
    end
  endtask

  // pair driver, as the sequencer hands pairs over
  int current_pair = 0;
  int offered_at = 0;
  int idle_latency_first [$];
  int idle_latency_taken [$];
  logic measuring = 1'b0;
  int measure_pair;

  task automatic offer(input int p);
    pair_last = pairs[p][39];
    pair_row_valid = {pairs[p][38], 1'b1};
    pair_row_nan = pairs[p][37:36];
    pair_sum[1] = pairs[p][33:17];
    pair_sum[0] = pairs[p][16:0];
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 64; i++) begin
        lane_memory[l][i] = accumulators[p * 128 + l * 64 + i];
      end
    end
    pair_valid = 1'b1;
    offered_at = cycle;
  endtask

  // output checks
  logic previous_valid = 1'b0;
  logic previous_taken = 1'b0;
  logic [128:0] previous_beat;
  logic previous_last_taken = 1'b0;
  logic previous_rst = 1'b1;
  int last_take = 0;
  int longest_gap = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (previous_rst && out_valid) begin
      fail("out_valid high in reset");
    end
    if (previous_valid && !previous_taken && !rst && !previous_rst) begin
      if (!out_valid || {out_last, out_data} !== previous_beat) begin
        fail("offered beat changed before it was taken");
      end
    end
    if (previous_taken && out_valid) begin
      fail("out_valid high in the cycle after a taken beat");
    end
    if (head_done !== (previous_last_taken && !previous_rst)) begin
      fail($sformatf("head_done %0b, expected %0b", head_done, previous_last_taken));
    end
    if (out_valid && out_ready && !rst) begin
      if (next_beat >= beat_count) begin
        fail("beat beyond the expected ones");
      end else if ({out_last, out_data} !== beats[next_beat]) begin
        fail($sformatf("beat %0d: got %0b %h, expected %h", next_beat, out_last, out_data, beats[next_beat]));
      end
      if (phase == 0 && !opens_pair[next_beat] && cycle - last_take > longest_gap) begin
        longest_gap = cycle - last_take;
      end
      last_take = cycle;
      if (measuring && next_beat == first_beat[measure_pair]) begin
        idle_latency_first.push_back(cycle - offered_at);
      end
      next_beat <= next_beat + 1;
    end
    previous_valid <= out_valid;
    previous_taken <= out_valid && out_ready;
    previous_beat <= {out_last, out_data};
    previous_last_taken <= out_valid && out_ready && out_last;
    previous_rst <= rst;
  end

  // ready patterns: held high, random, and long stops
  always @(negedge clk) begin
    case (phase)
      0: out_ready = 1'b1;
      1: out_ready = 1'($urandom_range(0, 1));
      default: out_ready = ($urandom_range(0, 99) < 3) ? !out_ready : out_ready;
    endcase
  end

  initial begin
    int wait_cycles;
    $readmemh("normalizer_pairs.hex", pairs);
    $readmemh("normalizer_accumulators.hex", accumulators);
    $readmemh("normalizer_beats.hex", beats);
    $readmemh("normalizer_counts.hex", counts);
    pair_count = int'(counts[0]);
    beat_count = int'(counts[1]);
    first_beat[0] = 0;
    for (int b = 0; b < MAXIMUM_BEATS; b++) begin
      opens_pair[b] = 1'b0;
    end
    for (int p = 0; p < pair_count; p++) begin
      first_beat[p + 1] = first_beat[p] + (pairs[p][38] ? 16 : 8);
      opens_pair[first_beat[p]] = 1'b1;
    end
    if (first_beat[pair_count] != beat_count) begin
      $fatal(1, "vector files disagree: %0d beats counted, %0d listed", first_beat[pair_count], beat_count);
    end
    scramble();
    pair_sum = '0;
    pair_row_valid = '0;
    pair_last = 1'b0;
    pair_row_nan = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while (current_pair < pair_count) begin
      phase = (current_pair < pair_count / 3) ? 0 : (current_pair < 2 * pair_count / 3) ? 1 : 2;

      // every eighth pair of the first third is offered to an idle normalizer and timed
      if (!after_reset) begin
        @(negedge clk);
      end
      after_reset = 0;
      measuring = phase == 0 && current_pair % 8 == 0;
      if (measuring) begin
        while (next_beat < first_beat[current_pair]) begin
          @(negedge clk);
        end
        repeat (4) @(negedge clk);
      end
      measure_pair = current_pair;
      offer(current_pair);
      while (!pair_taken) begin
        @(negedge clk);
      end
      if (measuring) begin
        idle_latency_taken.push_back(cycle - offered_at);
      end
      @(negedge clk);
      pair_valid = 1'b0;
      scramble();

      // core reset in mid-traffic, then the next pair offered in the first cycle after it
      if (!reset_done && current_pair == pair_count / 2) begin
        reset_done = 1;
        repeat (3) @(negedge clk);
        rst = 1'b1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        current_pair++;
        next_beat = first_beat[current_pair];
        after_reset = 1;
        continue;
      end

      current_pair++;
      wait_cycles = (phase == 0) ? 0 : $urandom_range(0, 3);
      repeat (wait_cycles) @(negedge clk);
    end

    while (next_beat < beat_count && cycle < 20_000_000) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    if (next_beat != beat_count) begin
      fail($sformatf("%0d of %0d beats received", next_beat, beat_count));
    end
    if (idle_latency_first.size() > 0) begin
      $display("latency from pair_valid to the first beat: %0d cycles", idle_latency_first[0]);
      $display("latency from pair_valid to pair_taken: %0d cycles", idle_latency_taken[0]);
    end
    $display("longest gap between beats of a pair with out_ready high: %0d cycles", longest_gap);
    $display("%0d pairs, %0d beats, %0d cycles", pair_count, beat_count, cycle);
    if (errors == 0) begin
      $display("PASS normalizer");
    end else begin
      $display("FAIL normalizer: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
