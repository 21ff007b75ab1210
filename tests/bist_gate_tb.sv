// Memory BIST of the chip netlist through the TAP

`timescale 1ns/1ps

// Count the BIST writes and reads of one macro port
module bist_port_watch (
  input wire clk,
  input wire bist_en,
  input wire men,
  input wire wen,
  input wire ren
);

  int writes = 0;
  int reads = 0;

  always @(posedge clk)
    if (bist_en === 1'b1 && men === 1'b1) begin
      if (wen === 1'b1)
        writes++;
      if (ren === 1'b1)
        reads++;
    end

endmodule

module bist_gate_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real BUNCH_PERIOD = 24.950;
  localparam real TCK_PERIOD = 100.0;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1C7C_0001;
  localparam real TIMEOUT_NS = 1.0e6;

  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire [15:0] rec_d;
  wire rec_frame;
  wire spi_miso;
  wire tdo;

  ctc_chip dut (
    .clk_core(clk_core), .clk_bunch(clk_bunch), .rst_n(rst_n),
    .tdc0_d(6'b0), .tdc0_frame(1'b0),
    .tdc1_d(6'b0), .tdc1_frame(1'b0),
    .tdc2_d(6'b0), .tdc2_frame(1'b0),
    .tdc3_d(6'b0), .tdc3_frame(1'b0),
    .rec_d(rec_d), .rec_frame(rec_frame),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(1'b0), .scan_en(1'b0)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(BUNCH_PERIOD / 2) clk_bunch = ~clk_bunch;
  end
  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // BIST accesses of each macro port, ring banks 0 to 3, pairing memories, derandomizer
  bist_port_watch ring0_a (
    .clk(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_ring0.u_ram.u_macro .A_BIST_REN));

  bist_port_watch ring1_a (
    .clk(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_ring1.u_ram.u_macro .A_BIST_REN));

  bist_port_watch ring2_a (
    .clk(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_ring2.u_ram.u_macro .A_BIST_REN));

  bist_port_watch ring3_a (
    .clk(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_ring3.u_ram.u_macro .A_BIST_REN));

  bist_port_watch pair0_a (
    .clk(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_pair0.u_ram.u_macro .A_BIST_REN));

  bist_port_watch pair0_b (
    .clk(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_CLK), .bist_en(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_EN), .men(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_MEN),
    .wen(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_WEN), .ren(dut.\u_core.u_pair0.u_ram.u_macro .B_BIST_REN));

  bist_port_watch pair1_a (
    .clk(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_pair1.u_ram.u_macro .A_BIST_REN));

  bist_port_watch pair1_b (
    .clk(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_CLK), .bist_en(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_EN), .men(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_MEN),
    .wen(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_WEN), .ren(dut.\u_core.u_pair1.u_ram.u_macro .B_BIST_REN));

  bist_port_watch derand_a (
    .clk(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_CLK), .bist_en(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_EN), .men(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_MEN),
    .wen(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_WEN), .ren(dut.\u_core.u_derand.u_ram.u_macro .A_BIST_REN));

  bist_port_watch derand_b (
    .clk(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_CLK), .bist_en(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_EN), .men(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_MEN),
    .wen(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_WEN), .ren(dut.\u_core.u_derand.u_ram.u_macro .B_BIST_REN));

  // Step the TAP: TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // From Run-Test/Idle through a shift of the IR or DR back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic out;
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Hold bit 5 of one macro port's read data at 0, or let it go; ports in the order of the fail flags
  task automatic stick(input int port, input bit on);
    case (port)
      0: if (on) force dut.\u_core.u_ring0.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_ring0.u_ram.u_macro .A_DOUT[5];
      1: if (on) force dut.\u_core.u_ring1.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_ring1.u_ram.u_macro .A_DOUT[5];
      2: if (on) force dut.\u_core.u_ring2.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_ring2.u_ram.u_macro .A_DOUT[5];
      3: if (on) force dut.\u_core.u_ring3.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_ring3.u_ram.u_macro .A_DOUT[5];
      4: if (on) force dut.\u_core.u_pair0.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_pair0.u_ram.u_macro .A_DOUT[5];
      5: if (on) force dut.\u_core.u_pair0.u_ram.u_macro .B_DOUT[5] = 1'b0; else release dut.\u_core.u_pair0.u_ram.u_macro .B_DOUT[5];
      6: if (on) force dut.\u_core.u_pair1.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_pair1.u_ram.u_macro .A_DOUT[5];
      7: if (on) force dut.\u_core.u_pair1.u_ram.u_macro .B_DOUT[5] = 1'b0; else release dut.\u_core.u_pair1.u_ram.u_macro .B_DOUT[5];
      8: if (on) force dut.\u_core.u_derand.u_ram.u_macro .A_DOUT[5] = 1'b0; else release dut.\u_core.u_derand.u_ram.u_macro .A_DOUT[5];
      9: if (on) force dut.\u_core.u_derand.u_ram.u_macro .B_DOUT[5] = 1'b0; else release dut.\u_core.u_derand.u_ram.u_macro .B_DOUT[5];
      default: ;
    endcase
  endtask

  int failures = 0;

  task automatic check(input bit ok, input string message);
    if (ok) begin
      $display("bist: pass %s", message);
    end else begin
      $display("bist: FAIL %s", message);
      failures++;
    end
  endtask

  task automatic check_port(input string name, input int writes, input int reads, input int words);
    // March C- writes every word 5 times and reads it 5 times
    check(writes >= 5 * words && reads >= 5 * words,
          $sformatf("%s: %0d BIST writes and %0d reads over %0d words", name, writes, reads, words));
  endtask

  // Run March C- on the selected macros through the TAP, from Run-Test/Idle, and leave it again
  task automatic run_test(input logic [6:0] select, input logic [9:0] expected_fail, input string name);
    logic [31:0] value;
    logic [11:0] status;
    logic out;
    bit busy_seen;
    real started;

    tap_shift(1'b1, 4, {28'b0, IR_MBIST_CTRL}, value);
    tap_shift(1'b0, 8, {24'b0, select, 1'b1}, value);
    $display("bist: %s, MBIST_CTRL start with macro select %b at %t", name, select, $time);
    started = $realtime;

    // Poll MBIST_STATUS until done
    tap_shift(1'b1, 4, {28'b0, IR_MBIST_STATUS}, value);
    status = '0;
    busy_seen = 1'b0;
    while (status[0] !== 1'b1 && $realtime - started < TIMEOUT_NS) begin
      repeat (100) tap_step(1'b0, 1'b0, out);
      tap_shift(1'b0, 12, 32'b0, value);
      status = value[11:0];
      busy_seen |= status[1:0] === 2'b10;
      $display("bist: MBIST_STATUS %b (done %b, busy %b) at %t", status, status[0], status[1], $time);
    end
    check(busy_seen, $sformatf("%s: busy 1 and done 0 while the test ran", name));
    check(status[1:0] === 2'b01, $sformatf("%s: done 1 and busy 0 after %0.1f us", name, ($realtime - started) / 1000.0));
    check(status[11:2] === expected_fail, $sformatf("%s: fail flags %b, expected %b", name, status[11:2], expected_fail));

    // Leave the test; the flags clear with the start bit
    tap_shift(1'b1, 4, {28'b0, IR_MBIST_CTRL}, value);
    tap_shift(1'b0, 8, 32'h00, value);
    check(value[7:0] == {select, 1'b1}, $sformatf("%s: MBIST_CTRL captured %h before the stop", name, value[7:0]));
    tap_shift(1'b1, 4, {28'b0, IR_MBIST_STATUS}, value);
    repeat (20) tap_step(1'b0, 1'b0, out);
    tap_shift(1'b0, 12, 32'b0, value);
    check(value[11:0] === 12'b0, $sformatf("%s: MBIST_STATUS %b after the stop", name, value[11:0]));
  endtask

  logic [31:0] value;
  logic out;
  logic [9:0] stuck;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("bist: chip reset with clocks running");
    #300;
    rst_n = 1'b1;
    repeat (8) @(posedge clk_bunch);

    // Reset the TAP and read IDCODE
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(1'b1, 4, {28'b0, IR_IDCODE}, value);
    check(value[3:0] == 4'b0001, $sformatf("instruction register captured %b", value[3:0]));
    tap_shift(1'b0, 32, 32'b0, value);
    check(value == IDCODE, $sformatf("IDCODE %h", value));

    // March C- on all seven macros, which must all pass
    run_test(7'h7F, 10'b0, "all macros");

    // Every macro port must have been tested
    check_port("ring bank 0", ring0_a.writes, ring0_a.reads, 512);
    check_port("ring bank 1", ring1_a.writes, ring1_a.reads, 512);
    check_port("ring bank 2", ring2_a.writes, ring2_a.reads, 512);
    check_port("ring bank 3", ring3_a.writes, ring3_a.reads, 512);
    check_port("pairing memory 0 port A", pair0_a.writes, pair0_a.reads, 256);
    check_port("pairing memory 0 port B", pair0_b.writes, pair0_b.reads, 256);
    check_port("pairing memory 1 port A", pair1_a.writes, pair1_a.reads, 256);
    check_port("pairing memory 1 port B", pair1_b.writes, pair1_b.reads, 256);
    check_port("derandomizer port A", derand_a.writes, derand_a.reads, 512);
    check_port("derandomizer port B", derand_b.writes, derand_b.reads, 512);

    // A stuck read-data bit on every other port must raise exactly the flags of those ports
    foreach (stuck[port])
      stuck[port] = port % 2 == 0;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 10; port++)
        stick(port, stuck[port]);
      run_test(7'h7F, stuck, $sformatf("read data bit 5 stuck at 0 on ports %b", stuck));
      for (int port = 0; port < 10; port++)
        stick(port, 1'b0);
      stuck = ~stuck;
    end

    if (failures == 0)
      $display("bist: PASS every macro port tested, no fail flag, and every injected fault flagged on its own port");
    else
      $display("bist: FAIL %0d checks", failures);
    $finish;
  end

endmodule
