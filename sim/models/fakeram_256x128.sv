module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // as in the kit's model, an unknown write enable or address spoils the whole array, and an edge without a clear
  // enable leaves the read data unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx) begin
      for (int address = 0; address < 256; address++) begin
        memory[address] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
