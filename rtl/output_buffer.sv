module output_buffer #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [63:0]  write_data,
  input  logic         write_last,
  output logic         hold,
  output logic         hold_next,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         head_done
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_entry;
  logic [POINTER_BITS-1:0] read_entry;
  logic                    write_high;
  logic [COUNT_BITS-1:0]   complete;
  logic [DEPTH-1:0]        entry_last;
  logic [127:0]            entry_data [DEPTH];
  logic                    push;
  logic                    pop;
  logic [COUNT_BITS-1:0]   complete_next;
  logic                    write_high_next;
  logic                    out_clk;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] entry);
    return (entry == POINTER_BITS'(DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  // pop and hold are decided from registered state only, so out_ready reaches nothing but the out_valid and
  // head_done flops
  assign push = write_valid && !hold;
  assign pop = !out_valid && complete != '0;
  assign write_high_next = push ? !write_high : write_high;
  assign complete_next = complete + COUNT_BITS'(push && write_high) - COUNT_BITS'(pop);
  assign hold_next = complete_next == COUNT_BITS'(DEPTH) && !write_high_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
      read_entry <= '0;
      write_high <= 1'b0;
      complete <= '0;
      hold <= 1'b0;
    end else begin
      write_high <= write_high_next;
      complete <= complete_next;
      hold <= hold_next;
      if (push && write_high) begin
        write_entry <= following(write_entry);
      end
      if (pop) begin
        read_entry <= following(read_entry);
      end
    end
  end

  // entries, written by halves
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_half;
    logic [63:0] high_half;
    logic        last;

    clock_gate u_low_gate (
      .clk(clk),
      .enable(push && !write_high && write_entry == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(push && write_high && write_entry == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= write_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= write_data;
      last <= write_last;
    end

    assign entry_data[e] = {high_half, low_half};
    assign entry_last[e] = last;
  end

  // output registers next to the pins
  clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_data[read_entry];
  end

  // a taken beat is followed by one empty cycle, which costs nothing because beats are made at most one every
  // two cycles
  // The port registers are cleared from the edge at which the core reset acts (port_rst), so that no beat is
  // offered after it.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= out_valid ? !out_ready : complete != '0;
      if (pop) begin
        out_last <= entry_last[read_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_done <= 1'b0;
    else
      head_done <= out_valid && out_ready && out_last;
  end

endmodule
