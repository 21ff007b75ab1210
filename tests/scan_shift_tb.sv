// Scan shift and capture through every chain of the chip netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_PATTERNS = 64;
  localparam int CAPTURE_INPUTS = 33;
  localparam int CAPTURE_OUTPUTS = 18;

  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic capturing = 1'b0;
  logic [CAPTURE_INPUTS-1:0] held = '0;
  wire [5:0] tdc_d [4];
  wire [3:0] tdc_frame;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire tms;
  wire tdi;
  wire [15:0] rec_d;
  wire rec_frame;
  wire spi_miso;
  wire tdo;
  wire [17:0] observed = {spi_miso, rec_frame, rec_d};

  // Chains 2k and 2k+1 enter on bits 0 and 1 of TDC port k; a capture holds
  // every input at the level of its pattern.
  for (genvar port = 0; port < 4; port++) begin : g_tdc
    assign tdc_d[port] = capturing ? held[6 * port +: 6] : {4'b0, scan_in[2 * port + 1], scan_in[2 * port]};
  end
  assign tdc_frame = capturing ? held[27:24] : 4'b0;
  assign spi_sck = capturing ? held[28] : 1'b0;
  assign spi_cs_n = capturing ? held[29] : 1'b1;
  assign spi_mosi = capturing ? held[30] : 1'b0;
  assign tdi = capturing ? held[31] : 1'b0;
  assign tms = capturing ? held[32] : 1'b1;

  ctc_chip dut (
    .clk_core(clk_core), .clk_bunch(clk_bunch), .rst_n(rst_n),
    .tdc0_d(tdc_d[0]), .tdc0_frame(tdc_frame[0]),
    .tdc1_d(tdc_d[1]), .tdc1_frame(tdc_frame[1]),
    .tdc2_d(tdc_d[2]), .tdc2_frame(tdc_frame[2]),
    .tdc3_d(tdc_d[3]), .tdc3_frame(tdc_frame[3]),
    .rec_d(rec_d), .rec_frame(rec_frame),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .tck(1'b0), .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  // One tester cycle: inputs change and outputs are strobed while both clocks
  // are low, then the chosen clocks are high for the second half.
  task automatic pulse(input logic core, input logic bunch);
    #(SHIFT_PERIOD / 2);
    clk_core = core;
    clk_bunch = bunch;
    #(SHIFT_PERIOD / 2);
    clk_core = 1'b0;
    clk_bunch = 1'b0;
  endtask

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

  // Capture patterns written by scan_chains.py
  int patterns;
  int shift_cycles;
  string folder;
  logic [CHAINS-1:0] load_bits [MAX_CYCLES];
  logic [CHAINS-1:0] unload_bits [MAX_CYCLES];
  logic [CAPTURE_INPUTS-1:0] capture_inputs [MAX_PATTERNS];
  logic [CAPTURE_OUTPUTS-1:0] capture_outputs [MAX_PATTERNS];
  logic [1:0] capture_clocks [MAX_PATTERNS];
  int compared [CHAINS];
  int masked [CHAINS];
  int mismatched [CHAINS];
  int output_compared = 0;
  int output_mismatched = 0;

  function automatic bit readable(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_patterns();
    string files [5] = '{"load.mem", "unload.mem", "capture_inputs.mem", "capture_outputs.mem", "capture_clocks.mem"};
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("shift_cycles=%d", shift_cycles)
        || !$value$plusargs("pattern_folder=%s", folder)) begin
      $display("scan_shift: FAIL no capture patterns given");
      $finish;
    end
    if (patterns < 1 || patterns > MAX_PATTERNS || (patterns + 1) * shift_cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d patterns of %0d cycles do not fit the testbench", patterns, shift_cycles);
      $finish;
    end
    foreach (files[index])
      if (!readable({folder, "/", files[index]})) begin
        $display("scan_shift: FAIL cannot read %s/%s", folder, files[index]);
        $finish;
      end
    $readmemb({folder, "/load.mem"}, load_bits, 0, (patterns + 1) * shift_cycles - 1);
    $readmemb({folder, "/unload.mem"}, unload_bits, 0, patterns * shift_cycles - 1);
    $readmemb({folder, "/capture_inputs.mem"}, capture_inputs, 0, patterns - 1);
    $readmemb({folder, "/capture_outputs.mem"}, capture_outputs, 0, patterns - 1);
    $readmemb({folder, "/capture_clocks.mem"}, capture_clocks, 0, patterns - 1);
    if ((^load_bits[(patterns + 1) * shift_cycles - 1]) === 1'bx || (^capture_clocks[patterns - 1]) === 1'bx) begin
      $display("scan_shift: FAIL pattern files in %s are short", folder);
      $finish;
    end
  endtask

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
    read_patterns();

    // Reset with the clocks stopped, which also clears the TAP flops outside the chains
    $display("scan_shift: test_mode 1, rst_n low for 100 ns");
    #100;
    rst_n = 1'b1;
    #(SHIFT_PERIOD / 2);

    // Shift a pseudo-random pattern through every chain
    $display("scan_shift: scan_en 1, shifting %0d cycles at %0.0f ns", longest + MARGIN, SHIFT_PERIOD);
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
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
      pulse(1'b1, 1'b1);
      if (cycle % 500 == 0)
        $display("scan_shift: cycle %0d at %t", cycle, $time);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < MARGIN)
        failures++;
    end

    // Load, capture and unload; each unload overlaps the next load
    $display("scan_shift: %0d capture patterns of %0d shift cycles from %s", patterns, shift_cycles, folder);
    for (int index = 0; index <= patterns; index++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        if (index > 0)
          for (int chain = 0; chain < CHAINS; chain++) begin
            expected = unload_bits[(index - 1) * shift_cycles + cycle][chain];
            if (expected === 1'bx) begin
              masked[chain]++;
            end else begin
              compared[chain]++;
              if (rec_d[chain] !== expected) begin
                mismatched[chain]++;
                if (mismatched[chain] <= 3)
                  $display("scan_shift: FAIL pattern %0d chain %0d unload cycle %0d (flop %0d from the scan input): out %b, expected %b",
                           index - 1, chain, cycle, length[chain] - 1 - cycle, rec_d[chain], expected);
              end
            end
          end
        scan_in = load_bits[index * shift_cycles + cycle];
        pulse(1'b1, 1'b1);
      end
      if (index == patterns)
        break;

      // Hold the pattern's inputs with scan_en low, strobe the outputs, then pulse one clock
      scan_en = 1'b0;
      held = capture_inputs[index];
      capturing = 1'b1;
      #(SHIFT_PERIOD / 2);
      for (int bit_index = 0; bit_index < CAPTURE_OUTPUTS; bit_index++)
        if (capture_outputs[index][bit_index] !== 1'bx) begin
          output_compared++;
          if (observed[bit_index] !== capture_outputs[index][bit_index]) begin
            output_mismatched++;
            $display("scan_shift: FAIL pattern %0d output bit %0d (spi_miso, rec_frame, rec_d[15:0]) is %b, expected %b",
                     index, bit_index, observed[bit_index], capture_outputs[index][bit_index]);
          end
        end
      $display("scan_shift: pattern %0d captures on %0s at %t", index,
               capture_clocks[index][0] ? "clk_core" : "clk_bunch", $time);
      clk_core = capture_clocks[index][0];
      clk_bunch = capture_clocks[index][1];
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_bunch = 1'b0;
      capturing = 1'b0;
      scan_en = 1'b1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d capture: %0d bits compared, %0d masked, %0d wrong",
               chain, compared[chain], masked[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] < patterns * length[chain] / 2)
        failures++;
    end
    $display("scan_shift: outputs during capture: %0d compared, %0d wrong", output_compared, output_mismatched);
    if (output_mismatched != 0)
      failures++;
    if (failures == 0)
      $display("scan_shift: PASS every chain shifts, and every captured bit matches the library's prediction");
    else
      $display("scan_shift: FAIL %0d chains or output checks", failures);
    $finish;
  end

endmodule
