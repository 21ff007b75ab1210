// Four-state reset check of the chip netlist

`timescale 1ns/1ps

// Enables of one macro port, which must be known once the chip is out of reset
module macro_port_watch (
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_en,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren
);

  wire unknown = (^{men, wen, ren, bist_en, bist_men, bist_wen, bist_ren}) === 1'bx;

endmodule

module xprop_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real BUNCH_PERIOD = 24.950;
  localparam real TCK_PERIOD = 100.0;

  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] tdc_d [4];
  logic [3:0] tdc_frame = 4'b0;
  wire [15:0] rec_d;
  wire rec_frame;
  wire spi_miso;
  wire tdo;

  ctc_chip dut (
    .clk_core(clk_core), .clk_bunch(clk_bunch), .rst_n(rst_n),
    .tdc0_d(tdc_d[0]), .tdc0_frame(tdc_frame[0]),
    .tdc1_d(tdc_d[1]), .tdc1_frame(tdc_frame[1]),
    .tdc2_d(tdc_d[2]), .tdc2_frame(tdc_frame[2]),
    .tdc3_d(tdc_d[3]), .tdc3_frame(tdc_frame[3]),
    .rec_d(rec_d), .rec_frame(rec_frame),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  // Free-running clocks, started at different phases
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(BUNCH_PERIOD / 2) clk_bunch = ~clk_bunch;
  end
  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Enables of every macro port
  macro_port_watch ring0 (
    .men(dut.\u_core.u_ring0.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_ring0.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_ring0.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_REN));

  macro_port_watch ring1 (
    .men(dut.\u_core.u_ring1.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_ring1.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_ring1.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_REN));

  macro_port_watch ring2 (
    .men(dut.\u_core.u_ring2.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_ring2.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_ring2.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_REN));

  macro_port_watch ring3 (
    .men(dut.\u_core.u_ring3.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_ring3.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_ring3.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_REN));

  macro_port_watch pair0_a (
    .men(dut.\u_core.u_pair0.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_pair0.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_pair0.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_REN));

  macro_port_watch pair0_b (
    .men(dut.\u_core.u_pair0.u_ram.u_macro .B_MEN),
    .wen(dut.\u_core.u_pair0.u_ram.u_macro .B_WEN),
    .ren(dut.\u_core.u_pair0.u_ram.u_macro .B_REN),
    .bist_en(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_EN),
    .bist_men(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_MEN),
    .bist_wen(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_WEN),
    .bist_ren(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_REN));

  macro_port_watch pair1_a (
    .men(dut.\u_core.u_pair1.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_pair1.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_pair1.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_REN));

  macro_port_watch pair1_b (
    .men(dut.\u_core.u_pair1.u_ram.u_macro .B_MEN),
    .wen(dut.\u_core.u_pair1.u_ram.u_macro .B_WEN),
    .ren(dut.\u_core.u_pair1.u_ram.u_macro .B_REN),
    .bist_en(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_EN),
    .bist_men(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_MEN),
    .bist_wen(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_WEN),
    .bist_ren(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_REN));

  macro_port_watch derand_a (
    .men(dut.\u_core.u_derand.u_ram.u_macro .A_MEN),
    .wen(dut.\u_core.u_derand.u_ram.u_macro .A_WEN),
    .ren(dut.\u_core.u_derand.u_ram.u_macro .A_REN),
    .bist_en(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_EN),
    .bist_men(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_MEN),
    .bist_wen(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_WEN),
    .bist_ren(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_REN));

  macro_port_watch derand_b (
    .men(dut.\u_core.u_derand.u_ram.u_macro .B_MEN),
    .wen(dut.\u_core.u_derand.u_ram.u_macro .B_WEN),
    .ren(dut.\u_core.u_derand.u_ram.u_macro .B_REN),
    .bist_en(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_EN),
    .bist_men(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_MEN),
    .bist_wen(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_WEN),
    .bist_ren(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_REN));

  wire [9:0] macro_unknown = {derand_b.unknown, derand_a.unknown, pair1_b.unknown, pair1_a.unknown,
                              pair0_b.unknown, pair0_a.unknown, ring3.unknown, ring2.unknown, ring1.unknown, ring0.unknown};

  int unknown = 0;
  int samples = 0;
  bit watching = 1'b0;

  // Reduction XOR is used to find unknown bits, because Icarus 13 sometimes gives
  // $isunknown of a concatenation of nets as true when every bit is known.

  // Sample the outputs in mid-cycle of clk_bunch. The short wait lets zero-delay
  // glitches of the same time step settle.
  always @(negedge clk_bunch) begin
    #0.05;
    if (watching) begin
      samples++;
      if ((^{rec_d, rec_frame, spi_miso}) === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("xprop: FAIL at %t: rec_d=%b rec_frame=%b spi_miso=%b", $time, rec_d, rec_frame, spi_miso);
      end
      if (macro_unknown != 10'b0) begin
        unknown++;
        if (unknown <= 10)
          $display("xprop: FAIL at %t: macro port enables unknown, ports %b (derandomizer B down to ring bank 0)", $time, macro_unknown);
      end
      if (dut.u_pad_tdo.c2p_en !== 1'b0 && dut.u_pad_tdo.c2p_en !== 1'b1 || dut.u_pad_tdo.c2p_en === 1'b1 && tdo !== 1'b0 && tdo !== 1'b1) begin
        unknown++;
        if (unknown <= 10)
          $display("xprop: FAIL at %t: tdo enable=%b tdo=%b", $time, dut.u_pad_tdo.c2p_en, tdo);
      end
    end
  end

  // Step the TAP on the falling edge of tck
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  logic [31:0] idcode;
  bit tdo_released;

  initial begin
    for (int port = 0; port < 4; port++)
      tdc_d[port] = 6'b0;
    $timeformat(-9, 1, " ns", 0);
    $display("xprop: netlist starts from all-X, clocks running, rst_n low");

    // Hold the chip reset for 300 ns, longer than the 200 ns minimum
    #300;
    rst_n = 1'b1;
    $display("xprop: rst_n released at %t", $time);

    // Let every domain leave reset: two edges of each clock, then some margin
    repeat (8) @(posedge clk_bunch);
    watching = 1'b1;
    $display("xprop: watching rec_d, rec_frame, spi_miso, tdo and the enables of 10 macro ports from %t", $time);

    // Outside the shift states tdo must be released
    repeat (6) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    @(posedge tck);
    tdo_released = dut.u_pad_tdo.c2p_en === 1'b0;
    $display("xprop: tdo enable in Run-Test/Idle is %b", dut.u_pad_tdo.c2p_en);
    if (!tdo_released)
      unknown++;

    // Shift the IDCODE register out, which drives tdo
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0);
      @(posedge tck);
      idcode[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    $display("xprop: IDCODE read as %h", idcode);
    if ((^idcode) === 1'bx)
      unknown++;

    repeat (40) @(posedge clk_bunch);
    $display("xprop: %0d samples of the outputs, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("xprop: PASS");
    else
      $display("xprop: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("xprop: FAIL, watchdog expired");
    $finish;
  end

endmodule
