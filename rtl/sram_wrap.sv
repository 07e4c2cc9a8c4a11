module sram_wrap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic         macro_enable;
  logic [7:0]   macro_addr;
  logic [127:0] macro_word;
  logic         read_last;
  logic         hold_clk;
  logic [127:0] hold_word;

  // macro port
  assign macro_enable = rd_en | wr_en;
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(wr_en),
    .addr_in(macro_addr),
    .wd_in(wr_data),
    .rd_out(macro_word)
  );

  // hold register
  // The macro's output is unknown after any edge without a read, so the word is kept here. The load follows the
  // macro's own read enable and never the stall, because a stall can start in the cycle after a read.
  always_ff @(posedge clk) begin
    read_last <= rd_en;
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_last),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= macro_word;
  end

  assign rd_data = read_last ? macro_word : hold_word;

  // checks
  logic         word_known;
  logic [127:0] word_read;

  always_ff @(posedge clk) begin
    if (rst)
      word_known <= 1'b0;
    else if (read_last)
      word_known <= 1'b1;
    if (read_last)
      word_read <= macro_word;
  end

  // checks, judged once the core domain's reset has acted (attn_checks_pkg)
  import attn_checks_pkg::reset_acted;
  always_ff @(posedge clk) begin
    assert (!reset_acted || rst !== 1'bx)
      reset_acted <= reset_acted || rst === 1'b1;
    assert (!reset_acted || !(rd_en && wr_en));
    assert (!reset_acted || rst || !word_known || read_last || rd_data == word_read);
  end

endmodule
