// Activity dump around the chip testbench

`timescale 1ns/1ps

module power_dump_tb;

  ctc_tb bench ();

  string saif_file;
  real from_ns = -1.0;
  real to_ns = -1.0;

  // Dump every net of the chip into a SAIF file over the window of steady traffic.
  // The SAIF writer of the simulator ignores $dumpoff, so the run ends where the window ends.
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "power_dump_tb: give +saif=FILE");
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "power_dump_tb: give +from_ns=TIME and +to_ns=TIME, the window of the workload");
    $display("power_dump_tb: activity of bench.dut into %s from %0.3f us to %0.3f us", saif_file,
             from_ns / 1000.0, to_ns / 1000.0);
    #(from_ns);
    $display("power_dump_tb: window opens at %0.3f us", $realtime / 1000.0);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // Close the window one picosecond after its end, so that the bench's own line for the end is printed
  initial begin
    #(to_ns + 0.001);
    $display("power_dump_tb: window closes at %0.3f us with %0d bench errors, %0d records seen", $realtime / 1000.0,
             bench.total_errors(), bench.u_monitor.frames_seen);
    if (bench.total_errors() == 0)
      $display("power_dump_tb: WINDOW PASS");
    else
      $display("power_dump_tb: WINDOW FAIL");
    $dumpflush;
    $finish;
  end

  // Report progress, since a netlist run takes minutes
  initial
    forever begin
      #20000;
      $display("power_dump_tb: %0.0f us simulated", $realtime / 1000.0);
      $fflush;
    end

endmodule

// Macro enable watch over the window, bound into every macro port
module macro_enable_watch (
  input wire men,
  input wire bist_men
);

  int raised = 0;
  real from_ns = 0.0;

  initial
    void'($value$plusargs("from_ns=%f", from_ns));

  always @(posedge men or posedge bist_men)
    if ($realtime >= from_ns)
      raised++;

  // Count a level that is already high when the window opens
  initial begin
    #(from_ns);
    if (men === 1'b1 || bist_men === 1'b1)
      raised++;
  end

  final
    $display("power_dump_tb: macro enable %m raised %0d times", raised);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_enable_watch u_watch_a (.men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_enable_watch u_watch_a (.men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_enable_watch u_watch_b (.men(B_MEN), .bist_men(B_BIST_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_enable_watch u_watch_a (.men(A_MEN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_enable_watch u_watch_b (.men(B_MEN), .bist_men(B_BIST_MEN));
