// Pending table memory, 256 x 32, two ports on one clock

module ctc_sram_dp256x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          a_enable,
  input  logic          a_write,
  input  logic [7:0]    a_addr,
  input  logic [31:0]   a_wdata,
  output logic [31:0]   a_rdata,
  input  logic          b_enable,
  input  logic          b_write,
  input  logic [7:0]    b_addr,
  input  logic [31:0]   b_wdata,
  output logic [31:0]   b_rdata,
  input  logic          bist_en,
  input  logic          bist_start_a,
  output logic          bist_done_a,
  output logic          bist_fail_a,
  input  logic          bist_start_b,
  output logic          bist_done_b,
  output logic          bist_fail_b
);

  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic [31:0] a_bist_bm;

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_collar_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start_a),
    .done      (bist_done_a),
    .fail      (bist_fail_a),
    .bist_men  (a_bist_men),
    .bist_wen  (a_bist_wen),
    .bist_ren  (a_bist_ren),
    .bist_addr (a_bist_addr),
    .bist_din  (a_bist_din),
    .bist_bm   (a_bist_bm),
    .dout      (a_rdata)
  );

  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic [31:0] b_bist_bm;

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_collar_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start_b),
    .done      (bist_done_b),
    .fail      (bist_fail_b),
    .bist_men  (b_bist_men),
    .bist_wen  (b_bist_wen),
    .bist_ren  (b_bist_ren),
    .bist_addr (b_bist_addr),
    .bist_din  (b_bist_din),
    .bist_bm   (b_bist_bm),
    .dout      (b_rdata)
  );

  // BIST clocks on the functional clock nets, delay selects tied high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable & a_write),
    .A_REN       (a_enable & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_enable & b_write),
    .B_REN       (b_enable & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

endmodule
