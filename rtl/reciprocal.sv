module reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [16:0] total_weight,
  output logic        last_step,
  output logic        done,
  output logic [15:0] quotient,
  output logic [4:0]  position
);

  logic [16:0] divisor;
  logic [16:0] remainder;
  logic [4:0]  steps_left;
  logic [4:0]  start_position;
  logic [4:0]  divisor_position;
  logic [16:0] start_divisor;
  logic [17:0] doubled;
  logic [18:0] difference;
  logic        quotient_bit;
  logic        working_clk;

  // leading one of the sum
  always_comb begin
    start_position = '0;
    for (int i = 0; i < 17; i++) begin
      if (total_weight[i]) begin
        start_position = 5'(i);
      end
    end
  end

  assign start_divisor = total_weight << (5'd16 - start_position);

  // restoring division of 2^31 by the normalized sum
  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};
  assign quotient_bit = !difference[18];
  assign last_step = steps_left == 5'd1;

  clock_gate u_working_gate (
    .clk(clk),
    .enable(start || steps_left != '0),
    .test_enable(scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (start) begin
      divisor <= start_divisor;
      divisor_position <= start_position;
      remainder <= 17'h08000;
    end else begin
      remainder <= quotient_bit ? difference[16:0] : doubled[16:0];
    end
  end

  // a start may come in the cycle of the last step, so the quotient keeps shifting through it and the finished
  // position is copied out before the next one is loaded
  always_ff @(posedge working_clk) begin
    if (steps_left != '0) begin
      quotient <= {quotient[14:0], quotient_bit};
    end
    if (last_step) begin
      position <= divisor_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        steps_left <= 5'd16;
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 5'd1;
      end
      done <= last_step;
    end
  end

endmodule
