module value_acc (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              stall,
  input  logic [3:0]        group,
  input  logic [3:0]        select_next,
  input  logic              resolve_next,
  input  logic [15:0][27:0] product,
  input  logic [15:0]       product_nan,
  input  logic [3:0]        read_group,
  output logic [3:0][31:0]  read_value,
  output logic [3:0]        read_nan
);

  // The sum of 128 keys stays below 2^28 in magnitude for every input code, so an accumulator holds 29 bits and the
  // read port extends the sign to 32. The bits are added in three segments (9:0, 19:10, 28:20), and each accumulator
  // keeps the carries into bits 10 and 20 for its next add, which keeps the adders in the one-cycle loop short.
  // Two resolve passes over the four groups add zero after the last key, so the carries are clear at read-out.
  localparam int WIDTH = 31;

  logic [15:0][WIDTH-1:0] group_value [4];
  logic [15:0]            group_nan [4];
  logic [3:0]             group_clk;
  logic [3:0]             select_clk;
  logic [3:0][3:0]        group_select;
  logic [3:0]             resolve;
  logic [15:0][WIDTH-1:0] selected;
  logic [15:0]            selected_nan;
  logic [15:0][WIDTH-1:0] accumulator_next;
  logic [15:0]            nan_next;

  // The adder controls are registered once for each quarter of the columns, each bank on its own clock gate, so that
  // synthesis keeps the four copies and each drives a quarter of the group muxes and adders. A first key selects no
  // group, so the adders start from zero, and a resolve pass adds zero.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0] select_bank;
    logic       resolve_bank;

    clock_gate u_select_gate (
      .clk(clk),
      .enable(!stall),
      .test_enable(scan_en),
      .gated_clk(select_clk[q])
    );

    always_ff @(posedge select_clk[q]) begin
      select_bank <= select_next;
      resolve_bank <= resolve_next;
    end

    assign group_select[q] = select_bank;

    assign resolve[q] = resolve_bank;
  end

  // group mux, rounding to 2^-12 and accumulation, as {carry into bit 20, carry into bit 10, bits 28:0}
  for (genvar c = 0; c < 16; c++) begin : g_column
    logic [3:0]  select;
    logic        clear;
    logic [28:0] addend;
    logic        round_up;
    logic [11:0] low_total;
    logic [11:0] middle_total;
    logic [9:0]  high_total;

    assign select = group_select[c / 4];
    assign clear = resolve[c / 4];
    assign selected[c] = ({WIDTH{select[0]}} & group_value[0][c]) | ({WIDTH{select[1]}} & group_value[1][c])
                         | ({WIDTH{select[2]}} & group_value[2][c]) | ({WIDTH{select[3]}} & group_value[3][c]);
    assign selected_nan[c] = (select[0] & group_nan[0][c]) | (select[1] & group_nan[1][c])
                             | (select[2] & group_nan[2][c]) | (select[3] & group_nan[3][c]);

    assign addend = clear ? 29'd0 : {{7{product[c][27]}}, product[c][27:6]};
    assign round_up = !clear & product[c][5] & (product[c][6] | (|product[c][4:0]));
    assign low_total = {1'b0, selected[c][9:0], 1'b1} + {1'b0, addend[9:0], round_up};
    assign middle_total = {1'b0, selected[c][19:10], 1'b1} + {1'b0, addend[19:10], selected[c][29]};
    assign high_total = {selected[c][28:20], 1'b1} + {addend[28:20], selected[c][30]};
    assign accumulator_next[c] = {middle_total[11], low_total[11], high_total[9:1], middle_total[10:1],
                                  low_total[10:1]};
    assign nan_next[c] = selected_nan[c] | (product_nan[c] & !clear);
  end

  // accumulator groups, one per word
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [15:0][WIDTH-1:0] accumulator;
    logic [15:0]            column_nan;

    clock_gate u_group_gate (
      .clk(clk),
      .enable(group[g] && !stall),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      accumulator <= accumulator_next;
      column_nan <= nan_next;
    end

    assign group_value[g] = accumulator;
    assign group_nan[g] = column_nan;
  end

  // read port
  // It has its own muxes, apart from the adders' group select, so that no path from the normalizer reaches an
  // accumulator. The carries are clear at read-out, so bits 28:0 are the value.
  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [WIDTH-1:0] entry;
    logic             entry_nan;

    assign entry = group_value[read_group[3:2]][{read_group[1:0], 2'(i)}];
    assign entry_nan = group_nan[read_group[3:2]][{read_group[1:0], 2'(i)}];

    always_ff @(posedge clk) begin
      read_value[i] <= 32'(signed'(entry[28:0]));
      read_nan[i] <= entry_nan;
    end
  end

endmodule
