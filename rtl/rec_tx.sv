// Record output

module rec_tx (
  input  logic        clk_bunch,
  input  logic        rst_bunch_n,
  input  logic        clear_bunch,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] data,
  output logic        pop,
  output logic [15:0] rec_d,
  output logic        rec_frame
);

  // always-open gate for the free-running registers on clk_bunch
  logic free_clk_bunch;

  ctc_clock_gate u_free_bunch_gate (
    .clk         (clk_bunch),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_bunch)
  );

  // The record stays at the derandomizer output until its low half is sent,
  // so rec_frame marks the high half and the pop goes with the low half.
  logic low_sent;
  logic enable;
  logic gclk;

  assign pop = rec_frame && !clear_bunch;
  assign enable = valid || rec_frame || low_sent;

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      low_sent <= 1'b0;
    end else begin
      low_sent <= pop;
    end
  end

  // drive the pads from flops
  ctc_clock_gate u_gate (
    .clk         (clk_bunch),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      rec_d <= '0;
      rec_frame <= 1'b0;
    end else if (clear_bunch) begin
      rec_d <= '0;
      rec_frame <= 1'b0;
    end else if (rec_frame) begin
      rec_d <= data[15:0];
      rec_frame <= 1'b0;
    end else if (valid) begin
      rec_d <= data[31:16];
      rec_frame <= 1'b1;
    end else begin
      rec_d <= '0;
    end
  end

endmodule
