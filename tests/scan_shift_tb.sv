// Scan shift through every chain of the chip netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [5:0] tdc_d [4];
  wire [15:0] rec_d;
  wire rec_frame;
  wire spi_miso;
  wire tdo;

  // Chains 2k and 2k+1 enter on bits 0 and 1 of TDC port k
  always_comb
    for (int port = 0; port < 4; port++)
      tdc_d[port] = {4'b0, scan_in[2 * port + 1], scan_in[2 * port]};

  // Both main clocks shift at 20 MHz, in phase
  ctc_chip dut (
    .clk_core(clk), .clk_bunch(clk), .rst_n(rst_n),
    .tdc0_d(tdc_d[0]), .tdc0_frame(1'b0),
    .tdc1_d(tdc_d[1]), .tdc1_frame(1'b0),
    .tdc2_d(tdc_d[2]), .tdc2_frame(1'b0),
    .tdc3_d(tdc_d[3]), .tdc3_frame(1'b0),
    .rec_d(rec_d), .rec_frame(rec_frame),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .tck(1'b0), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] applied;
  logic expected;
  int checked [CHAINS];
  int wrong [CHAINS];
  int failures = 0;
  logic [31:0] lfsr = 32'h1C7C_0001;

  function automatic logic next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no polarity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] < 1) begin
        $display("scan_shift: FAIL chain %0d has no flops", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      if (invert[chain])
        $display("scan_shift: chain %0d, %0d flops, inverted", chain, length[chain]);
      else
        $display("scan_shift: chain %0d, %0d flops", chain, length[chain]);
    end

    // Shift a pseudo-random pattern into every chain; the tester changes the
    // inputs and reads the outputs in the low half of the clock.
    $display("scan_shift: test_mode 1, scan_en 1, shifting %0d cycles at %0.0f ns", longest + MARGIN, SHIFT_PERIOD);
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          applied = pattern[cycle - length[chain]];
          expected = applied[chain] ^ invert[chain][0];
          if (rec_d[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan_shift: FAIL chain %0d cycle %0d: out %b, expected %b", chain, cycle, rec_d[chain], expected);
          end
        end
        scan_in[chain] = next_bit();
      end
      pattern.push_back(scan_in);
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d at %t", cycle, $time);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < MARGIN)
        failures++;
    end
    if (failures == 0)
      $display("scan_shift: PASS every chain returns its pattern after its length");
    else
      $display("scan_shift: FAIL %0d chains", failures);
    $finish;
  end

endmodule
