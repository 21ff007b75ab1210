// Saturating event counter

module ctc_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 clear,
  output logic [15:0]          count
);

  // open the gate only for a step below the limit or a clear
  logic        enable;
  logic        gclk;
  logic [16:0] sum;

  assign enable = ((step != '0) && (count != 16'hFFFF)) || clear;
  assign sum = {1'b0, count} + 17'(step);

  ctc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // stop at 0xFFFF
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
