module sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  // start handshake and status
  input  logic                   start_req,
  input  logic [7:0]             head_size,
  input  logic [7:0]             key_count,
  output logic                   start_ack,
  output logic                   busy,
  output logic                   done,
  output logic                   run_start,

  // load unit
  input  logic                   load_idle,
  output logic                   load_block,

  // SRAM reads: q0 q1 k0 k1 v0 v1
  output logic [5:0]             rd_en,
  output logic [5:0][7:0]        rd_addr,

  // control word, S0
  output logic                   ctl_valid,
  output logic                   ctl_value,
  output logic [1:0]             ctl_word,
  output logic                   ctl_pass2,
  output logic                   ctl_first_key,
  output logic                   ctl_last_key,

  // stall
  output logic                   stall_next,

  // pair hand-over
  input  logic                   pair_acc_done,
  input  logic                   pair_taken,
  input  logic                   head_done,
  output logic                   pair_valid,
  output logic                   pair_last,
  output logic [LANES-1:0]       pair_row_valid
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_LOAD,
    FIRST,
    SECOND,
    DRAIN
  } phase_t;

  (* keep *) logic stall;

  phase_t     phase;
  logic       start_now;
  logic [6:0] last_key;
  logic       keys_one;
  logic       keys_short;
  logic       odd_rows;
  logic [6:0] pairs_left;
  logic [6:0] pair;
  logic [6:0] next_pair;
  logic [1:0] word;
  logic       value_half;
  logic [6:0] score_key;
  logic       overlap;
  logic [1:0] lead_in;
  logic       value_on;
  logic [6:0] value_key;
  logic       value_start_ahead;

  logic       advance;
  logic       final_pair;
  logic       score_key_last;
  logic       value_key_last;
  logic       period_end;
  logic       pass_end;
  logic       score_work;
  logic       value_work;
  logic       first_work;
  logic       overlap_work;
  logic [6:0] q_pair;
  logic [7:0] q_address;
  logic [7:0] k_address;
  logic [7:0] v_address;
  logic       q_row_odd;
  logic       decode_first_key;
  logic       decode_last_key;
  logic       pair_done_issue;
  logic       acc_outstanding;
  logic       acc_last;
  logic [LANES-1:0] acc_rows;
  logic [LANES-1:0] pair_rows;
  logic [5:0] read_enable;

  // stall
  // The stall can only start at the first value slot of a second pass, and once set it holds until the normalizer
  // has read the previous pair.
  always_ff @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

  assign stall_next = (pair_valid || acc_outstanding) && (value_start_ahead || stall);

  // start handshake
  assign start_now = phase == IDLE && start_req && !start_ack;

  always_ff @(posedge clk) begin
    if (rst)
      start_ack <= 1'b0;
    else if (start_now)
      start_ack <= 1'b1;
    else if (!start_req)
      start_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_now) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (head_done && phase == DRAIN) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      run_start <= 1'b0;
    else
      run_start <= start_now;
  end

  // sizes, held from the ring until the acknowledge
  always_ff @(posedge clk) begin
    if (start_now) begin
      last_key <= 7'(key_count - 8'd1);
      keys_one <= key_count == 8'd1;
      keys_short <= key_count <= 8'd2;
      odd_rows <= head_size[0];
    end
  end

  // schedule counters
  // The counters run one cycle ahead of S0, and the control word and reads are decoded from them into registers.
  assign advance = !stall;
  assign final_pair = pairs_left == 7'd0;
  assign score_key_last = score_key == last_key;
  assign value_key_last = value_key == last_key;
  assign period_end = value_half && word == 2'd3;
  assign pass_end = period_end && value_on && value_key_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      load_block <= 1'b0;
    end else if (advance) begin
      unique case (phase)
        IDLE: begin
          if (start_now) begin
            phase <= WAIT_LOAD;
            load_block <= 1'b1;
          end
        end
        WAIT_LOAD: begin
          if (load_idle)
            phase <= FIRST;
        end
        FIRST: begin
          if (word == 2'd3 && score_key_last)
            phase <= SECOND;
        end
        SECOND: begin
          if (pass_end) begin
            if (final_pair)
              phase <= DRAIN;
            else if (!keys_short)
              phase <= FIRST;
          end
        end
        DRAIN: begin
          load_block <= 1'b0;
          if (head_done)
            phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (phase == IDLE) begin
        word <= 2'd0;
        value_half <= 1'b0;
        score_key <= 7'd0;
        overlap <= 1'b0;
        lead_in <= 2'd0;
        value_on <= 1'b0;
        value_key <= 7'd0;
        pair <= 7'd0;
        next_pair <= 7'd1;
      end else if (phase == FIRST) begin
        word <= word + 2'd1;
        if (word == 2'd3)
          score_key <= score_key_last ? 7'd0 : score_key + 7'd1;
      end else if (phase == SECOND) begin
        word <= word + 2'd1;
        if (word == 2'd3)
          value_half <= !value_half;
        if (pass_end) begin
          pair <= next_pair;
          next_pair <= next_pair + 7'd1;
          score_key <= keys_short ? 7'd0 : 7'd2;
          overlap <= 1'b0;
          lead_in <= 2'd0;
          value_on <= 1'b0;
          value_key <= 7'd0;
        end else if (period_end) begin
          score_key <= score_key_last && !overlap ? 7'd0 : score_key + 7'd1;
          overlap <= overlap || score_key_last;
          if (lead_in != 2'd2)
            lead_in <= lead_in + 2'd1;
          value_on <= value_on || lead_in == 2'd1;
          if (value_on)
            value_key <= value_key + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      if (LANES == 1)
        pairs_left <= 7'(head_size - 8'd1);
      else
        pairs_left <= 7'((head_size - 8'd1) >> 1);
    end else if (advance && phase == SECOND && pass_end && !final_pair) begin
      pairs_left <= pairs_left - 7'd1;
    end
  end

  // first value slot ahead
  always_ff @(posedge clk) begin
    if (rst)
      value_start_ahead <= 1'b0;
    else if (advance)
      value_start_ahead <= phase == SECOND && !value_half && word == 2'd3 && value_on && value_key == 7'd0;
  end

  // decode
  assign first_work = phase == FIRST;
  assign overlap_work = overlap && !final_pair && (score_key == 7'd0 || !keys_one);
  assign score_work = first_work || (phase == SECOND && !value_half && (!overlap || overlap_work));
  assign value_work = phase == SECOND && value_half && value_on;
  assign q_pair = overlap ? next_pair : pair;
  assign decode_first_key = value_half ? value_key == 7'd0 : score_key == 7'd0;
  assign decode_last_key = value_half ? value_key_last : score_key_last;

  generate
    if (LANES == 1) begin : g_q_single
      assign q_address = {q_pair[6:1], word};
      assign q_row_odd = q_pair[0];
    end else begin : g_q_pair
      assign q_address = {q_pair[5:0], word};
      assign q_row_odd = 1'b0;
    end
  endgenerate

  assign k_address = {score_key, word[1]};
  assign v_address = {value_key, word[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= 1'b0;
      read_enable <= '0;
    end else if (advance) begin
      ctl_valid <= score_work || value_work;
      read_enable[0] <= score_work && (LANES != 1 || !q_row_odd);
      read_enable[1] <= score_work && (LANES != 1 || q_row_odd);
      read_enable[2] <= score_work && !word[0];
      read_enable[3] <= score_work && word[0];
      read_enable[4] <= value_work && !word[0];
      read_enable[5] <= value_work && word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ctl_value <= value_half;
      ctl_word <= word;
      ctl_pass2 <= phase == SECOND && !overlap;
      ctl_first_key <= decode_first_key;
      ctl_last_key <= decode_last_key;
      rd_addr[0] <= q_address;
      rd_addr[1] <= q_address;
      rd_addr[2] <= k_address;
      rd_addr[3] <= k_address;
      rd_addr[4] <= v_address;
      rd_addr[5] <= v_address;
    end
  end

  // reads wait while the stall holds
  assign rd_en = stall ? 6'd0 : read_enable;

  // pair hand-over
  assign pair_done_issue = advance && value_work && word == 2'd3 && value_key_last;

  generate
    if (LANES == 1) begin : g_rows_single
      assign pair_rows = 1'b1;
    end else begin : g_rows_pair
      assign pair_rows = {!(odd_rows && final_pair), 1'b1};
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (pair_done_issue) begin
      acc_last <= final_pair;
      acc_rows <= pair_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_outstanding <= 1'b0;
      pair_valid <= 1'b0;
    end else if (pair_acc_done) begin
      acc_outstanding <= 1'b0;
      pair_valid <= 1'b1;
    end else begin
      if (pair_done_issue)
        acc_outstanding <= 1'b1;
      if (pair_taken)
        pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_acc_done) begin
      pair_last <= acc_last;
      pair_row_valid <= acc_rows;
    end
  end

  // checks, judged once the core domain's reset has acted (attn_checks_pkg)
  import attn_checks_pkg::reset_acted;
  always_ff @(posedge clk) begin
    assert (!reset_acted || rst !== 1'bx)
      reset_acted <= reset_acted || rst === 1'b1;
    if (!rst) begin
      assert (!reset_acted || !pair_acc_done || acc_outstanding);
      assert (!reset_acted || !pair_taken || pair_valid);
      assert (!reset_acted || LANES == 1 || !score_work || !q_pair[6]);
    end
  end

endmodule
