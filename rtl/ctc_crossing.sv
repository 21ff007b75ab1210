// Crossing counter

module ctc_crossing (
  input  logic        clk_bunch,
  input  logic        rst_bunch_n,
  input  logic        load,
  input  logic [11:0] load_value,
  output logic [11:0] xing,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [11:0] xing_core
);

  // Count every crossing and keep the Gray code in flops. A load moves several
  // Gray bits at once, so it is taken only while the run bit is 0.
  logic [11:0] next;
  logic [11:0] gray;

  assign next = load ? load_value : xing + 12'd1;

  always_ff @(posedge clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      xing <= '0;
      gray <= '0;
    end else begin
      xing <= next;
      gray <= next ^ (next >> 1);
    end
  end

  // bring the Gray code into the core and convert it back
  logic [11:0] gray_core;

  ctc_sync #(
    .WIDTH (12)
  ) u_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (gray),
    .q     (gray_core)
  );

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      xing_core[i] = ^(gray_core >> i);
    end
  end

endmodule
