diff -ru a/rtl/ctc_core.sv b/rtl/ctc_core.sv
--- a/rtl/ctc_core.sv
+++ b/rtl/ctc_core.sv
@@ -92,6 +92,9 @@
   logic [3:0][5:0]  tdc_d;
   logic [3:0]       tdc_frame;
   logic [3:0][7:0]  tdc_skew;
+  logic [3:0][1:0]  tdc_mask_write;
+  logic [3:0][31:0] tdc_mask;
+  logic [15:0]      spi_write_data;
   logic [3:0][15:0] tdc_overflow_count;
   logic [3:0][15:0] tdc_framing_count;
   logic [3:0]       hit_valid;
@@ -113,6 +116,9 @@
     .xing              (xing),
     .accept            (accept),
     .count_reset_bunch (count_reset_bunch),
+    .mask_write        (tdc_mask_write[0]),
+    .write_data        (spi_write_data),
+    .mask              (tdc_mask[0]),
     .skew              (tdc_skew[0]),
     .overflow_count    (tdc_overflow_count[0]),
     .framing_count     (tdc_framing_count[0]),
@@ -136,6 +142,9 @@
     .xing              (xing),
     .accept            (accept),
     .count_reset_bunch (count_reset_bunch),
+    .mask_write        (tdc_mask_write[1]),
+    .write_data        (spi_write_data),
+    .mask              (tdc_mask[1]),
     .skew              (tdc_skew[1]),
     .overflow_count    (tdc_overflow_count[1]),
     .framing_count     (tdc_framing_count[1]),
@@ -159,6 +168,9 @@
     .xing              (xing),
     .accept            (accept),
     .count_reset_bunch (count_reset_bunch),
+    .mask_write        (tdc_mask_write[2]),
+    .write_data        (spi_write_data),
+    .mask              (tdc_mask[2]),
     .skew              (tdc_skew[2]),
     .overflow_count    (tdc_overflow_count[2]),
     .framing_count     (tdc_framing_count[2]),
@@ -182,6 +194,9 @@
     .xing              (xing),
     .accept            (accept),
     .count_reset_bunch (count_reset_bunch),
+    .mask_write        (tdc_mask_write[3]),
+    .write_data        (spi_write_data),
+    .mask              (tdc_mask[3]),
     .skew              (tdc_skew[3]),
     .overflow_count    (tdc_overflow_count[3]),
     .framing_count     (tdc_framing_count[3]),
@@ -586,7 +601,6 @@
   logic        spi_write_strobe;
   logic        spi_command_strobe;
   logic [7:0]  spi_address;
-  logic [15:0] spi_write_data;
   logic [3:0]  hit_taken;
   logic        bist_active;
 
@@ -635,6 +649,8 @@
     .clear_bunch          (clear_bunch),
     .clear_core           (clear_core),
     .bist_active          (bist_active),
+    .mask_write           (tdc_mask_write),
+    .tdc_mask             (tdc_mask),
     .tdc_skew             (tdc_skew),
     .tdc_overflow         (tdc_overflow_count),
     .tdc_framing          (tdc_framing_count),
diff -ru a/rtl/ctc_regs.sv b/rtl/ctc_regs.sv
--- a/rtl/ctc_regs.sv
+++ b/rtl/ctc_regs.sv
@@ -26,6 +26,8 @@
   output logic                   clear_bunch,
   output logic                   clear_core,
   input  logic                   bist_active,
+  output logic [3:0][1:0]        mask_write,
+  input  logic [3:0][31:0]       tdc_mask,
   input  logic [3:0][7:0]        tdc_skew,
   input  logic [3:0][15:0]       tdc_overflow,
   input  logic [3:0][15:0]       tdc_framing,
@@ -73,6 +75,7 @@
   localparam logic [7:0] ADDR_CTRL = 8'h00;
   localparam logic [7:0] ADDR_LATENCY = 8'h01;
   localparam logic [7:0] ADDR_XING_LOAD = 8'h04;
+  localparam logic [7:0] ADDR_MASK = 8'hC8;
 
   localparam logic [7:0] COMMAND_CLEAR = 8'h01;
   localparam logic [7:0] COMMAND_SNAPSHOT = 8'h02;
@@ -84,6 +87,7 @@
   logic       refused;
   logic       offset_address;
   logic       setting_address;
+  logic       mask_address;
   logic       ctrl_write;
   logic       setting_write;
   logic       refuse;
@@ -94,12 +98,13 @@
 
   assign offset_address = (address[7:6] == 2'b01) || (address[7:6] == 2'b10);
   assign setting_address = ((address >= ADDR_LATENCY) && (address <= ADDR_XING_LOAD)) || offset_address;
