// Activity dump around the chip testbench

`timescale 1ns/1ps

module power_dump_tb;

  ctc_tb bench ();

  string saif_file;
  real settle_ns = 20000.0;

  // Dump every net of the chip into a SAIF file for the power session
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "power_dump_tb: give +saif=FILE");
    void'($value$plusargs("settle_ns=%f", settle_ns));
    $display("power_dump_tb: activity of bench.dut into %s, macro enables watched after %0.1f us", saif_file,
             settle_ns / 1000.0);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // Report progress, since a netlist run takes minutes
  initial
    forever begin
      #20000;
      $display("power_dump_tb: %0.0f us simulated", $realtime / 1000.0);
      $fflush;
    end

  final
    $dumpflush;

endmodule

// Macro enable watch, bound into every single-port macro
module macro_enable_watch (
  input wire men,
  input wire bist_men
);

  int raised = 0;
  real settle_ns = 20000.0;

  initial
    void'($value$plusargs("settle_ns=%f", settle_ns));

  always @(posedge men or posedge bist_men)
    if ($realtime >= settle_ns)
      raised++;

  // Count a level that is already high when the window opens
  initial begin
    #(settle_ns);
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
