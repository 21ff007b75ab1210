// Pending entry state of one strip

module pair_strip_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        age,
  input  logic        order_write,
  input  logic [7:0]  next_fresh,
  input  logic [7:0]  next_old,
  input  logic [11:0] next_order,
  output logic [7:0]  fresh,
  output logic [7:0]  old,
  output logic [11:0] order
);

  // update the entry flags on a write or an age step
  logic flag_clk;

  ctc_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (write | age),
    .test_enable (scan_en),
    .gclk        (flag_clk)
  );

  // An age step turns fresh entries old and frees old ones, so next_fresh must be 0 with age.
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      old <= '0;
    end else begin
      fresh <= next_fresh;
      old <= age ? fresh : next_old;
    end
  end

  // update the store order on a store
  logic order_clk;

  ctc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_write),
    .test_enable (scan_en),
    .gclk        (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= next_order;
    end
  end

endmodule