+  assign mask_address = (address[7:3] == ADDR_MASK[7:3]);
   assign ctrl_write = write_strobe && (address == ADDR_CTRL);
   assign setting_write = write_strobe && setting_address && !run;
   assign load_command = command_strobe && (address == COMMAND_XING_LOAD);
   assign snapshot_command = command_strobe && (address == COMMAND_SNAPSHOT);
   assign count_reset_command = command_strobe && (address == COMMAND_COUNT_RESET);
-  assign refuse = run && ((write_strobe && setting_address) || load_command);
+  assign refuse = run && ((write_strobe && (setting_address || mask_address)) || load_command);
   assign start_clear = (ctrl_write && write_data[0] && !run) ||
                        (command_strobe && (address == COMMAND_CLEAR));
 
@@ -236,6 +241,14 @@
     end
   end
 
+  // Decode the channel-mask writes. The masks are held in the receivers, and
+  // their writes bypass the settings gate.
+  for (genvar k = 0; k < 4; k++) begin : g_mask_write
+    for (genvar h = 0; h < 2; h++) begin : g_half
+      assign mask_write[k][h] = write_strobe && !run && (address == ADDR_MASK + 8'(2 * k + h));
+    end
+  end
+
   // count crossings
   ctc_crossing u_crossing (
     .clk_bunch   (free_clk_bunch),
@@ -428,7 +441,7 @@
       2'b00: read_data = page[read_address[5:0]];
       2'b01: read_data = {8'd0, offsets[0][read_address[5:0]]};
       2'b10: read_data = {8'd0, offsets[1][read_address[5:0]]};
-      default: read_data = '0;
+      default: read_data = (read_address[7:3] == ADDR_MASK[7:3]) ? tdc_mask[read_address[2:1]][16 * read_address[0] +: 16] : '0;
     endcase
   end
 
diff -ru a/rtl/tdc_rx.sv b/rtl/tdc_rx.sv
--- a/rtl/tdc_rx.sv
+++ b/rtl/tdc_rx.sv
@@ -10,6 +10,9 @@
   input  logic [11:0] xing,
   input  logic        accept,
   input  logic        count_reset_bunch,
+  input  logic [1:0]  mask_write,
+  input  logic [15:0] write_data,
+  output logic [31:0] mask,
   output logic [7:0]  skew,
   output logic [15:0] overflow_count,
   output logic [15:0] framing_count,
@@ -145,6 +148,35 @@
     end
   end
 
+  // Hold the channel mask in two halves, each behind a gate that opens only
+  // for a write of its register.
+  for (genvar h = 0; h < 2; h++) begin : g_mask
+    logic        mask_clk;
+    logic [15:0] value;
+
+    ctc_clock_gate u_mask_gate (
+      .clk         (free_clk_bunch),
+      .enable      (mask_write[h]),
+      .test_enable (scan_en),
+      .gclk        (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk or negedge rst_bunch_n) begin
+      if (!rst_bunch_n) begin
+        value <= '0;
+      end else begin
+        value <= write_data;
+      end
+    end
+
+    assign mask[16 * h +: 16] = value;
+  end
+
+  // look up the mask bit of the held hit's channel
+  logic masked;
+
+  assign masked = mask[first_d[5:1]];
+
   // Extend the crossing with the counter as it stands in the cycle after the
   // third beat is sampled, which is when the hit is written.
   logic [7:0]  crossing_low;
@@ -157,13 +189,13 @@
   assign crossing_high = xing[11:8] - {3'd0, crossing_behind};
   assign entry = {first_d[5:1], crossing_high, crossing_low, pad_d[4:0]};
 
-  // Keep the skew of the last complete hit, also while hits are not accepted,
-  // so that the counter can be aligned before a run.
+  // Keep the skew of the last complete hit of an unmasked channel, also while
+  // hits are not accepted, so that the counter can be aligned before a run.
   logic skew_clk;
 
   ctc_clock_gate u_skew_gate (
     .clk         (receive_clk),
-    .enable      (beat_third),
+    .enable      (beat_third & ~masked),
     .test_enable (scan_en),
     .gclk        (skew_clk)
   );
@@ -176,7 +208,7 @@
     end
   end
 
-  // advance the write pointer, dropping a hit that finds the FIFO full
+  // advance the write pointer, dropping a masked hit and a hit that finds the FIFO full
   logic [3:0] write_bin;
   logic [3:0] write_gray;
   logic [3:0] write_bin_next;
@@ -210,8 +242,8 @@
   );
 
   assign full = write_gray == {~read_gray_bunch[3:2], read_gray_bunch[1:0]};
-  assign write = beat_third & accept & ~full;
-  assign overflow = beat_third & accept & full;
+  assign write = beat_third & accept & ~masked & ~full;
+  assign overflow = beat_third & accept & ~masked & full;
   assign write_bin_next = write_bin + 4'd1;
 
   ctc_clock_gate u_write_ptr_gate (
