module attn_tile_tb;

  localparam int BEAT_LIMIT = 1536;
  localparam int BURST_LIMIT = 512;

  localparam logic [1:0] OP_NONE = 2'd0;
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
  localparam int STATUS_LOAD_ERROR = 3;
  localparam int STATUS_CORE_RESET = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCHES = 3;

  // the tile is built with one lane, which scales the goal to 26,000 x 2
  localparam int CYCLE_GOAL = 52000;

  localparam int RING_LATENCY = 1;

  // clocks and resets
  real clk_period_ns = 0.833;
  real ring_period_ns = 4.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [1:0] ld_kind = 2'd0;
  logic [6:0] ld_row = 7'd0;
  logic ld_half = 1'b0;
  logic [255:0] ld_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_last;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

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

  // run state
  string test_name = "workload";
  string break_name = "";
  int error_count = 0;
  int watchdog_cycles = 120000;
  logic [31:0] random_state = 32'h2545_f491;

  // case data
  string case_name = "";
  logic [31:0] case_params [0:2];
  logic [255:0] q_words [0:255];
  logic [255:0] k_words [0:255];
  logic [255:0] v_words [0:255];
  logic [127:0] out_words [0:1023];
  int case_rows = 0;
  int case_keys = 0;

  // load beats
  logic [1:0] beat_kind [0:BEAT_LIMIT-1];
  logic [6:0] beat_row [0:BEAT_LIMIT-1];
  logic beat_half [0:BEAT_LIMIT-1];
  logic [255:0] beat_data [0:BEAT_LIMIT-1];
  int beat_count = 0;
  int beat_phase_end = 0;

  // output checking
  logic [128:0] expect_queue [$];
  logic [128:0] expect_alternatives [$];
  logic [127:0] delivered [0:7];
  logic done_load_error = 1'b0;
  int head_rows = 0;
  int head_keys = 0;
  int head_beats_taken = 0;
  int run_lock_threshold = 0;
  logic run_lock = 1'b0;
  int lock_release_beats = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_stretch_left = 0;
  logic ready_stretch_low = 1'b0;
  logic ld_noise = 1'b0;

  // monitor state
  int cycle = 0;
  int first_load_cycle = -1;
  int last_out_cycle = -1;
  int load_beats_taken = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_fall_edges = 0;
  logic core_reset_seen = 1'b0;
  logic core_reset_effect;
  logic core_reset_span;
  logic q_beat_previous = 1'b0;
  logic out_pending = 1'b0;
  logic [127:0] out_held_data = '0;
  logic out_held_last = 1'b0;

  // ring state
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  logic ring_reset_seen = 1'b0;
  logic ring_lost;
  logic [1:0] ring_history_lost = 2'b11;
  logic [1:0] ring_history_valid = 2'b00;
  logic [31:0] ring_history_data [0:1] = '{32'd0, 32'd0};
  logic ring_previous_lost;
  logic ring_previous_valid;
  logic [31:0] ring_previous_data;
  logic ring_noise = 1'b0;
  logic [31:0] burst_words [0:BURST_LIMIT-1];
  logic burst_valid [0:BURST_LIMIT-1];
  logic [32:0] burst_replies [0:BURST_LIMIT-1];

  // register model
  logic [7:0] model_head_size = 8'd64;
  logic [7:0] model_key_count = 8'd64;
  logic model_error = 1'b0;
  logic model_error_known = 1'b1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = next_random();
    return word;
  endfunction

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0t, cycle %0d, test %s: %s", $time, cycle, test_name, message);
    if (error_count >= 4)
      finish_bench();
  endfunction

  function automatic void passed(input string group);
    $display("check %s: ok", group);
  endfunction

  // +break=NAME turns the named check's expected outcome around, so that it can be seen to fail
  function automatic logic broken(input string name);
    return break_name == name;
  endfunction

  // Every element must match the expected beat or the alternative, which is the same beat unless a head allows two.
  function automatic logic beat_matches(input logic [128:0] beat, input logic [128:0] expected,
                                        input logic [128:0] alternative);
    if (beat[128] !== expected[128])
      return 1'b0;
    for (int i = 0; i < 8; i++)
      if (beat[16*i +: 16] !== expected[16*i +: 16] && beat[16*i +: 16] !== alternative[16*i +: 16])
        return 1'b0;
    return 1'b1;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // output ready
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      READY_RANDOM: out_ready = random_below(100) < ready_percent;
      default: begin
        if (ready_stretch_left == 0) begin
          ready_stretch_low = !ready_stretch_low;
          ready_stretch_left = ready_stretch_low ? 40 + random_below(360) : 1 + random_below(40);
        end
        ready_stretch_left--;
        out_ready = !ready_stretch_low;
      end
    endcase
  end

  // core port monitor
  always @(posedge clk) begin
    logic taken;
    logic [128:0] expected;
    logic [128:0] alternative;

    if (!rst_n && core_low_edges == 0)
      core_fall_edges = 0;
    // core_reset_seen starts the port checks, and stays set once the first reset has set it. The first reset begins
    // at power-up, and the port registers hold their power-up values until the third edge that samples rst_n low
    // clears them, so the checks start at the fourth such edge, which sees the cleared registers.
    if (!rst_n && core_low_edges >= 3)
      core_reset_seen = 1'b1;
    core_reset_span = !rst_n || core_high_edges <= 35;

    // The reset acts at the third edge that samples rst_n low, and no port takes a transfer from then on. ld_ready
    // and out_valid are checked from the fourth edge until 33 edges after the first that sees rst_n high.
    core_reset_effect = core_fall_edges >= 3 && (!rst_n || core_high_edges <= 33);

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles passed", cycle));
      finish_bench();
    end

    if (core_reset_seen) begin
      if (core_reset_effect && ld_ready)
        fail("ld_ready high while the core is in reset");
      if (core_reset_effect && out_valid)
        fail("out_valid high while the core is in reset");

      if (q_beat_previous && ld_ready)
        fail("ld_ready high in the cycle after an accepted Q beat");

      if (out_pending && !core_reset_span) begin
        if (!out_valid)
          fail("out_valid dropped before its beat was taken");
        else if (out_data !== out_held_data || out_last !== out_held_last)
          fail("out_data or out_last changed before the beat was taken");
      end

      if (out_valid && !core_reset_effect) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("output beat offered with none expected: data %h last %b", out_data, out_last));
        end else if (out_ready) begin
          expected = expect_queue.pop_front();
          alternative = expect_alternatives.size() > 0 ? expect_alternatives.pop_front() : expected;
          if (!beat_matches({out_last, out_data}, expected, alternative))
            fail($sformatf("%s row %0d beat %0d: got %h last %b, expected %h last %b", case_name,
                           head_beats_taken / 8, head_beats_taken % 8, out_data, out_last,
                           expected[127:0], expected[128]));
          if (head_beats_taken < 8)
            delivered[head_beats_taken] = out_data;
          head_beats_taken++;
          last_out_cycle = cycle;
        end
      end

      if (run_lock && ld_ready) begin
        if (head_beats_taken < run_lock_threshold)
          fail($sformatf("ld_ready rose during the run with %0d of %0d beats delivered", head_beats_taken,
                         8 * head_rows));
        lock_release_beats = head_beats_taken;
        run_lock = 1'b0;
      end
    end

    taken = ld_valid && ld_ready && core_reset_seen;
    q_beat_previous = taken && ld_kind == 2'd0;
    if (taken) begin
      load_beats_taken++;
      if (first_load_cycle < 0)
        first_load_cycle = cycle;
    end
    out_pending = out_valid && !out_ready;
    out_held_data = out_data;
    out_held_last = out_last;

    if (core_fall_edges < 1000000)
      core_fall_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    cycle <= cycle + 1;
  end

  // ring monitor
  always @(posedge ring_clk) begin
    logic [1:0] op;
    logic [5:0] hop;

    if (!ring_rst_n && ring_low_edges >= 3)
      ring_reset_seen = 1'b1;
    ring_lost = (!ring_rst_n && ring_low_edges >= 1) || (ring_rst_n && ring_high_edges <= 1);
    ring_previous_lost = ring_history_lost[RING_LATENCY - 1];
    ring_previous_valid = ring_history_valid[RING_LATENCY - 1];
    ring_previous_data = ring_history_data[RING_LATENCY - 1];
    op = ring_previous_data[31:30];
    hop = ring_previous_data[29:24];

    if (ring_reset_seen) begin
      if (ring_previous_lost) begin
        if (ring_out_valid)
          fail("ring_out_valid high during a ring reset");
      end else if (!ring_previous_valid) begin
        if (ring_out_valid || ring_out_data != 32'd0)
          fail($sformatf("ring output %b %h after an empty cycle", ring_out_valid, ring_out_data));
      end else if (op == OP_NONE || op == OP_REPLY) begin
        if (!ring_out_valid || ring_out_data != ring_previous_data)
          fail($sformatf("word %h not forwarded unchanged: got %b %h", ring_previous_data, ring_out_valid,
                         ring_out_data));
      end else if (hop != 6'd0) begin
        if (!ring_out_valid || ring_out_data != {op, hop - 6'd1, ring_previous_data[23:0]})
          fail($sformatf("word %h not forwarded with one hop less: got %b %h", ring_previous_data,
                         ring_out_valid, ring_out_data));
      end else begin
        if (!ring_out_valid || ring_out_data[31:30] != OP_REPLY || ring_out_data[28:24] != 5'd0 ||
            ring_out_data[23:16] != ring_previous_data[23:16])
          fail($sformatf("malformed reply to %h: got %b %h", ring_previous_data, ring_out_valid, ring_out_data));
        else if (ring_out_data[29] && ring_out_data[15:0] != 16'd0)
          fail($sformatf("refused request %h replied with data %h", ring_previous_data, ring_out_data));
      end
    end

    ring_history_lost = {ring_history_lost[0], ring_lost};
    ring_history_valid = {ring_history_valid[0], ring_in_valid};
    ring_history_data[1] = ring_history_data[0];
    ring_history_data[0] = ring_in_data;

    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end
  end

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // case files
  function automatic int count_words(input string path);
    int handle;
    int count;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(handle);
    return count;
  endfunction

  task automatic read_case(input string name);
    string folder;
    string files [5];
    int expected [5];

    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "params.hex"}, case_params);
    case_rows = int'(case_params[0]);
    case_keys = int'(case_params[1]);
    files = '{"params.hex", "q.hex", "k.hex", "v.hex", "out.hex"};
    expected = '{3, 256, 256, 256, 8 * case_rows};
    for (int i = 0; i < 5; i++)
      if (count_words({folder, files[i]}) != expected[i]) begin
        fail($sformatf("%s%s missing or not %0d words long", folder, files[i], expected[i]));
        finish_bench();
      end
    if (case_rows < 1 || case_rows > 128 || case_keys < 1 || case_keys > 128 || case_params[2] != 8 * case_rows) begin
      fail($sformatf("case %s has bad parameters %0d %0d %0d", name, case_params[0], case_params[1], case_params[2]));
      finish_bench();
    end
    $readmemh({folder, "q.hex"}, q_words);
    $readmemh({folder, "k.hex"}, k_words);
    $readmemh({folder, "v.hex"}, v_words);
    $readmemh({folder, "out.hex"}, out_words);
    case_name = name;
  endtask

  // load port
  task automatic add_beat(input logic [1:0] kind, input int row, input int half, input logic [255:0] data);
    beat_kind[beat_count] = kind;
    beat_row[beat_count] = 7'(row);
    beat_half[beat_count] = half[0];
    beat_data[beat_count] = data;
    beat_count++;
  endtask

  task automatic swap_beats(input int first, input int second);
    logic [1:0] kind;
    logic [6:0] row;
    logic half;
    logic [255:0] data;

    kind = beat_kind[first];
    row = beat_row[first];
    half = beat_half[first];
    data = beat_data[first];
    beat_kind[first] = beat_kind[second];
    beat_row[first] = beat_row[second];
    beat_half[first] = beat_half[second];
    beat_data[first] = beat_data[second];
    beat_kind[second] = kind;
    beat_row[second] = row;
    beat_half[second] = half;
    beat_data[second] = data;
  endtask

  // Decoys and rejected beats form a first phase that is taken in full before any true beat, so that every
  // true beat overwrites them. Beats within a phase may be taken in any order.
  task automatic build_beats(input int decoys, input int rejects, input int extras, input bit shuffle);
    int kind;

    beat_count = 0;
    for (int i = 0; i < decoys; i++) begin
      kind = random_below(3);
      add_beat(2'(kind), random_below(kind == 0 ? case_rows : case_keys), random_below(2), random_word());
    end
    for (int i = 0; i < rejects; i++)
      add_beat(2'd3, random_below(128), random_below(2), random_word());
    beat_phase_end = beat_count;

    for (int row = 0; row < case_rows; row++)
      for (int half = 0; half < 2; half++)
        add_beat(2'd0, row, half, q_words[2 * row + half]);
    for (int key = 0; key < case_keys; key++)
      for (int half = 0; half < 2; half++) begin
        add_beat(2'd1, key, half, k_words[2 * key + half]);
        add_beat(2'd2, key, half, v_words[2 * key + half]);
      end
    for (int i = 0; i < extras; i++) begin
      kind = random_below(3);
      if (kind == 0 && case_rows < 128)
        add_beat(2'd0, case_rows + random_below(128 - case_rows), random_below(2), random_word());
      else if (kind != 0 && case_keys < 128)
        add_beat(2'(kind), case_keys + random_below(128 - case_keys), random_below(2), random_word());
    end

    if (shuffle) begin
      for (int i = beat_phase_end - 1; i > 0; i--)
        swap_beats(i, random_below(i + 1));
      for (int i = beat_count - 1; i > beat_phase_end; i--)
        swap_beats(i, beat_phase_end + random_below(i - beat_phase_end + 1));
    end
  endtask

  task automatic drive_idle_load();
    ld_valid = 1'b0;
    if (ld_noise) begin
      ld_kind = 2'(random_below(4));
      ld_row = 7'(random_below(128));
      ld_half = random_below(2) == 1;
      ld_data = random_word();
    end
  endtask

  // A beat that is not taken may be swapped for another pending beat of its phase, as the DMA may change an
  // offered beat at any time.
  task automatic drive_beats(input int gap_percent, input bit reorder);
    int next;
    int pick;
    int phase_end;

    next = 0;
    while (next < beat_count) begin
      @(negedge clk);
      phase_end = next < beat_phase_end ? beat_phase_end : beat_count;
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        pick = -1;
        drive_idle_load();
      end else begin
        pick = reorder ? next + random_below(phase_end - next < 4 ? phase_end - next : 4) : next;
        ld_valid = 1'b1;
        ld_kind = beat_kind[pick];
        ld_row = beat_row[pick];
        ld_half = beat_half[pick];
        ld_data = beat_data[pick];
      end
      @(posedge clk);
      if (pick >= 0 && ld_ready) begin
        swap_beats(pick, next);
        next++;
      end
    end
    @(negedge clk);
    drive_idle_load();
  endtask

  task automatic load_head(input int gap_percent, input bit reorder);
    build_beats(0, 0, 0, 1'b0);
    drive_beats(gap_percent, reorder);
  endtask

  task automatic offer_one_beat(input logic [1:0] kind, input int row, input logic [255:0] data);
    beat_count = 0;
    add_beat(kind, row, 0, data);
    beat_phase_end = 0;
    drive_beats(0, 1'b0);
  endtask

  task automatic offer_reject_beat();
    offer_one_beat(2'd3, 5, random_word());
  endtask

  // ring port
  task automatic drive_idle_ring();
    ring_in_valid = 1'b0;
    ring_in_data = ring_noise ? next_random() : 32'd0;
  endtask

  task automatic ring_burst(input int count);
    for (int i = 0; i < count + RING_LATENCY; i++) begin
      @(negedge ring_clk);
      if (i < count && burst_valid[i]) begin
        ring_in_valid = 1'b1;
        ring_in_data = burst_words[i];
      end else begin
        drive_idle_ring();
      end
      @(posedge ring_clk);
      if (i >= RING_LATENCY)
        burst_replies[i - RING_LATENCY] = {ring_out_valid, ring_out_data};
    end
  endtask

  function automatic logic [31:0] ring_word(input logic [1:0] op, input int hop, input logic [7:0] address,
                                           input logic [15:0] data);
    return {op, 6'(hop), address, data};
  endfunction

  // refusals that follow from the word alone
  function automatic logic refused_by_rules(input logic [31:0] word);
    logic [7:0] address;
    logic [15:0] data;

    address = word[23:16];
    data = word[15:0];
    if (address > ADDRESS_STATUS)
      return 1'b1;
    if (word[31:30] == OP_READ)
      return address == ADDRESS_START;
    if (address == ADDRESS_STATUS)
      return 1'b1;
    if (address == ADDRESS_HEAD_SIZE || address == ADDRESS_KEY_COUNT)
      return data[15:8] != 8'd0 || data[7:0] == 8'd0 || data[7:0] > 8'd128;
    return 1'b0;
  endfunction

  // Checks one executed request against the register model and updates the model. The status bits are
  // returned for the caller, which knows the state of the core.
  function automatic logic [15:0] check_reply(input logic [31:0] word, input logic [32:0] reply,
                                             input logic refused);
    logic [7:0] address;
    logic [15:0] data;

    address = word[23:16];
    data = reply[15:0];
    if (!reply[32] || reply[31:30] != OP_REPLY || reply[23:16] != address) begin
      fail($sformatf("no reply to %h: got %b %h", word, reply[32], reply[31:0]));
      return 16'd0;
    end
    if (reply[29] != refused) begin
      fail($sformatf("request %h %s, expected it %s", word, reply[29] ? "refused" : "accepted",
                     refused ? "refused" : "accepted"));
      model_error_known = 1'b0;
      return data;
    end

    if (refused) begin
      model_error = 1'b1;
    end else if (word[31:30] == OP_WRITE) begin
      if (data != word[15:0])
        fail($sformatf("write %h replied with data %h", word, data));
      if (address == ADDRESS_HEAD_SIZE)
        model_head_size = word[7:0];
      if (address == ADDRESS_KEY_COUNT)
        model_key_count = word[7:0];
    end else if (address == ADDRESS_HEAD_SIZE) begin
      if (data != {8'd0, model_head_size})
        fail($sformatf("HEAD_SIZE read %h, expected %h", data, model_head_size));
    end else if (address == ADDRESS_KEY_COUNT) begin
      if (data != {8'd0, model_key_count})
        fail($sformatf("KEY_COUNT read %h, expected %h", data, model_key_count));
    end else if (address == ADDRESS_STATUS) begin
      if (data[15:5] != 11'd0)
        fail($sformatf("STATUS read %h has bits above 4", data));
      if (model_error_known && data[STATUS_ERROR] != model_error)
        fail($sformatf("STATUS error bit %b, expected %b", data[STATUS_ERROR], model_error));
      if (data[STATUS_BUSY] && data[STATUS_DONE])
        fail("STATUS reads busy and done together");
      model_error = 1'b0;
      model_error_known = 1'b1;
    end
    return data;
  endfunction

  task automatic ring_request(input logic [31:0] word, input logic refused, output logic [15:0] data);
    burst_words[0] = word;
    burst_valid[0] = 1'b1;
    ring_burst(1);
    data = check_reply(word, burst_replies[0], refused);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, input logic refused);
    logic [31:0] word;
    logic [15:0] data;

    word = ring_word(OP_WRITE, 0, address, value);
    ring_request(word, refused || refused_by_rules(word), data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] word;

    word = ring_word(OP_READ, 0, address, 16'd0);
    ring_request(word, refused_by_rules(word), data);
  endtask

  task automatic read_status(output logic [4:0] status);
    logic [15:0] data;

    read_register(ADDRESS_STATUS, data);
    status = data[4:0];
  endtask

  task automatic expect_status(input string where, input logic [4:0] status, input logic busy, input logic done,
                               input logic load_error, input logic core_reset);
    if (status[STATUS_BUSY] != busy || status[STATUS_DONE] != done || status[STATUS_LOAD_ERROR] != load_error ||
        status[STATUS_CORE_RESET] != core_reset)
      fail($sformatf("%s: STATUS %b, expected busy %b done %b load error %b core in reset %b", where, status, busy,
                     done, load_error, core_reset));
  endtask

  task automatic write_sizes(input int rows, input int keys);
    write_register(ADDRESS_HEAD_SIZE, 16'(rows), 1'b0);
    write_register(ADDRESS_KEY_COUNT, 16'(keys), 1'b0);
  endtask

  // runs
  task automatic expect_head();
    if (expect_queue.size() != 0)
      fail($sformatf("%0d beats of the previous head still expected", expect_queue.size()));
    expect_queue.delete();
    expect_alternatives.delete();
    for (int beat = 0; beat < 8 * case_rows; beat++)
      expect_queue.push_back({beat == 8 * case_rows - 1, out_words[beat]});
    head_rows = case_rows;
    head_keys = case_keys;
    head_beats_taken = 0;
  endtask

  // The run has started by the time the START reply is back and a few core cycles more have passed, because
  // the request crosses in two core cycles.
  task automatic start_head(input bit lock_check);
    int pairs;

    expect_head();
    write_register(ADDRESS_START, 16'(next_random()), 1'b0);
    wait_cycles(8);
    pairs = (head_rows + 1) / 2;
    if (!lock_check)
      run_lock_threshold = 0;
    else if (ready_mode == READY_HIGH && head_keys >= 8)
      run_lock_threshold = pairs > 2 ? 16 * (pairs - 2) : 0;
    else
      run_lock_threshold = pairs > 4 ? 16 * (pairs - 4) : 0;
    if (pairs >= 2 && ld_ready)
      fail("ld_ready high after the run started");
    run_lock = 1'b1;
  endtask

  // STATUS must read busy and not done while four or more beats are outstanding. The status seen on the ring
  // lags the core by at least two ring cycles, and those beats take longer than that to leave. With
  // done_load_error set, the load error bit must read 1 at done and never fall once it has been read 1.
  task automatic finish_head(input int poll_cycles);
    logic [4:0] status;
    logic load_error_read;
    int start;
    int remaining;
    int polls;

    start = cycle;
    load_error_read = 1'b0;
    while (expect_queue.size() > 0) begin
      remaining = expect_queue.size();
      read_status(status);
      if (remaining >= 4 && (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_CORE_RESET]))
        fail($sformatf("STATUS %b with %0d beats outstanding", status, remaining));
      if (done_load_error && load_error_read && !status[STATUS_LOAD_ERROR])
        fail($sformatf("load error fell during the run, STATUS %b", status));
      load_error_read |= status[STATUS_LOAD_ERROR];
      for (int i = 0; i < poll_cycles && expect_queue.size() > 0; i++)
        @(posedge clk);
      if (cycle - start > 40 * (12 * head_rows * head_keys + 8 * head_rows) + 20000) begin
        fail($sformatf("%s: %0d of %0d beats delivered", case_name, head_beats_taken, 8 * head_rows));
        finish_bench();
      end
    end

    polls = 0;
    status = 5'd0;
    while (!status[STATUS_DONE] && polls < 12) begin
      read_status(status);
      if (done_load_error && load_error_read && !status[STATUS_LOAD_ERROR])
        fail($sformatf("load error fell before done, STATUS %b", status));
      load_error_read |= status[STATUS_LOAD_ERROR];
      polls++;
    end
    expect_status({case_name, " done"}, status, 1'b0, 1'b1, done_load_error, 1'b0);
    run_lock = 1'b0;
  endtask

  task automatic run_case(input string name, input int gap_percent);
    read_case(name);
    write_sizes(case_rows, case_keys);
    load_head(gap_percent, 1'b0);
    start_head(1'b1);
    finish_head(100);
    passed({name, " outputs"});
  endtask

  task automatic rerun_case(input int poll_cycles);
    start_head(1'b1);
    finish_head(poll_cycles);
  endtask

  // single and single_rewrite differ only in the first half of V row 0, which is one load beat
  task automatic read_rewrite(output logic [255:0] beat, output logic [127:0] beats [0:7]);
    read_case("single_rewrite");
    beat = v_words[0];
    for (int i = 0; i < 8; i++)
      beats[i] = out_words[i];
    read_case("single");
  endtask

  task automatic expect_single(input logic [127:0] beats [0:7], input logic [127:0] alternatives [0:7]);
    expect_queue.delete();
    expect_alternatives.delete();
    for (int i = 0; i < 8; i++) begin
      expect_queue.push_back({i == 7, beats[i]});
      expect_alternatives.push_back({i == 7, alternatives[i]});
    end
    head_rows = 1;
    head_keys = 1;
    head_beats_taken = 0;
  endtask

  // beat offered around a START
  int offer_taken_edge = -1;
  int offer_fall_edge = -1;
  logic offer_waiting = 1'b0;

  // Edges are counted from the START word. The beat is offered from the given edge on, and the task returns once
  // ld_ready has fallen for the run. A beat that has not been taken by then is left on offer to hold_offer.
  task automatic offer_around_start(input logic [1:0] kind, input int row, input logic [255:0] data,
                                    input int offset);
    burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'(next_random()));
    burst_valid[0] = 1'b1;
    offer_taken_edge = -1;
    offer_fall_edge = -1;
    fork
      ring_burst(1);
      begin
        @(negedge ring_clk);
        for (int edge_index = 1; offer_fall_edge < 0 || edge_index <= offset + 1; edge_index++) begin
          @(negedge clk);
          if (edge_index > offset && offer_taken_edge < 0) begin
            ld_valid = 1'b1;
            ld_kind = kind;
            ld_row = 7'(row);
            ld_half = 1'b0;
            ld_data = data;
          end else begin
            drive_idle_load();
          end
          @(posedge clk);
          if (ld_valid && ld_ready && offer_taken_edge < 0)
            offer_taken_edge = edge_index;
          if (!ld_ready && offer_fall_edge < 0)
            offer_fall_edge = edge_index;
          if (edge_index > 60) begin
            fail("ld_ready still high 60 cycles after a START");
            finish_bench();
          end
        end
      end
    join
    void'(check_reply(burst_words[0], burst_replies[0], 1'b0));
    if (offer_taken_edge < 0) begin
      offer_waiting = 1'b1;
      fork
        hold_offer();
      join_none
    end
  endtask

  task automatic hold_offer();
    do
      @(posedge clk);
    while (!ld_ready);
    @(negedge clk);
    drive_idle_load();
    offer_waiting = 1'b0;
  endtask

  task automatic wait_offer();
    for (int i = 0; offer_waiting; i++) begin
      @(posedge clk);
      if (i > 2000) begin
        fail("beat offered at a START still not taken 2000 cycles later");
        finish_bench();
      end
    end
  endtask

  // ld_ready edges left after the beat was taken, counting its own; 0 if it waited for the run
  function automatic int edges_before_fall();
    return offer_taken_edge > 0 && offer_taken_edge < offer_fall_edge ? offer_fall_edge - offer_taken_edge : 0;
  endfunction

  // resets
  task automatic reset_both();
    logic [15:0] data;
    logic [4:0] status;
    int waited;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!ld_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 60) begin
        fail("ld_ready still low 60 cycles after reset");
        finish_bench();
      end
    end
    wait_ring_cycles(4);
    model_head_size = 8'd64;
    model_key_count = 8'd64;
    model_error = 1'b0;
    model_error_known = 1'b1;
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    if (status != 5'd0)
      fail($sformatf("STATUS %b after reset", status));
    passed("reset values");
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    run_lock = 1'b0;
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    expect_queue.delete();
  endtask

  task automatic wait_core_ready(input string where);
    int waited;

    waited = 0;
    while (!ld_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail({"ld_ready never rose ", where});
        finish_bench();
      end
    end
  endtask

  // tests
  task automatic test_workload();
    int figure;

    watchdog_cycles = 80000;
    read_case("workload");
    write_sizes(case_rows, case_keys);
    ready_mode = READY_HIGH;
    build_beats(0, 0, 0, 1'b0);
    first_load_cycle = -1;
    drive_beats(0, 1'b0);
    start_head(1'b1);
    finish_head(400);
    figure = last_out_cycle - first_load_cycle;
    $display("FIGURE cycles %0d", figure);
    if (figure > CYCLE_GOAL)
      fail($sformatf("workload took %0d cycles, over %0d", figure, CYCLE_GOAL));
    passed("workload outputs and cycle count");
  endtask

  task automatic test_full();
    watchdog_cycles = 260000;
    run_case("full", 0);
  endtask

  // The next head is offered as soon as the run has started, and must wait for the last SRAM read.
  task automatic test_back_to_back();
    watchdog_cycles = 40000;
    read_case("single");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    start_head(1'b1);
    fork
      finish_head(20);
      begin
        read_case("odd");
        load_head(0, 1'b0);
      end
    join
    passed("single outputs, odd loaded during the run");

    write_sizes(case_rows, case_keys);
    start_head(1'b1);
    fork
      finish_head(50);
      begin
        wait_cycles(20);
        read_case("single");
        load_head(0, 1'b0);
      end
    join
    passed("odd outputs, single loaded during the run");

    write_sizes(case_rows, case_keys);
    rerun_case(20);
    passed("single outputs");

    read_case("odd");
    load_head(0, 1'b0);
    write_sizes(case_rows, case_keys);
    rerun_case(50);
    passed("odd outputs after done");

    load_around_start();
  endtask

  // A beat that rewrites V row 0 of single is offered from each core edge around a START. Taken before ld_ready
  // falls, it must reach the run. Otherwise the run must read the old row, and the beat is taken after its reads.
  task automatic load_around_start();
    logic [255:0] rewrite_beat;
    logic [127:0] rewrite_out [0:7];
    logic [127:0] single_out [0:7];
    logic seen;
    int edges_left;
    int counts [3];

    read_rewrite(rewrite_beat, rewrite_out);
    for (int i = 0; i < 8; i++)
      single_out[i] = out_words[i];
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    counts = '{0, 0, 0};
    for (int offset = 0; offset < 10; offset++) begin
      if (offset > 0)
        offer_one_beat(2'd2, 0, v_words[0]);
      offer_around_start(2'd2, 0, rewrite_beat, offset);
      edges_left = edges_before_fall();
      seen = edges_left > 0;
      if (broken("load_start"))
        seen = !seen;
      if (seen)
        expect_single(rewrite_out, rewrite_out);
      else
        expect_single(single_out, single_out);
      finish_head(20);
      wait_offer();
      counts[edges_left == 0 ? 2 : edges_left == 1 ? 0 : 1]++;
    end
    $display("beat offered as a run starts: %0d taken at the last edge before ld_ready fell, %0d earlier, %0d waited",
             counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[2] == 0)
      fail("the offsets missed the last edge before ld_ready falls or a beat that waits for the run");
    passed("load beat offered as a run starts");
  endtask

  task automatic test_short();
    watchdog_cycles = 16000;
    ready_mode = READY_HIGH;
    run_case("short", 0);
    rerun_case(20);
    run_case("sums", 0);
    rerun_case(20);
    passed("short and sums repeated");
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 80000;
    ld_noise = 1'b1;
    ready_mode = READY_STRETCHES;
    run_case("mid", 40);
    run_case("short", 60);
    rerun_case(30);
    ready_mode = READY_HIGH;
    passed("back-pressure");
  endtask

  task automatic test_random();
    int seed;
    int heads;

    watchdog_cycles = 60000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    ld_noise = 1'b1;
    ring_noise = 1'b1;
    read_case("odd");
    write_sizes(case_rows, case_keys);
    for (heads = 0; heads < 4; heads++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 20 + random_below(70);
      build_beats(heads == 0 ? 40 : random_below(16), 1 + random_below(3), 8, 1'b1);
      drive_beats(random_below(70), 1'b1);
      start_head(1'b1);
      finish_head(40);
      $display("random head %0d: out_ready %0d%%", heads, ready_percent);
    end
    ready_mode = READY_HIGH;
    passed($sformatf("random handshakes, seed %0d", seed));
  endtask

  task automatic ready_windows(input int offset, input int low_cycles, input int high_cycles, input int count);
    wait_cycles(offset);
    repeat (count) begin
      @(negedge clk);
      ready_mode = READY_LOW;
      wait_cycles(low_cycles);
      @(negedge clk);
      ready_mode = READY_HIGH;
      wait_cycles(high_cycles);
    end
  endtask

  // Each head moves the out_ready low windows two cycles later and makes them one cycle longer, so that the
  // stalls they cause are released in every phase of the eight-cycle period.
  task automatic test_stalls();
    string names [4];
    int base [4];
    int low [4];
    int high [4];

    watchdog_cycles = 80000;
    names = '{"short", "sums", "odd", "mid"};
    base = '{40, 30, 160, 190};
    low = '{24, 30, 90, 170};
    high = '{9, 5, 40, 60};
    for (int n = 0; n < 4; n++) begin
      ready_mode = READY_HIGH;
      read_case(names[n]);
      write_sizes(case_rows, case_keys);
      load_head(0, 1'b0);
      for (int offset = 0; offset < (n == 3 ? 3 : 8); offset++) begin
        start_head(1'b0);
        fork
          ready_windows(base[n] + 2 * offset, low[n] + offset, high[n], 3);
          finish_head(25);
        join
      end
      passed({names[n], " under stalls"});
    end
  endtask

  task automatic test_special();
    watchdog_cycles = 20000;
    run_case("special", 0);
    run_case("knan", 0);
    run_case("ties", 0);
  endtask

  task automatic test_core_reset();
    logic [4:0] status;
    logic [15:0] data;
    int rise_cycle;
    int delay;

    watchdog_cycles = 40000;
    read_case("mid");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    start_head(1'b1);
    wait (head_beats_taken >= 20);

    // core reset in mid-run
    @(negedge clk);
    rst_n = 1'b0;
    run_lock = 1'b0;
    wait_cycles(30);
    read_status(status);
    expect_status("core in reset", status, 1'b0, 1'b0, 1'b0, 1'b1);
    write_register(ADDRESS_START, 16'h1234, 1'b1);
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    expect_status("after START in reset", status, 1'b0, 1'b0, 1'b0, 1'b1);
    passed("STATUS and START during a core reset");

    // The sizes of the next head are written during the reset, and the run after it must use them.
    read_case("odd");
    write_register(ADDRESS_HEAD_SIZE, 16'(case_rows), broken("size_in_reset"));
    write_register(ADDRESS_KEY_COUNT, 16'(case_keys), broken("size_in_reset"));
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    passed("size writes during a core reset");

    // first beat at the edge where ld_ready rises
    build_beats(0, 0, 0, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    expect_queue.delete();
    @(posedge clk);
    rise_cycle = cycle;
    first_load_cycle = -1;
    drive_beats(0, 1'b0);
    delay = first_load_cycle - rise_cycle;
    $display("core reset: first beat taken %0d cycles after rst_n rose", delay);
    if (delay > 36)
      fail($sformatf("first beat after the core reset taken only after %0d cycles", delay));
    read_status(status);
    expect_status("after the core reset", status, 1'b0, 1'b0, 1'b0, 1'b0);
    rerun_case(50);
    passed("reload and run after a core reset, with the sizes written during it");

    // short reset right after an accepted START
    start_head(1'b0);
    pulse_core_reset(4);
    wait_cycles(60);
    read_status(status);
    read_status(status);
    expect_status("after a short core reset", status, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(300);
    read_status(status);
    expect_status("no run after a short core reset", status, 1'b0, 1'b0, 1'b0, 1'b0);
    rerun_case(50);
    passed("short core reset after START");

    // reset as the START is executed
    burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'h0001);
    burst_valid[0] = 1'b1;
    fork
      ring_burst(1);
      begin
        @(negedge ring_clk);
        repeat (RING_LATENCY) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    void'(check_reply(burst_words[0], burst_replies[0], 1'b0));
    expect_queue.delete();
    wait_cycles(400);
    read_status(status);
    expect_status("no run after a reset that met the START", status, 1'b0, 1'b0, 1'b0, 1'b0);
    rerun_case(50);
    passed("core reset meeting a START");

    // load error cleared by a core reset
    offer_reject_beat();
    wait_ring_cycles(4);
    read_status(status);
    expect_status("after a kind 3 beat", status, 1'b0, 1'b1, 1'b1, 1'b0);
    pulse_core_reset(3);
    wait_cycles(80);
    read_status(status);
    expect_status("after a core reset", status, 1'b0, 1'b0, 1'b0, 1'b0);
    passed("load error and done cleared by a core reset");

    load_as_core_reset_begins();
  endtask

  // A beat that rewrites V row 0 of single, and one that puts a NaN into the second word of its Q row 0, are offered
  // at each of the first four edges that sample rst_n low. The reset acts at the third of them, so the beat must be
  // taken at the first and second, may be taken at the third and must not be taken at the fourth. A beat that is
  // taken is written whole: the V beat changes the row's results, and the Q beat turns every result into NaN, which
  // it cannot do if its second word is lost. The rest of the head must be unchanged.
  task automatic load_as_core_reset_begins();
    logic [255:0] rewrite_beat;
    logic [255:0] nan_beat;
    logic [255:0] offered_beat;
    logic [127:0] rewrite_out [0:7];
    logic [127:0] single_out [0:7];
    logic [127:0] nan_out [0:7];
    logic [127:0] written_out [0:7];
    logic [127:0] expected_out [0:7];
    logic [1:0] kind;
    int edge_index;
    logic taken;
    logic kept;
    string outcome;

    read_rewrite(rewrite_beat, rewrite_out);
    for (int i = 0; i < 8; i++) begin
      single_out[i] = out_words[i];
      nan_out[i] = {8{16'h7fc0}};
    end
    nan_beat = q_words[0];
    nan_beat[135:128] = 8'h7f;
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    for (int offer = 0; offer < 8; offer++) begin
      edge_index = offer % 4 + 1;
      kind = offer < 4 ? 2'd2 : 2'd0;
      offered_beat = kind == 2'd2 ? rewrite_beat : nan_beat;
      for (int i = 0; i < 8; i++)
        written_out[i] = kind == 2'd2 ? rewrite_out[i] : nan_out[i];
      if (offer > 0) begin
        offer_one_beat(2'd2, 0, v_words[0]);
        offer_one_beat(2'd0, 0, q_words[0]);
      end
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          run_lock = 1'b0;
          wait_cycles(6);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          @(negedge clk);
          repeat (edge_index - 1)
            @(negedge clk);
          ld_valid = 1'b1;
          ld_kind = kind;
          ld_row = 7'd0;
          ld_half = 1'b0;
          ld_data = offered_beat;
          @(posedge clk);
          taken = ld_ready;
          @(negedge clk);
          drive_idle_load();
        end
      join
      if (!taken && edge_index <= 2)
        fail($sformatf("beat not taken at edge %0d of a core reset, before the reset acts", edge_index));
      if (taken && edge_index >= 4)
        fail($sformatf("beat taken at edge %0d of a core reset, after the reset has acted", edge_index));
      wait_core_ready("after a core reset");
      wait_ring_cycles(4);
      for (int i = 0; i < 8; i++)
        expected_out[i] = taken != broken("reset_beat") ? written_out[i] : single_out[i];
      expect_single(expected_out, expected_out);
      write_register(ADDRESS_START, 16'(next_random()), 1'b0);
      finish_head(20);
      kept = 1'b1;
      for (int i = 0; i < 8; i++)
        kept &= delivered[i] == written_out[i];
      outcome = !taken ? "not taken" : kept ? "taken and kept" : "taken and lost";
      $display("%s beat offered at edge %0d of a core reset: %s", kind == 2'd2 ? "V" : "Q", edge_index, outcome);
    end
    passed("load beat taken as a core reset begins");
  endtask

  // Words reach the ring node at edges g0 to g3 while ring_rst_n is low and at h0, h1, h2 after it rises. Those
  // from g2 to h1 are lost, and the word at h2 is the first one executed.
  task automatic ring_reset_with_words(input bit start_in_reset);
    burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_HEAD_SIZE, 16'd5);
    burst_words[1] = ring_word(OP_WRITE, 0, ADDRESS_KEY_COUNT, 16'd5);
    burst_words[2] = ring_word(start_in_reset ? OP_WRITE : OP_READ, 0, ADDRESS_START, 16'd0);
    burst_words[3] = ring_word(OP_READ, 0, ADDRESS_HEAD_SIZE, 16'd0);
    burst_words[4] = ring_word(OP_READ, 0, ADDRESS_KEY_COUNT, 16'd0);
    for (int i = 0; i < 5; i++)
      burst_valid[i] = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    fork
      ring_burst(5);
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    for (int i = 0; i < 3; i++)
      if (burst_replies[i][32])
        fail($sformatf("word %h sent during the ring reset was answered", burst_words[i]));
    model_head_size = 8'd64;
    model_key_count = 8'd64;
    model_error = 1'b0;
    model_error_known = 1'b1;
    void'(check_reply(burst_words[3], burst_replies[3], 1'b0));
    void'(check_reply(burst_words[4], burst_replies[4], 1'b0));
    wait_ring_cycles(4);
  endtask

  task automatic test_ring_reset();
    logic [4:0] status;

    watchdog_cycles = 40000;
    read_case("mid");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    write_register(ADDRESS_KEY_COUNT, 16'd200, 1'b1);
    start_head(1'b1);
    wait (head_beats_taken >= 20);
    ring_reset_with_words(1'b1);
    passed("ring reset in mid-run, first word after it");
    finish_head(100);
    passed("run finished across a ring reset");

    wait_cycles(300);
    read_status(status);
    expect_status("no run after the ring reset", status, 1'b0, 1'b1, 1'b0, 1'b0);
    ring_reset_with_words(1'b1);
    wait_cycles(300);
    read_status(status);
    expect_status("no run after an idle ring reset", status, 1'b0, 1'b1, 1'b0, 1'b0);
    passed("ring reset never starts a run");

    write_sizes(case_rows, case_keys);
    rerun_case(100);
    passed("run after ring resets");

    ring_reset_after_start();
    both_resets_in_run();
  endtask

  // ring_rst_n falls at the edge that executes an accepted START, or one or two ring cycles later. The run must start
  // and deliver all of its output, STATUS must follow it to done, and no second run may follow.
  task automatic ring_reset_after_start();
    logic [4:0] status;

    read_case("short");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    for (int offset = 0; offset < 3; offset++) begin
      write_sizes(case_rows, case_keys);
      expect_head();
      burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'(next_random()));
      burst_valid[0] = 1'b1;
      fork
        ring_burst(1);
        begin
          @(negedge ring_clk);
          repeat (offset)
            @(negedge ring_clk);
          ring_rst_n = 1'b0;
          wait_ring_cycles(3);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      void'(check_reply(burst_words[0], burst_replies[0], 1'b0));
      wait_ring_cycles(3);
      model_head_size = 8'd64;
      model_key_count = 8'd64;
      model_error = 1'b0;
      model_error_known = 1'b1;
      if (broken("ring_reset_start"))
        expect_queue.delete();
      finish_head(20);
      wait_cycles(200);
      read_status(status);
      expect_status("after a run started before a ring reset", status, 1'b0, 1'b1, 1'b0, 1'b0);
    end
    passed("ring reset just after START");
  endtask

  // Both resets fall together in mid-run. The run ends, the ring registers return to their reset values, STATUS reads
  // the core in reset once the ring is out of reset, and no run starts after either. Then both fall and rise together
  // while idle.
  task automatic both_resets_in_run();
    logic [4:0] status;
    logic [15:0] data;

    read_case("mid");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    start_head(1'b1);
    wait (head_beats_taken >= 20);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    run_lock = 1'b0;
    wait_ring_cycles(3);
    expect_queue.delete();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    if (!broken("both_resets")) begin
      model_head_size = 8'd64;
      model_key_count = 8'd64;
    end
    model_error = 1'b0;
    model_error_known = 1'b1;
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    expect_status("both resets, core still in reset", status, 1'b0, 1'b0, 1'b0, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready("after both resets");
    wait_cycles(300);
    read_status(status);
    expect_status("no run after both resets", status, 1'b0, 1'b0, 1'b0, 1'b0);

    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_ready("after both resets at once");
    wait_cycles(300);
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    expect_status("no run after both resets at once", status, 1'b0, 1'b0, 1'b0, 1'b0);

    write_sizes(case_rows, case_keys);
    rerun_case(100);
    passed("both resets during a run");
  endtask

  task automatic test_status();
    logic [4:0] status;
    logic [15:0] data;

    watchdog_cycles = 40000;

    // refused requests while idle
    write_register(ADDRESS_HEAD_SIZE, 16'd0, 1'b1);
    write_register(ADDRESS_HEAD_SIZE, 16'd129, 1'b1);
    write_register(ADDRESS_HEAD_SIZE, 16'h0140, 1'b1);
    write_register(ADDRESS_KEY_COUNT, 16'd0, 1'b1);
    write_register(ADDRESS_KEY_COUNT, 16'd255, 1'b1);
    write_register(ADDRESS_KEY_COUNT, 16'h8010, 1'b1);
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    write_register(ADDRESS_HEAD_SIZE, 16'd128, 1'b0);
    write_register(ADDRESS_KEY_COUNT, 16'd1, 1'b0);
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    read_status(status);
    read_register(8'h04, data);
    read_register(8'hff, data);
    write_register(8'h04, 16'd7, 1'b1);
    write_register(8'h80, 16'd7, 1'b1);
    read_status(status);
    read_register(ADDRESS_START, data);
    read_status(status);
    write_register(ADDRESS_STATUS, 16'd0, 1'b1);
    read_status(status);
    read_status(status);
    expect_status("idle", status, 1'b0, 1'b0, 1'b0, 1'b0);
    passed("refused requests and the error bit");

    // load error
    offer_reject_beat();
    wait_ring_cycles(4);
    read_status(status);
    expect_status("after a kind 3 beat", status, 1'b0, 1'b0, 1'b1, 1'b0);
    read_case("short");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    start_head(1'b1);
    wait_ring_cycles(4);
    read_status(status);
    if (status[STATUS_LOAD_ERROR])
      fail("load error still set after the run started");
    finish_head(20);
    passed("load error");

    // requests right after START
    expect_head();
    burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'hbeef);
    burst_words[1] = ring_word(OP_READ, 0, ADDRESS_STATUS, 16'd0);
    burst_words[2] = ring_word(OP_WRITE, 0, ADDRESS_HEAD_SIZE, 16'd8);
    burst_words[3] = ring_word(OP_WRITE, 0, ADDRESS_KEY_COUNT, 16'd8);
    burst_words[4] = ring_word(OP_READ, 0, ADDRESS_STATUS, 16'd0);
    burst_words[5] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'd0);
    burst_words[6] = ring_word(OP_READ, 0, ADDRESS_STATUS, 16'd0);
    burst_words[7] = ring_word(OP_READ, 0, ADDRESS_STATUS, 16'd0);
    burst_words[8] = ring_word(OP_READ, 0, ADDRESS_HEAD_SIZE, 16'd0);
    burst_words[9] = ring_word(OP_READ, 0, ADDRESS_KEY_COUNT, 16'd0);
    for (int i = 0; i < 10; i++)
      burst_valid[i] = 1'b1;
    ring_burst(10);
    for (int i = 0; i < 10; i++) begin
      data = check_reply(burst_words[i], burst_replies[i], i == 2 || i == 3 || i == 5);
      if (burst_words[i][23:16] == ADDRESS_STATUS && (!data[STATUS_BUSY] || data[STATUS_DONE]))
        fail($sformatf("STATUS %b in word %0d after START", data[4:0], i));
    end
    head_beats_taken = 0;
    finish_head(20);
    passed("STATUS and size writes right after START");

    // size write in the word before START
    // The run must take the new size. A run with the old key count gives other results, and one with the old head
    // size gives more beats.
    for (int i = 0; i < 2; i++) begin
      if (i == 0)
        write_register(ADDRESS_KEY_COUNT, 16'd2, 1'b0);
      else
        write_register(ADDRESS_HEAD_SIZE, 16'd8, 1'b0);
      expect_head();
      if (i == 0)
        burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_KEY_COUNT,
                                   broken("size_before_start") ? 16'd2 : 16'(case_keys));
      else
        burst_words[0] = ring_word(OP_WRITE, 0, ADDRESS_HEAD_SIZE,
                                   broken("size_before_start") ? 16'd8 : 16'(case_rows));
      burst_words[1] = ring_word(OP_WRITE, 0, ADDRESS_START, 16'd0);
      burst_valid[0] = 1'b1;
      burst_valid[1] = 1'b1;
      ring_burst(2);
      void'(check_reply(burst_words[0], burst_replies[0], 1'b0));
      void'(check_reply(burst_words[1], burst_replies[1], 1'b0));
      finish_head(20);
    end
    passed("size write in the ring word before START");

    // a load offered during a run
    read_case("mid");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    start_head(1'b1);
    read_case("odd");
    build_beats(0, 0, 0, 1'b0);
    for (int i = 0; i < beat_count; i++)
      if (beat_kind[i] == 2'd1 && beat_row[i] == 7'd0 && beat_half[i] == 1'b0)
        swap_beats(0, i);
    fork
      finish_head(100);
      drive_beats(0, 1'b0);
    join
    $display("load offered during the run: ld_ready rose with %0d of %0d beats delivered", lock_release_beats,
             8 * head_rows);
    write_sizes(case_rows, case_keys);
    rerun_case(50);
    passed("load offered during a run");

    load_error_around_start();
    status_race(40);
  endtask

  // A kind 3 beat is offered from each core edge around a START. Taken at either of the last two edges before
  // ld_ready falls, or after the run's reads, it leaves the load error bit set until done and after. Taken earlier,
  // it is cleared by the start. A plain run after each head clears a bit left set, so that every head starts clear.
  task automatic load_error_around_start();
    int edges_left;
    int counts [4];

    read_case("single");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);
    counts = '{0, 0, 0, 0};
    for (int offset = 0; offset < 10; offset++) begin
      expect_head();
      offer_around_start(2'd3, 5, random_word(), offset);
      edges_left = edges_before_fall();
      done_load_error = edges_left <= 2;
      if (broken("load_error_start"))
        done_load_error = !done_load_error;
      finish_head(20);
      wait_offer();
      counts[edges_left == 0 ? 3 : edges_left > 2 ? 2 : edges_left - 1]++;
      if (done_load_error) begin
        done_load_error = 1'b0;
        rerun_case(20);
      end
    end
    $display("kind 3 beat as a run starts: %0d taken at the last edge, %0d at the one before, %0d earlier, %0d waited",
             counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[3] == 0)
      fail("the offsets missed one of the last two edges before ld_ready falls, an earlier one or a beat that waits");
    passed("load error of a kind 3 beat as a run starts");
  endtask

  // One-row heads are started back to back, each up to two ring cycles after STATUS reads not busy (in half of them,
  // not busy and done), and all other ring words are STATUS reads, apart from refused size writes in some heads.
  // From the accepted START until the head's last beat is taken, STATUS must read busy and not done, so the done of
  // the head before never shows. After the last beat, busy and done may cross one ring cycle apart, so one read may
  // show neither, and the next must show done. Only synchronisers of unequal latency produce that read, and
  // +status_gap_required fails a run in which it never came.
  task automatic status_race(input int heads);
    logic [31:0] sent;
    logic [31:0] word;
    logic sent_refused;
    logic refused;
    logic [15:0] data;
    logic running;
    logic idle;
    logic done;
    logic wait_done;
    int head;
    int hold_off;
    int write_at;
    int since_start;
    int since_last;
    int reads;
    int writes;
    logic ending;
    int gap_limit;
    int gap_run;
    int gaps;

    read_case("single");
    write_sizes(case_rows, case_keys);
    load_head(0, 1'b0);

    sent = 32'd0;
    sent_refused = 1'b0;
    running = 1'b0;
    idle = 1'b0;
    done = 1'b0;
    wait_done = 1'b0;
    head = 0;
    hold_off = 0;
    write_at = -1;
    since_start = 0;
    since_last = 0;
    reads = 0;
    writes = 0;
    ending = 1'b0;
    gap_limit = broken("status_gap") ? 0 : 1;
    gap_run = 0;
    gaps = 0;
    forever begin
      @(negedge ring_clk);

      // reply to the word of the last edge
      if (sent[31:30] != OP_NONE) begin
        data = check_reply(sent, {ring_out_valid, ring_out_data}, sent_refused);
        if (sent[23:16] == ADDRESS_START) begin
          running = 1'b1;
          ending = 1'b0;
          gap_run = 0;
          since_start = 0;
          write_at = random_below(3) == 0 ? 1 + random_below(24) : -1;
        end else if (sent[23:16] == ADDRESS_STATUS) begin
          reads++;
          if (running && expect_queue.size() > 0 && (!data[STATUS_BUSY] || data[STATUS_DONE]))
            fail($sformatf("STATUS %b %0d ring cycles after the START of head %0d, %0d beats outstanding",
                           data[4:0], since_start, head, expect_queue.size()));
          if (ending && !data[STATUS_BUSY] && !data[STATUS_DONE]) begin
            gaps++;
            gap_run++;
            if (gap_run > gap_limit)
              fail($sformatf("STATUS read busy 0 and done 0 in %0d reads in a row after the last beat of head %0d",
                             gap_run, head));
          end else if (ending) begin
            if (data[STATUS_BUSY] && gap_run > 0)
              fail($sformatf("STATUS read busy again after busy 0 and done 0, head %0d", head));
            gap_run = 0;
          end
          idle = !data[STATUS_BUSY];
          done = data[STATUS_DONE];
        end else if (sent_refused) begin
          writes++;
        end
      end
      if (running && expect_queue.size() == 0) begin
        running = 1'b0;
        ending = 1'b1;
        since_last = 0;
        idle = 1'b0;
      end
      if (head == heads && !running && idle && done)
        break;

      // next word
      word = ring_word(OP_READ, 0, ADDRESS_STATUS, 16'd0);
      refused = 1'b0;
      if (running) begin
        since_start++;
        if (since_start > 600) begin
          fail($sformatf("head %0d: %0d of 8 beats after 600 ring cycles", head, head_beats_taken));
          finish_bench();
        end
        if (since_start == write_at || since_start == write_at + 1) begin
          word = ring_word(OP_WRITE, 0, since_start == write_at ? ADDRESS_HEAD_SIZE : ADDRESS_KEY_COUNT,
                           16'(model_head_size % 8'd128 + 8'd1));
          refused = 1'b1;
        end
      end else begin
        since_last++;
        if (since_last > 40) begin
          fail($sformatf("STATUS not idle and done 40 ring cycles after the last beat of head %0d", head));
          finish_bench();
        end
        if (head < heads && idle && (done || !wait_done)) begin
          if (hold_off > 0) begin
            hold_off--;
          end else begin
            expect_head();
            word = ring_word(OP_WRITE, 0, ADDRESS_START, 16'(next_random()));
            head++;
            hold_off = random_below(3);
            wait_done = random_below(2) == 1;
            idle = 1'b0;
            done = 1'b0;
          end
        end
      end
      ring_in_valid = 1'b1;
      ring_in_data = word;
      sent = word;
      sent_refused = refused;
    end
    drive_idle_ring();
    $display("status race: %0d heads, %0d STATUS reads, %0d size writes refused, %0d reads of busy 0 and done 0",
             heads, reads, writes, gaps);
    if ($test$plusargs("status_gap_required") && gaps == 0)
      fail("no STATUS read fell between busy and done");
    passed("STATUS read every ring cycle over back-to-back heads");
  endtask

  task automatic test_status_race();
    int seed;

    watchdog_cycles = 120000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h7f4a_7c15 ^ 32'(seed * 104729);
    status_race(120);
  endtask

  task automatic forward_check(input logic [31:0] word);
    burst_words[0] = word;
    burst_valid[0] = 1'b1;
    ring_burst(1);
  endtask

  task automatic test_hops();
    logic [15:0] data;
    logic [31:0] word;
    logic [1:0] op;
    logic [7:0] address;
    logic [15:0] value;
    logic [4:0] status;
    int hop;
    int count;

    watchdog_cycles = 40000;
    ring_noise = 1'b1;

    // forwarding
    forward_check(32'h0000_0000);
    forward_check(32'h3fa5_5a01);
    forward_check(32'hc000_0040);
    forward_check(32'hffff_ffff);
    forward_check(ring_word(OP_READ, 1, ADDRESS_HEAD_SIZE, 16'd0));
    forward_check(ring_word(OP_WRITE, 5, ADDRESS_HEAD_SIZE, 16'd5));
    forward_check(ring_word(OP_WRITE, 63, ADDRESS_START, 16'd1));
    forward_check(ring_word(OP_WRITE, 2, 8'h77, 16'hffff));
    read_register(ADDRESS_HEAD_SIZE, data);
    read_status(status);
    passed("forwarding of no-ops, replies and words with hops");

    // random words back to back
    count = 400;
    for (int i = 0; i < count; i++) begin
      burst_valid[i] = random_below(100) >= 15;
      op = 2'(random_below(4));
      hop = random_below(2) == 0 ? 0 : 1 + random_below(63);
      address = random_below(10) < 7 ? 8'(random_below(4)) : 8'(4 + random_below(252));
      case (random_below(4))
        0: value = 16'(1 + random_below(128));
        1: value = 16'(129 + random_below(127));
        2: value = 16'(next_random());
        default: value = 16'(random_below(2) * 128);
      endcase
      if (op == OP_WRITE && hop == 0 && address == ADDRESS_START)
        op = OP_READ;
      burst_words[i] = ring_word(op, hop, address, value);
    end
    ring_burst(count);
    for (int i = 0; i < count; i++) begin
      word = burst_words[i];
      if (burst_valid[i] && word[29:24] == 6'd0 && (word[31:30] == OP_READ || word[31:30] == OP_WRITE))
        void'(check_reply(word, burst_replies[i], refused_by_rules(word)));
    end
    read_register(ADDRESS_HEAD_SIZE, data);
    read_register(ADDRESS_KEY_COUNT, data);
    read_status(status);
    passed("random ring words against the register model");

    ring_noise = 1'b0;
    run_case("short", 0);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("break=%s", break_name));
    $display("test %s, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, clk_period_ns, ring_period_ns);
    for (int i = 0; i < BURST_LIMIT; i++) begin
      burst_words[i] = '0;
      burst_valid[i] = 1'b0;
      burst_replies[i] = '0;
    end
    reset_both();
    case (test_name)
      "workload": test_workload();
      "full": test_full();
      "back_to_back": test_back_to_back();
      "short": test_short();
      "backpressure": test_backpressure();
      "random": test_random();
      "stalls": test_stalls();
      "special": test_special();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "status": test_status();
      "status_race": test_status_race();
      "hops": test_hops();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d beats never delivered", expect_queue.size()));
    finish_bench();
  end

endmodule
