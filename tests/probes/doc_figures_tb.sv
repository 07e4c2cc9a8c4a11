module doc_figures_tb #(
  parameter int LANES = 1
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;

  localparam logic [7:0] ADDRESS_HEAD_SIZE = 8'h00;
  localparam logic [7:0] ADDRESS_KEY_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_START = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_CORE_RESET = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int HISTORY = 4096;
  localparam int SAMPLE_RST_N = 0;
  localparam int SAMPLE_IN_RESET = 1;
  localparam int SAMPLE_LD_READY = 2;
  localparam int SAMPLE_OUT_VALID = 3;
  localparam int SAMPLE_LD_TAKE = 4;
  localparam int SAMPLE_OUT_TAKE = 5;
  localparam int SAMPLE_BUSY = 6;
  localparam int SAMPLE_DONE = 7;
  localparam int SAMPLE_LOAD_ERROR = 8;

  localparam longint CLK_FIRST_RISE_PS = 416;
  localparam longint CLK_PERIOD_PS = 833;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint ring_rise_at_ps = 0;
  longint ring_edge_ps = 1300;

  // ports
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [1:0] ld_kind = 2'd0;
  logic [6:0] ld_row = 7'd0;
  logic ld_half = 1'b0;
  logic [255:0] ld_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [127:0] out_data;
  logic out_last;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  attn_tile #(
    .LANES(LANES)
  ) dut (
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

  int unmeasured = 0;
  logic [31:0] random_state = 32'h2545_f491;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void missing(input string what);
    $display("UNMEASURED lanes=%0d %s", LANES, what);
    unmeasured++;
  endfunction

  // clk rises at 416 ps + k x 833 ps
  initial begin
    forever begin
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
    end
  end

  // A rise time set while ring_clk is high moves the next rising edge there, which stretches one low phase. The
  // start sweep uses it to place a START edge at a chosen offset from a clk edge. Times are kept in ps here
  // because $realtime comes back in whole ns.
  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      if (ring_rise_at_ps > 0) begin
        #((ring_rise_at_ps - ring_edge_ps - 2000) / 1000.0);
        ring_edge_ps = ring_rise_at_ps;
        ring_rise_at_ps = 0;
      end else begin
        #2.0;
        ring_edge_ps += 4000;
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      default: out_ready = int'(next_random() % 100) < ready_percent;
    endcase
  end

  // core monitor
  // Values are read at the rising edge before the design's registers update, as a receiver samples them.
  longint edge_count = 0;
  logic [15:0] history [HISTORY];
  logic rst_n_sampled = 1'b0;
  longint low_start = -1;
  longint high_start = -1;

  logic run_watch = 1'b0;
  longint first_read = -1;
  longint last_read = -1;
  longint last_beat = -1;
  longint start_edge = -1;
  int beats_taken = 0;
  int stall_cycles = 0;
  int group_stall [128];

  logic ready_watch = 1'b0;
  logic taken_before = 1'b0;
  logic waiting_before = 1'b0;
  int ready_taken = 0;
  int valid_after_taken = 0;
  int held_while_low = 0;
  int dropped_while_low = 0;
  int low_stretch = 0;
  int longest_low_stretch = 0;

  longint reject_taken = -1;

  logic start_watch = 1'b0;
  int start_clk_edges = 0;
  int start_result = -1;
  longint start_first_edge = -1;

  always @(posedge clk) begin
    logic ld_take;
    logic out_take;

    edge_count++;
    ld_take = ld_valid && ld_ready;
    out_take = out_valid && out_ready;
    history[edge_count % HISTORY] = {7'd0, dut.u_load.load_error, dut.u_seq.done, dut.u_seq.busy, out_take,
                                     ld_take, out_valid, ld_ready, dut.u_core_reset.in_reset, rst_n};

    if (!rst_n && rst_n_sampled)
      low_start = edge_count;
    if (rst_n && !rst_n_sampled)
      high_start = edge_count;
    rst_n_sampled = rst_n;

    if (run_watch) begin
      if (|dut.u_seq.rd_en) begin
        if (first_read < 0)
          first_read = edge_count;
        last_read = edge_count;
      end
      if (dut.u_seq.stall) begin
        stall_cycles++;
        group_stall[dut.u_seq.pair]++;
      end
      if (dut.u_seq.start_now)
        start_edge = edge_count;
    end
    if (out_take) begin
      beats_taken++;
      if (out_last)
        last_beat = edge_count;
    end

    if (ready_watch) begin
      if (taken_before) begin
        if (out_valid)
          valid_after_taken++;
      end
      if (waiting_before) begin
        if (out_valid)
          held_while_low++;
        else
          dropped_while_low++;
      end
      if (out_take)
        ready_taken++;
      if (out_valid && !out_ready) begin
        low_stretch++;
        if (low_stretch > longest_low_stretch)
          longest_low_stretch = low_stretch;
      end else begin
        low_stretch = 0;
      end
    end
    taken_before = out_take;
    waiting_before = out_valid && !out_ready;

    if (ld_take && ld_kind == 2'd3)
      reject_taken = edge_count;

    if (start_watch) begin
      start_clk_edges++;
      if (start_clk_edges == 1)
        start_first_edge = edge_count;
      if (!ld_ready) begin
        start_result = start_clk_edges;
        start_watch = 1'b0;
      end
    end
  end

  function automatic logic sampled(input longint edge_index, input int signal);
    return history[edge_index % HISTORY][signal];
  endfunction

  // the edge at which a register takes a value is the last one that still samples the old value
  function automatic longint edge_taking(input int signal, input logic value, input longint from,
                                         input longint limit);
    for (longint k = from; k < limit && k < edge_count; k++)
      if (sampled(k, signal) != value && sampled(k + 1, signal) == value)
        return k;
    return -1;
  endfunction

  function automatic longint first_sampled(input int signal, input longint from, input longint limit);
    for (longint k = from; k <= limit && k <= edge_count; k++)
      if (sampled(k, signal))
        return k;
    return -1;
  endfunction

  // edges of a core reset: L1 is the first that samples rst_n low, H1 the first that samples it high
  function automatic string reset_label(input longint edge_index);
    if (edge_index < 0)
      return "none";
    if (edge_index < high_start)
      return $sformatf("L%0d", edge_index - low_start + 1);
    return $sformatf("H%0d", edge_index - high_start + 1);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ring port
  int status_reads = 0;
  int status_high_bits = 0;

  task automatic ring_request(input logic [31:0] word, output logic [32:0] reply);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    reply = {ring_out_valid, ring_out_data};
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, output logic refused);
    logic [32:0] reply;

    ring_request({OP_WRITE, 6'd0, address, value}, reply);
    if (!reply[32] || reply[31:30] != OP_REPLY)
      missing($sformatf("no reply to a write of %h", address));
    refused = reply[29];
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [32:0] reply;

    ring_request({OP_READ, 6'd0, ADDRESS_STATUS, 16'd0}, reply);
    if (!reply[32] || reply[31:30] != OP_REPLY || reply[29])
      missing("no reply to a STATUS read");
    status = reply[15:0];
    status_reads++;
    if (status[15:5] != 11'd0)
      status_high_bits++;
  endtask

  task automatic write_sizes(input int rows, input int keys);
    logic refused;

    write_register(ADDRESS_HEAD_SIZE, 16'(rows), refused);
    if (refused)
      missing($sformatf("HEAD_SIZE %0d refused", rows));
    write_register(ADDRESS_KEY_COUNT, 16'(keys), refused);
    if (refused)
      missing($sformatf("KEY_COUNT %0d refused", keys));
  endtask

  task automatic send_start();
    logic refused;

    write_register(ADDRESS_START, 16'd1, refused);
    if (refused)
      missing("START refused");
  endtask

  task automatic wait_done(input string where);
    logic [15:0] status;

    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY])
        return;
    end
    missing({"STATUS never read done: ", where});
  endtask

  // load port
  task automatic load_beat(input logic [1:0] kind, input int row, input int half, input logic [255:0] data);
    logic taken;

    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_kind = kind;
      ld_row = 7'(row);
      ld_half = half[0];
      ld_data = data;
      @(posedge clk);
      taken = ld_ready;
    end
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = next_random();
    return word;
  endfunction

  task automatic load_everything();
    for (int row = 0; row < 128; row++)
      for (int half = 0; half < 2; half++)
        load_beat(2'd0, row, half, random_word());
    for (int key = 0; key < 128; key++)
      for (int half = 0; half < 2; half++) begin
        load_beat(2'd1, key, half, random_word());
        load_beat(2'd2, key, half, random_word());
      end
  endtask

  task automatic power_up();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 100 && !ld_ready; i++)
      @(posedge clk);
    if (!ld_ready)
      missing("ld_ready after power-up");
    repeat (4) @(posedge ring_clk);
  endtask

  // runs
  function automatic int group_count(input int rows);
    return LANES == 1 ? rows : (rows + 1) / 2;
  endfunction

  function automatic int formula_cycles(input int rows, input int keys);
    int groups;

    groups = group_count(rows);
    return keys >= 2 ? 12 * groups * keys + 8 * groups + 8 : 4 + 24 * groups;
  endfunction

  int busy_fall_min = 1000;
  int busy_fall_max = -1000;
  int done_rise_min = 1000;
  int done_rise_max = -1000;
  int status_runs = 0;
  int drain_min = 1000000;
  int drain_max = -1;
  int run_span;
  int run_drain;
  int run_total;

  task automatic run_head(input int rows, input int keys, input string where);
    longint busy_fall;
    longint done_rise;
    int waited;

    write_sizes(rows, keys);
    first_read = -1;
    last_read = -1;
    last_beat = -1;
    start_edge = -1;
    beats_taken = 0;
    stall_cycles = 0;
    for (int g = 0; g < 128; g++)
      group_stall[g] = 0;
    run_watch = 1'b1;
    send_start();
    waited = 0;
    while (last_beat < 0 && waited < 40 * formula_cycles(rows, keys) + 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    run_watch = 1'b0;
    if (last_beat < 0 || first_read < 0) begin
      missing($sformatf("%s: run of %0d rows, %0d keys did not end", where, rows, keys));
      return;
    end
    if (beats_taken != 8 * rows)
      missing($sformatf("%s: %0d beats taken, %0d expected", where, beats_taken, 8 * rows));

    busy_fall = edge_taking(SAMPLE_BUSY, 1'b0, last_beat - 4, last_beat + 8);
    done_rise = edge_taking(SAMPLE_DONE, 1'b1, last_beat - 4, last_beat + 8);
    if (busy_fall < 0 || done_rise < 0) begin
      missing($sformatf("%s: busy or done did not change after the last beat", where));
    end else begin
      status_runs++;
      busy_fall_min = int'(busy_fall - last_beat) < busy_fall_min ? int'(busy_fall - last_beat) : busy_fall_min;
      busy_fall_max = int'(busy_fall - last_beat) > busy_fall_max ? int'(busy_fall - last_beat) : busy_fall_max;
      done_rise_min = int'(done_rise - last_beat) < done_rise_min ? int'(done_rise - last_beat) : done_rise_min;
      done_rise_max = int'(done_rise - last_beat) > done_rise_max ? int'(done_rise - last_beat) : done_rise_max;
    end

    run_span = int'(last_read - first_read + 1);
    run_drain = int'(last_beat - last_read);
    run_total = int'(last_beat - first_read);
    if (ready_mode == READY_HIGH) begin
      drain_min = run_drain < drain_min ? run_drain : drain_min;
      drain_max = run_drain > drain_max ? run_drain : drain_max;
    end
    wait_done(where);
  endtask

  // short key counts
  localparam int SHORT_KEYS = 20;
  int short_rows [3] = '{8, 16, 64};
  int long_keys [3] = '{24, 32, 64};

  function automatic string group_stalls(input int groups);
    string text;
    int value;
    int count;

    text = "";
    if (groups < 2)
      return "none";
    text = $sformatf("g1=%0d", group_stall[1]);
    value = -1;
    count = 0;
    for (int g = 2; g <= groups; g++) begin
      if (g < groups && group_stall[g] == value) begin
        count++;
      end else begin
        if (count > 0)
          text = {text, $sformatf(" %0dx%0d", count, value)};
        value = g < groups ? group_stall[g] : -1;
        count = 1;
      end
    end
    return text;
  endfunction

  task automatic short_key_counts();
    int excess [3][SHORT_KEYS + 4];
    int follows;
    int follows_all;
    int groups;
    string stalls;

    follows_all = 0;
    for (int r = 0; r < 3; r++) begin
      groups = group_count(short_rows[r]);
      for (int k = 1; k <= SHORT_KEYS + 3; k++) begin
        int keys;

        keys = k <= SHORT_KEYS ? k : long_keys[k - SHORT_KEYS - 1];
        if (short_rows[r] == 64 && keys > 32)
          continue;
        run_head(short_rows[r], keys, "short keys");
        excess[r][k] = run_span - formula_cycles(short_rows[r], keys);
        stalls = group_stalls(groups);
        $display("FIGURE short lanes=%0d rows=%0d keys=%0d groups=%0d formula=%0d span=%0d excess=%0d stalled=%0d read_to_last_beat=%0d core_start_to_first_read=%0d",
                 LANES, short_rows[r], keys, groups, formula_cycles(short_rows[r], keys), run_span,
                 excess[r][k], stall_cycles, run_total, int'(first_read - start_edge));
        $display("FIGURE short_stall lanes=%0d rows=%0d keys=%0d per_group %s", LANES, short_rows[r], keys,
                 stalls);
      end
      follows = SHORT_KEYS + 1;
      for (int k = SHORT_KEYS + 3; k >= 1; k--) begin
        if (short_rows[r] == 64 && k > SHORT_KEYS + 2)
          continue;
        if (excess[r][k] != 0)
          break;
        if (k <= SHORT_KEYS)
          follows = k;
      end
      $display("FIGURE short_follows lanes=%0d rows=%0d from_keys=%0d", LANES, short_rows[r], follows);
      follows_all = follows > follows_all ? follows : follows_all;
    end
    $display("FIGURE short_follows lanes=%0d all_rows from_keys=%0d", LANES, follows_all);
  endtask

  // drain of the last group
  task automatic drains();
    int sizes [8][2] = '{'{1, 1}, '{1, 64}, '{2, 2}, '{3, 5}, '{8, 8}, '{8, 128}, '{64, 4}, '{128, 2}};

    for (int i = 0; i < 8; i++) begin
      run_head(sizes[i][0], sizes[i][1], "drain");
      $display("FIGURE drain lanes=%0d rows=%0d keys=%0d last_read_to_last_beat=%0d", LANES, sizes[i][0],
               sizes[i][1], run_drain);
    end
    $display("FIGURE drain lanes=%0d all_runs_ready_high min=%0d max=%0d", LANES, drain_min, drain_max);
  endtask

  // start to run
  localparam int START_OFFSETS = 100;

  task automatic start_sweep();
    int histogram [16];
    longint phase_low [16];
    longint phase_high [16];
    int low;
    int high;
    longint fall_ps;
    longint reference_ps;
    longint phase;
    logic [32:0] reply;
    int waited;
    int busy_before;
    int coincident;
    int read_low;
    int read_high;

    for (int i = 0; i < 16; i++) begin
      histogram[i] = 0;
      phase_low[i] = CLK_PERIOD_PS;
      phase_high[i] = -1;
    end
    busy_before = 0;
    coincident = 0;
    read_low = 1000;
    read_high = -1;
    write_sizes(1, 1);
    for (int offset = 0; offset < START_OFFSETS; offset++) begin
      last_beat = -1;
      first_read = -1;
      run_watch = 1'b1;
      @(posedge ring_clk);
      fall_ps = ring_edge_ps + 2000;
      reference_ps = CLK_FIRST_RISE_PS + CLK_PERIOD_PS *
                     ((fall_ps + 2000 - CLK_FIRST_RISE_PS + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS);
      ring_rise_at_ps = reference_ps + 4 + 40 * offset;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {OP_WRITE, 6'd0, ADDRESS_START, 16'd1};
      @(posedge ring_clk);
      phase = (ring_edge_ps - CLK_FIRST_RISE_PS) % CLK_PERIOD_PS;
      if (phase == 0)
        coincident++;
      start_result = -1;
      start_clk_edges = 0;
      start_watch = 1'b1;
      @(negedge ring_clk);
      reply = {ring_out_valid, ring_out_data};
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (!reply[32] || reply[31:30] != OP_REPLY || reply[29])
        missing("START of the sweep refused");
      waited = 0;
      while (start_result < 0 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (start_result < 0 || start_result > 15) begin
        missing($sformatf("ld_ready did not fall after a START at offset %0d ps", 4 + 40 * offset));
        start_watch = 1'b0;
      end else begin
        histogram[start_result]++;
        phase_low[start_result] = phase < phase_low[start_result] ? phase : phase_low[start_result];
        phase_high[start_result] = phase > phase_high[start_result] ? phase : phase_high[start_result];
      end
      waited = 0;
      while (last_beat < 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      run_watch = 1'b0;
      if (first_read < 0) begin
        missing("no SRAM read after a START of the sweep");
      end else begin
        read_low = int'(first_read - start_first_edge + 1) < read_low ? int'(first_read - start_first_edge + 1)
                                                                       : read_low;
        read_high = int'(first_read - start_first_edge + 1) > read_high ? int'(first_read - start_first_edge + 1)
                                                                         : read_high;
      end
      wait_done("start sweep");
    end

    low = -1;
    high = -1;
    for (int i = 0; i < 16; i++)
      if (histogram[i] > 0) begin
        if (low < 0)
          low = i;
        high = i;
        $display("FIGURE start_to_run lanes=%0d edges=%0d starts=%0d phase_after_clk_edge_ps=%0d..%0d", LANES, i,
                 histogram[i], phase_low[i], phase_high[i]);
      end
    $display("FIGURE start_to_run lanes=%0d offsets=%0d step_ps=40 span_ps=%0d min=%0d max=%0d not_idle_before=%0d coincident_edges=%0d",
             LANES, START_OFFSETS, 40 * (START_OFFSETS - 1), low, high, busy_before, coincident);
    $display("FIGURE start_to_first_read lanes=%0d min=%0d max=%0d", LANES, read_low, read_high);
  endtask

  // out_valid around taken beats
  task automatic random_ready();
    int percents [3] = '{30, 50, 80};

    ready_taken = 0;
    valid_after_taken = 0;
    held_while_low = 0;
    dropped_while_low = 0;
    longest_low_stretch = 0;
    for (int i = 0; i < 3; i++) begin
      ready_mode = READY_RANDOM;
      ready_percent = percents[i];
      ready_watch = 1'b1;
      run_head(64, 8, "random ready");
      ready_watch = 1'b0;
      ready_mode = READY_HIGH;
    end
    $display("FIGURE out_valid_after_take lanes=%0d beats_taken=%0d valid_in_next_cycle=%0d", LANES, ready_taken,
             valid_after_taken);
    $display("FIGURE out_valid_ready_low lanes=%0d stayed_high=%0d fell=%0d longest_wait=%0d", LANES,
             held_while_low, dropped_while_low, longest_low_stretch);
  endtask

  // STATUS and the ring reset
  task automatic ring_reset_pulse(input int low_edges);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic status_ring_reset();
    logic [15:0] status;
    logic refused;
    int reads_busy;
    int reads_other;
    int waited;
    logic [32:0] reply;

    write_sizes(16, 16);
    last_beat = -1;
    beats_taken = 0;
    send_start();
    repeat (60) @(posedge ring_clk);
    ring_reset_pulse(4);
    reads_busy = 0;
    reads_other = 0;
    while (last_beat < 0) begin
      read_status(status);
      if (last_beat >= 0)
        break;
      if (status[STATUS_BUSY] && !status[STATUS_DONE])
        reads_busy++;
      else
        reads_other++;
      repeat (8) @(posedge ring_clk);
    end
    waited = 0;
    status = '0;
    while (!status[STATUS_DONE] && waited < 20) begin
      read_status(status);
      waited++;
    end
    $display("FIGURE ring_reset_run lanes=%0d reads_during_run=%0d busy_not_done=%0d other=%0d beats=%0d of %0d done_after=%0d busy_after=%0d",
             LANES, reads_busy + reads_other, reads_busy, reads_other, beats_taken, 8 * 16,
             status[STATUS_DONE], status[STATUS_BUSY]);
    ring_request({OP_READ, 6'd0, ADDRESS_HEAD_SIZE, 16'd0}, reply);
    $display("FIGURE ring_reset_run lanes=%0d head_size_after=%0d", LANES, reply[7:0]);

    ring_reset_pulse(4);
    read_status(status);
    $display("FIGURE ring_reset_idle lanes=%0d done=%0d busy=%0d", LANES, status[STATUS_DONE],
             status[STATUS_BUSY]);

    write_register(ADDRESS_STATUS, 16'd0, refused);
    read_status(status);
    $display("FIGURE ring_reset_error lanes=%0d refused=%0d error_without_reset=%0d", LANES, refused,
             status[STATUS_ERROR]);
    write_register(ADDRESS_STATUS, 16'd0, refused);
    ring_reset_pulse(4);
    read_status(status);
    $display("FIGURE ring_reset_error lanes=%0d refused=%0d error_after_reset=%0d", LANES, refused,
             status[STATUS_ERROR]);
  endtask

  // ring reset edges
  // Word i and ring_rst_n level i are set together, so each word meets the reset level of its own edge. Its output
  // is read at the next falling edge.
  task automatic ring_reset_edges(input int low_edges, input bit executed);
    localparam int BEFORE = 3;
    localparam int AFTER = 5;
    int words;
    logic [31:0] word [32];
    logic [32:0] reply [32];
    string outcome [32];
    string line;
    string kind_name;
    logic expected_shape;
    int first_after;

    if (executed)
      kind_name = "executed";
    else
      kind_name = "forwarded";
    words = BEFORE + low_edges + AFTER;
    for (int i = 0; i < words; i++)
      word[i] = executed ? {OP_WRITE, 6'd0, ADDRESS_KEY_COUNT, 16'(i + 1)}
                         : {OP_READ, 6'd3, ADDRESS_HEAD_SIZE, 16'(16'h0a00 + i)};
    for (int i = 0; i <= words; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        reply[i - 1] = {ring_out_valid, ring_out_data};
      if (i < words) begin
        ring_in_valid = 1'b1;
        ring_in_data = word[i];
        ring_rst_n = !(i >= BEFORE && i < BEFORE + low_edges);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end

    expected_shape = 1'b1;
    line = "";
    first_after = -1;
    for (int i = 0; i < words; i++) begin
      string label;
      logic passed_on;

      if (i < BEFORE)
        label = $sformatf("before%0d", BEFORE - i);
      else if (i < BEFORE + low_edges)
        label = $sformatf("L%0d", i - BEFORE + 1);
      else
        label = $sformatf("G%0d", i - BEFORE - low_edges + 1);
      if (!reply[i][32])
        outcome[i] = "lost";
      else if (executed && reply[i][31:0] == {OP_REPLY, 6'd0, ADDRESS_KEY_COUNT, word[i][15:0]})
        outcome[i] = "executed";
      else if (!executed && reply[i][31:0] == {word[i][31:30], 6'd2, word[i][23:0]})
        outcome[i] = "forwarded";
      else
        outcome[i] = $sformatf("other(%h)", reply[i][31:0]);
      passed_on = outcome[i] != "lost";
      line = {line, " ", label, "=", outcome[i]};
      if (i >= BEFORE + low_edges && passed_on && first_after < 0)
        first_after = i - BEFORE - low_edges + 1;
      if (i < BEFORE + 2 || i >= BEFORE + low_edges + 2)
        expected_shape &= passed_on && outcome[i].substr(0, 4) != "other";
      else
        expected_shape &= !passed_on;
    end
    $display("FIGURE ring_reset_edges lanes=%0d low=%0d words=%s%s", LANES, low_edges, kind_name, line);
    $display("FIGURE ring_reset_edges lanes=%0d low=%0d words=%s first_after_rise=G%0d as_expected=%0d", LANES,
             low_edges, kind_name, first_after, expected_shape);
    repeat (4) @(posedge ring_clk);
  endtask

  // core reset
  task automatic core_reset_pulse(input int low_edges, input bit offer_after);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      if (offer_after) begin
        @(negedge clk);
        repeat (3) @(posedge clk);
        do begin
          @(negedge clk);
          ld_valid = 1'b1;
          ld_kind = 2'd1;
          ld_row = 7'd127;
          ld_half = 1'b0;
          ld_data = random_word();
          @(posedge clk);
        end while (!ld_ready);
        @(negedge clk);
        ld_valid = 1'b0;
      end
    join
    for (int i = 0; i < 200 && (dut.u_core_reset.in_reset || !ld_ready); i++)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic core_reset_edges(input int low_edges, input bit beat_waiting);
    longint reset_on;
    longint reset_off;
    longint ready_off;
    longint ready_on;
    longint valid_off;
    longint first_take;

    if (beat_waiting) begin
      ready_mode = READY_LOW;
      write_sizes(1, 1);
      send_start();
      for (int i = 0; i < 400 && !out_valid; i++)
        @(posedge clk);
      if (!out_valid)
        missing("no beat on offer for the core reset");
      wait_cycles(5);
    end
    core_reset_pulse(low_edges, 1'b1);
    ready_mode = READY_HIGH;

    reset_on = edge_taking(SAMPLE_IN_RESET, 1'b1, low_start - 2, low_start + 8);
    reset_off = edge_taking(SAMPLE_IN_RESET, 1'b0, low_start + 2, high_start + 60);
    if (reset_on < 0 || reset_off < 0)
      missing($sformatf("core in reset edges, rst_n low for %0d edges", low_edges));
    $display("FIGURE core_in_reset lanes=%0d low=%0d rises_at=%s (edge %0d) falls_at=%s high_through=%s",
             LANES, low_edges, reset_label(reset_on), reset_on - low_start + 1, reset_label(reset_off),
             reset_label(reset_off - 1));

    ready_off = edge_taking(SAMPLE_LD_READY, 1'b0, low_start - 2, low_start + 8);
    ready_on = edge_taking(SAMPLE_LD_READY, 1'b1, low_start + 2, high_start + 60);
    first_take = first_sampled(SAMPLE_LD_TAKE, low_start + 3, high_start + 80);
    if (!sampled(low_start, SAMPLE_LD_READY) || ready_off < 0 || ready_on < 0 || first_take < 0)
      missing("ld_ready edges in the core reset");
    $display("FIGURE core_reset_ld_ready lanes=%0d low=%0d beat_waiting=%0d falls_at=%s (edge %0d) first_sampled_low=%s rst_n_at_edge3=%0d rises_at=%s first_beat_taken=%s",
             LANES, low_edges, beat_waiting, reset_label(ready_off), ready_off - low_start + 1,
             reset_label(ready_off + 1), sampled(low_start + 2, SAMPLE_RST_N), reset_label(ready_on),
             reset_label(first_take));

    if (beat_waiting) begin
      valid_off = edge_taking(SAMPLE_OUT_VALID, 1'b0, low_start - 2, low_start + 8);
      if (!sampled(low_start, SAMPLE_OUT_VALID) || valid_off < 0)
        missing("out_valid did not fall in the core reset");
      $display("FIGURE core_reset_out_valid lanes=%0d low=%0d falls_at=%s (edge %0d) first_sampled_low=%s rst_n_at_edge3=%0d",
               LANES, low_edges, reset_label(valid_off), valid_off - low_start + 1, reset_label(valid_off + 1),
               sampled(low_start + 2, SAMPLE_RST_N));
    end
  endtask

  // done after a core reset
  // The first reads may still see done, until the core-in-reset bit has crossed to the ring.
  task automatic done_after_core_reset();
    logic [15:0] status;
    int reads_before_crossing;
    int done_before_crossing;
    int reads_after;
    int done_after;
    int reads_in_run;
    int done_in_run;
    logic crossed;
    logic done_before;
    logic core_done;
    logic done_at_end;

    run_head(1, 1, "done after core reset");
    read_status(status);
    done_before = status[STATUS_DONE];

    reads_before_crossing = 0;
    done_before_crossing = 0;
    reads_after = 0;
    done_after = 0;
    crossed = 1'b0;
    fork
      core_reset_pulse(5, 1'b0);
      for (int i = 0; i < 16; i++) begin
        read_status(status);
        crossed |= status[STATUS_CORE_RESET];
        if (crossed) begin
          reads_after++;
          done_after += status[STATUS_DONE];
        end else begin
          reads_before_crossing++;
          done_before_crossing += status[STATUS_DONE];
        end
      end
    join
    core_done = dut.u_seq.done;
    for (int i = 0; i < 12; i++) begin
      read_status(status);
      reads_after++;
      done_after += status[STATUS_DONE];
      repeat (10) @(posedge ring_clk);
    end

    last_beat = -1;
    send_start();
    reads_in_run = 0;
    done_in_run = 0;
    while (last_beat < 0 && reads_in_run < 200) begin
      read_status(status);
      if (last_beat >= 0)
        break;
      reads_in_run++;
      done_in_run += status[STATUS_DONE];
    end
    wait_done("done after core reset");
    read_status(status);
    done_at_end = status[STATUS_DONE];
    if (!crossed)
      missing("STATUS never read core in reset");
    $display("FIGURE done_after_core_reset lanes=%0d done_before_reset=%0d reads_before_crossing=%0d done_read=%0d",
             LANES, done_before, reads_before_crossing, done_before_crossing);
    $display("FIGURE done_after_core_reset lanes=%0d reads_from_crossing_to_start=%0d done_read=%0d core_done_after_reset=%0d",
             LANES, reads_after, done_after, core_done);
    $display("FIGURE done_after_core_reset lanes=%0d reads_during_run=%0d done_read=%0d done_after_run=%0d", LANES,
             reads_in_run, done_in_run, done_at_end);
  endtask

  // load error
  task automatic load_error_edge();
    longint error_on;

    reject_taken = -1;
    load_beat(2'd3, 5, 0, random_word());
    wait_cycles(4);
    error_on = edge_taking(SAMPLE_LOAD_ERROR, 1'b1, reject_taken - 2, reject_taken + 6);
    if (reject_taken < 0 || error_on < 0)
      missing("load error edge");
    else
      $display("FIGURE load_error lanes=%0d rises_at_taken_plus=%0d", LANES, error_on - reject_taken);
  endtask

  initial begin
    power_up();
    load_everything();
    load_error_edge();
    short_key_counts();
    drains();
    $display("FIGURE busy_done lanes=%0d runs=%0d busy_falls_at_last_beat_plus=%0d..%0d done_rises_at_last_beat_plus=%0d..%0d",
             LANES, status_runs, busy_fall_min, busy_fall_max, done_rise_min, done_rise_max);
    start_sweep();
    random_ready();
    status_ring_reset();
    ring_reset_edges(2, 1'b0);
    ring_reset_edges(2, 1'b1);
    ring_reset_edges(3, 1'b1);
    ring_reset_edges(6, 1'b0);
    ring_reset_edges(6, 1'b1);
    done_after_core_reset();
    core_reset_edges(2, 1'b0);
    core_reset_edges(2, 1'b1);
    core_reset_edges(3, 1'b0);
    core_reset_edges(5, 1'b0);
    core_reset_edges(5, 1'b1);
    core_reset_edges(40, 1'b0);
    $display("FIGURE status_reads lanes=%0d reads=%0d bits_15_5_set=%0d", LANES, status_reads, status_high_bits);
    if (unmeasured == 0) begin
      $display("FIGURES COMPLETE lanes=%0d", LANES);
      $finish;
    end else begin
      $fatal(1, "FIGURES INCOMPLETE lanes=%0d: %0d not measured", LANES, unmeasured);
    end
  end

endmodule
