diff -ruN a/tb/ctc_tb.sv b/tb/ctc_tb.sv
--- a/tb/ctc_tb.sv
+++ b/tb/ctc_tb.sv
@@ -71,6 +71,7 @@
   logic [15:0] shadow_limit;
   logic [15:0] shadow_xing_load;
   logic [7:0] shadow_offset[128];
+  logic [15:0] shadow_mask[MASK_REGISTERS];
   bit shadow_run;
 
   // cleared by a chip reset: the first configuration after it writes every setting, so that a wrong
@@ -78,8 +79,17 @@
   bit settings_written = 0;
   logic [3:0] current_ir = IR_IDCODE;
 
-  // case files
+  // Case files, from tests/cases/ unless CASES_DIR names another directory. A define rather
+  // than a plusarg keeps the run names, by which sign-off picks the power workload.
+`ifdef CASES_DIR
+  string case_directory = `CASES_DIR;
+`else
+  string case_directory = "tests/cases/";
+`endif
   logic [15:0] case_cfg[0:133];
+  logic [15:0] case_mask[0:MASK_REGISTERS-1];
+  logic [15:0] case_skew[0:3];
+  bit case_has_skew = 0;
   logic [39:0] case_hits[0:MAX_HITS-1];
   logic [31:0] case_recs[0:MAX_RECORDS-1];
   logic [15:0] case_cnts[0:COUNTER_COUNT-1];
@@ -239,6 +249,8 @@
     shadow_xing_load = 16'h0000;
     for (int index = 0; index < 128; index++)
       shadow_offset[index] = 8'h00;
+    for (int index = 0; index < MASK_REGISTERS; index++)
+      shadow_mask[index] = 16'h0000;
     shadow_run = 0;
     settings_written = 0;
     current_ir = IR_IDCODE;
@@ -281,6 +293,24 @@
     end
   endtask
 
+  // MASK[k][h] is register 2k + h from REG_MASK
+  task automatic set_mask(input int index, input logic [15:0] value);
+    if (shadow_run)
+      stop_run();
+    if (shadow_mask[index] != value) begin
+      reg_write(REG_MASK + 8'(index), value);
+      shadow_mask[index] = value;
+    end
+  endtask
+
+  function automatic bit channel_masked(input int port, input int channel);
+    return shadow_mask[2 * port + channel / 16][channel % 16];
+  endfunction
+
+  function automatic bit strip_masked(input int strip);
+    return channel_masked(port_of(strip, 0), strip % 32) || channel_masked(port_of(strip, 1), strip % 32);
+  endfunction
+
   // align the bench's crossing count with the chip's counter n
   task automatic sync_crossing();
     logic [15:0] value;
@@ -504,12 +534,15 @@
 
   task automatic load_case(input string name, output bit ok);
     string base;
-    base = {"tests/cases/", name};
+    base = {case_directory, name};
     ok = 1;
     foreach (case_cfg[index])
       case_cfg[index] = '0;
     foreach (case_cnts[index])
       case_cnts[index] = '0;
+    foreach (case_mask[index])
+      case_mask[index] = '0;
+    case_has_skew = 0;
     if (!file_exists({base, ".cfg"}) || !file_exists({base, ".hits"}) || !file_exists({base, ".recs"}) ||
         !file_exists({base, ".cnts"})) begin
       fail($sformatf("case %s: files %s.{cfg,hits,recs,cnts} missing", name, base));
@@ -529,6 +562,14 @@
     if (case_record_count > 0)
       $readmemh({base, ".recs"}, case_recs, 0, case_record_count - 1);
     $readmemh({base, ".cnts"}, case_cnts);
+
+    // masks and skews, only in cases that mask channels
+    if (file_exists({base, ".mask"}))
+      $readmemh({base, ".mask"}, case_mask);
+    if (file_exists({base, ".skew"})) begin
+      $readmemh({base, ".skew"}, case_skew);
+      case_has_skew = 1;
+    end
   endtask
 
   // configure, start and send a case; records are checked as they arrive
@@ -545,6 +586,8 @@
     configure(int'(case_cfg[0]), int'(case_cfg[1]), int'(case_cfg[2]), 1);
     for (int index = 0; index < 128; index++)
       set_offset(index, case_cfg[4 + index][7:0]);
+    for (int index = 0; index < MASK_REGISTERS; index++)
+      set_mask(index, case_mask[index]);
     reg_command(CMD_COUNTER_RESET);
 
     // load early enough that the set-up frames end before the first hit
@@ -577,9 +620,19 @@
       $display("FIGURE idle_to_ns %0d", $time);
   endtask
 
-  task automatic finish_case(input string name, input bit all_counters);
+  function automatic bit counter_read(input int index, input int counter_set);
+    int address;
+    address = COUNTER_FIRST + index;
+    case (counter_set)
+      COUNTERS_ALL: return 1;
+      COUNTERS_PAIRING: return address < REG_TDC_FRAMING || (address >= REG_PAIRS && address < REG_LATE) ||
+                               address == REG_RECORDS;
+      default: return address < REG_PENDING_REPLACED;
+    endcase
+  endfunction
+
+  task automatic finish_case(input string name, input int counter_set);
     int expected;
-    int limit;
     wait_drivers(MAX_HITS * 4 + 5000);
     if (name inside {"quarter_load", "full_load"})
       $display("FIGURE %s_to_ns %0d", name, $time);
@@ -593,9 +646,10 @@
     u_checker.bound_check = 0;
     u_checker.start(u_checker.NONE_ALLOWED);
     snapshot();
-    limit = all_counters ? COUNTER_COUNT : 'h1E - COUNTER_FIRST;
-    for (int index = 0; index < limit; index++) begin
+    for (int index = 0; index < COUNTER_COUNT; index++) begin
       logic [15:0] value;
+      if (!counter_read(index, counter_set))
+        continue;
       reg_read(8'(COUNTER_FIRST + index), value);
       counters[index] = int'(value);
       expected = int'(case_cnts[index]);
@@ -610,22 +664,34 @@
         fail($sformatf("case %s: %s is %0d, expected %0d", name, counter_name(COUNTER_FIRST + index),
                        value, expected));
     end
+
+    // The bench sends each hit at its n_send to within one crossing, so the skew may differ by one.
+    if (case_has_skew)
+      for (int port = 0; port < 4; port++) begin
+        logic [15:0] value;
+        logic [7:0] difference;
+        reg_read(REG_TDC_SKEW + 8'(port), value);
+        difference = value[7:0] - case_skew[port][7:0];
+        if (difference != 8'h00 && difference != 8'h01 && difference != 8'hFF)
+          fail($sformatf("case %s: TDC_SKEW[%0d] is %0d, expected %0d", name, port, signed'(value[7:0]),
+                         signed'(case_skew[port][7:0])));
+      end
     stop_run();
   endtask
 
   // cases run in one process, so that their steps are built once
   string case_name = "";
   bit case_bound = 0;
-  bit case_all_counters = 1;
+  int case_counter_set = COUNTERS_ALL;
   int case_requests = 0;
   int case_runs = 0;
   event case_requested;
   event case_done;
 
-  task automatic run_case(input string name, input bit bound = 0, input bit all_counters = 1);
+  task automatic run_case(input string name, input bit bound = 0, input int counter_set = COUNTERS_ALL);
     case_name = name;
     case_bound = bound;
-    case_all_counters = all_counters;
+    case_counter_set = counter_set;
     case_requests = case_requests + 1;
     -> case_requested;
     while (case_runs != case_requests)
@@ -639,7 +705,7 @@
         @(case_requested);
       start_case(case_name, case_bound, ok);
       if (ok)
-        finish_case(case_name, case_all_counters);
+        finish_case(case_name, case_counter_set);
       case_runs = case_runs + 1;
       -> case_done;
     end
@@ -1373,7 +1439,7 @@
     sweep_clear_over_record();
 
     // the model's short case at the end
-    run_case(SHORT_CASE, 0, 0);
+    run_case(SHORT_CASE, 0, COUNTERS_PORTS);
   endtask
   // ------------------------------------------------------------------
   // SPI and registers
@@ -1849,7 +1915,7 @@
     if (previous !== 8'h00)
       fail($sformatf("MBIST_CTRL holds %h after the TAP reset", previous));
     wait_crossings(100);
-    run_case(SHORT_CASE, 0, 0);
+    run_case(SHORT_CASE, 0, COUNTERS_PORTS);
 
     // leave by a chip reset in mid-test
     note("bist: chip reset in mid-test");
@@ -1996,7 +2062,7 @@
   task automatic test_clock_ratio();
     set_bunch_phase(4.5);
     note("clock ratio: clk_bunch 3 x clk_core, edges 4.5 ns after clk_core");
-    run_case("windows", 0, 0);
+    run_case("windows", 0, COUNTERS_PORTS);
     bunch_period = 3.0 * core_period * 1.005;
     note($sformatf("clock ratio: clk_core 0.5%% fast, clk_bunch %0.4f ns", bunch_period));
     run_case("clusters");
@@ -2286,23 +2352,196 @@
   endtask
 
   // ------------------------------------------------------------------
+  // channel mask
+
+  // two bits clear in each register, so that a wrong register, half or bit reads back wrong
+  function automatic logic [15:0] mask_pattern(input int index);
+    return ~(16'h0101 << index);
+  endfunction
+
+  // strips with a masked end after the mask case, and an unmasked neighbour of each
+  int mask_strips[$];
+  int mask_neighbours[$];
+
+  task automatic note_mask_strips();
+    mask_strips.delete();
+    mask_neighbours.delete();
+    for (int strip = 0; strip < 64; strip++)
+      if (strip_masked(strip)) begin
+        mask_strips.push_back(strip);
+        mask_neighbours.push_back((strip < 63 && !strip_masked(strip + 1)) ? strip + 1 : strip - 1);
+      end
+    if (mask_strips.size() == 0)
+      fail("mask: the mask case leaves no channel masked");
+  endtask
+
+  // one pair on each of those strips and its neighbour; only pairs of unmasked strips are expected
+  task automatic queue_mask_pairs(input logic [11:0] first_send);
+    logic [31:0] value;
+    logic [11:0] n_send;
+    n_send = first_send;
+    foreach (mask_strips[index]) begin
+      queue_pair(mask_strips[index], n_send, pair_back, 5'(2 * index + 3), index - 4, value,
+                 !strip_masked(mask_strips[index]));
+      queue_pair(mask_neighbours[index], n_send + 12'd3, pair_back, 5'(2 * index + 4), 4 - index, value,
+                 !strip_masked(mask_neighbours[index]));
+      n_send = n_send + 12'd6;
+    end
+  endtask
+
+  task automatic expect_masks(input string what);
+    for (int index = 0; index < MASK_REGISTERS; index++)
+      expect_register(REG_MASK + 8'(index), shadow_mask[index], $sformatf("%s, MASK[%0d][%0d]", what, index / 2,
+                      index % 2));
+  endtask
+
+  task automatic test_mask();
+    logic [7:0] unmapped[5] = '{8'hC0, 8'hC7, 8'hD0, 8'h39, 8'h3A};
+    logic [7:0] port_counts[3] = '{REG_HITS, REG_TDC_OVERFLOW, REG_TDC_FRAMING};
+    logic [11:0] n_send;
+    int unmasked_sent;
+
+    // every MASK register with its own value, and writes to the unmapped addresses around them
+    note("mask: MASK registers written, unmapped addresses beside them written");
+    for (int index = 0; index < MASK_REGISTERS; index++)
+      set_mask(index, mask_pattern(index));
+    foreach (unmapped[index])
+      reg_write(unmapped[index], 16'hFFFF);
+
+    // writes refused while the run bit is 1
+    note("mask: MASK writes while running");
+    start_run();
+    reg_command(CMD_COUNTER_RESET);
+    for (int index = 0; index < MASK_REGISTERS; index++)
+      reg_write(REG_MASK + 8'(index), ~mask_pattern(index));
+    expect_register(REG_STATUS, 16'h0009, "STATUS after refused MASK writes");
+
+    // Port 0 sends at its peak rate, and clk_core stops for 4 us once the TDC activity level has reached
+    // the core, so that the FIFO fills with hits of channel 8. Hits of the masked channel 5 then come
+    // between them and must neither take an entry nor count in TDC_OVERFLOW. Masked hits keep the port
+    // busy until after clk_core runs again, and the last one, cut after its first beat, still counts in
+    // TDC_FRAMING.
+    note("mask: masked hits at a full TDC FIFO, clk_core stopped for 4 us");
+    u_checker.start(u_checker.NONE_ALLOWED);
+    n_send = crossing_now() + 12'd8;
+    unmasked_sent = 0;
+    for (int slot = 0; slot < 62; slot++) begin
+      if (slot < 16 || (slot < 52 && slot % 2 == 0)) begin
+        drive_hit(0, n_send + 12'(3 * slot), hit_word(8, n_send + 12'(3 * slot) - 12'd6, 5'(slot)));
+        unmasked_sent = unmasked_sent + 1;
+      end else begin
+        drive_hit(0, n_send + 12'(3 * slot), hit_word(5, n_send + 12'(3 * slot) - 12'd30, 5'(slot)));
+      end
+    end
+    drive_hit(0, n_send + 12'd186, hit_word(5, n_send + 12'd150, 5'd1), 1);
+    drive_hit(0, n_send + 12'd187, hit_word(5, n_send + 12'd150, 5'd2));
+    wait_before_crossing(n_send + 12'd12, 0.0);
+    @(posedge clk_core);
+    core_period = 8000.0;
+    @(negedge clk_core);
+    core_period = bunch_period / 3.0;
+    wait_drivers(200);
+    wait_crossings(50);
+    snapshot();
+    foreach (port_counts[index]) begin
+      logic [15:0] value;
+      reg_read(port_counts[index], value);
+      counters[int'(port_counts[index]) - COUNTER_FIRST] = int'(value);
+    end
+    if (counter(REG_HITS) + counter(REG_TDC_OVERFLOW) != unmasked_sent || counter(REG_TDC_OVERFLOW) == 0)
+      fail($sformatf("masked hits at a full FIFO: HITS[0] %0d and TDC_OVERFLOW[0] %0d for %0d unmasked hits",
+                     counter(REG_HITS), counter(REG_TDC_OVERFLOW), unmasked_sent));
+    if (counter(REG_TDC_FRAMING) != 1)
+      fail($sformatf("TDC_FRAMING[0] is %0d after a masked hit cut after its first beat", counter(REG_TDC_FRAMING)));
+    note($sformatf("mask: port 0 sent %0d unmasked hits, %0d taken and %0d dropped at the full FIFO", unmasked_sent,
+                   counter(REG_HITS), counter(REG_TDC_OVERFLOW)));
+
+    // values kept through the refused writes, unmapped addresses still 0
+    stop_run();
+    expect_masks("after refused writes");
+    foreach (unmapped[index])
+      expect_register(unmapped[index], 16'h0000, $sformatf("unmapped address 0x%02h after a write", unmapped[index]));
+
+    // the model's case: masked strip ends, a split cluster, a hot masked channel and TDC_SKEW
+    run_case("mask", 0, COUNTERS_PAIRING);
+    note_mask_strips();
+
+    // Datapath clear in mid-traffic: the masks stay, and masked channels are still dropped after it. The
+    // clear command takes effect about 130 crossings after its frame starts, so the pairs start 100
+    // crossings ahead and are still coming when it does.
+    note("mask: datapath clear in mid-traffic with the masks set");
+    start_run();
+    u_checker.start(u_checker.SUBSEQUENCE);
+    queue_mask_pairs(crossing_now() + 12'd100);
+    clear_with_access("clear with the masks set", 22);
+    expect_masks("after a datapath clear");
+    u_checker.start(u_checker.EXACT);
+    queue_mask_pairs(crossing_now() + 12'd8);
+    wait_drivers(200);
+    wait_records(int'(shadow_latency) + 60);
+    expect_all_records("pairs after a datapath clear with the masks set");
+    wait_crossings(10);
+
+    // chip reset in mid-traffic: the masks read 0 and every channel is taken again
+    note("mask: chip reset in mid-traffic with the masks set");
+    u_checker.start(u_checker.SUBSEQUENCE);
+    queue_mask_pairs(crossing_now() + 12'd8);
+    wait_crossings(40);
+    chip_reset_with_access("chip reset with the masks set");
+    expect_masks("after a chip reset");
+    start_run();
+    u_checker.start(u_checker.EXACT);
+    queue_mask_pairs(crossing_now() + 12'd8);
+    wait_drivers(200);
+    wait_records(int'(shadow_latency) + 60);
+    expect_all_records("pairs on every channel after a chip reset");
+    wait_crossings(10);
+    u_checker.start(u_checker.NONE_ALLOWED);
+  endtask
+
+  // ------------------------------------------------------------------
   // run
 
+  // A run may name several tests (+test=late,restart), which then run one after the other. Sign-off
+  // takes twelve runs at most and release 1.1 had twelve, so late and restart share one run to make
+  // room for the mask run. Both are short, and each starts and ends with the run bit at 0.
+  string test_list = "";
+  string test_names[$];
+
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        test_names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
+  function automatic bit test_listed(input string name);
+    foreach (test_names[index])
+      if (test_names[index] == name)
+        return 1;
+    return 0;
+  endfunction
+
   initial begin
     real period;
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     bunch_period = 3.0 * core_period;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "full_load";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "full_load";
+    split_tests(test_list);
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     shadow_reset();
-    case (test_name)
-      "resets", "spi", "bist", "clock_ratio", "overflow": watchdog_ns = 2.0e6;
-      default: watchdog_ns = 1.0e6;
-    endcase
-    note($sformatf("test %s, clk_core %0.4f ns, clk_bunch %0.4f ns, tck %0.1f ns", test_name, core_period,
+    foreach (test_names[index])
+      case (test_names[index])
+        "resets", "spi", "bist", "clock_ratio", "overflow": watchdog_ns += 2.0e6;
+        default: watchdog_ns += 1.0e6;
+      endcase
+    note($sformatf("test %s, clk_core %0.4f ns, clk_bunch %0.4f ns, tck %0.1f ns", test_list, core_period,
                    bunch_period, tck_period));
 
     // Pull rst_n low before the first clock edge, as a power-up reset would, so
@@ -2324,17 +2563,24 @@
     wait_crossings(4);
     u_monitor.enabled = 1;
     u_spi.idle_check = 1;
-    u_jtag.check_enable = (test_name == "bist");
+    u_jtag.check_enable = test_listed("bist");
     read_identity();
 
-    -> tests_started;
-    @(tests_finished);
+    foreach (test_names[index]) begin
+      test_name = test_names[index];
+      if (test_names.size() > 1)
+        note($sformatf("test %s", test_name));
+      test_requests = test_requests + 1;
+      -> tests_started;
+      while (test_runs != test_requests)
+        @(tests_finished);
+    end
 
     wait_crossings(10);
     if (total_errors() != 0) begin
       $display("%s BENCH FAIL: %0d errors", now(), total_errors());
     end else begin
-      $display("%s test %s done: %0d records seen, %0d cut by a reset, %0d SPI frames", now(), test_name,
+      $display("%s test %s done: %0d records seen, %0d cut by a reset, %0d SPI frames", now(), test_list,
                u_monitor.frames_seen, u_monitor.cut_records, u_spi.frames);
       $display("BENCH PASS");
     end
@@ -2344,90 +2590,115 @@
   // each test runs in its own process, so that no process holds every test's steps
   event tests_started;
   event tests_finished;
+  int test_requests = 0;
+  int test_runs = 0;
 
-  initial begin
-    @(tests_started);
-    if (test_name == "full_load") begin
-      test_full_load();
-      -> tests_finished;
+  function automatic void test_finished();
+    test_runs = test_runs + 1;
+    -> tests_finished;
+  endfunction
+
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "full_load") begin
+        test_full_load();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "quarter_load" || test_name == "idle" || test_name == "wrap" || test_name == "late" ||
-        test_name == "clusters") begin
-      run_case(test_name);
-      if (test_name == "clusters") begin
-        run_case("pending");
-        test_joined_runs();
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "quarter_load" || test_name == "idle" || test_name == "wrap" || test_name == "late" ||
+          test_name == "clusters") begin
+        run_case(test_name);
+        if (test_name == "clusters") begin
+          run_case("pending");
+          test_joined_runs();
+        end
+        test_finished();
       end
-      -> tests_finished;
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "resets") begin
-      test_resets();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "resets") begin
+        test_resets();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "spi") begin
-      test_spi();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "spi") begin
+        test_spi();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "bist") begin
-      test_bist();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "bist") begin
+        test_bist();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "clock_ratio") begin
-      test_clock_ratio();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "clock_ratio") begin
+        test_clock_ratio();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "restart") begin
-      test_restart();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "restart") begin
+        test_restart();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (test_name == "overflow") begin
-      test_overflow();
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "overflow") begin
+        test_overflow();
+        test_finished();
+      end
     end
-  end
 
-  initial begin
-    @(tests_started);
-    if (!(test_name inside {"full_load", "quarter_load", "idle", "wrap", "late", "clusters", "resets", "spi", "bist",
-                            "clock_ratio", "restart", "overflow"})) begin
-      fail($sformatf("unknown test %s", test_name));
-      -> tests_finished;
+  initial
+    forever begin
+      @(tests_started);
+      if (test_name == "mask") begin
+        test_mask();
+        test_finished();
+      end
+    end
+
+  initial
+    forever begin
+      @(tests_started);
+      if (!(test_name inside {"full_load", "quarter_load", "idle", "wrap", "late", "clusters", "resets", "spi", "bist",
+                              "clock_ratio", "restart", "overflow", "mask"})) begin
+        fail($sformatf("unknown test %s", test_name));
+        test_finished();
+      end
     end
-  end
 
   // watchdog
   initial begin
     #(1.0);
     #(watchdog_ns);
-    $display("%s BENCH FAIL: watchdog after %0.1f us in test %s", now(), watchdog_ns / 1000.0, test_name);
+    $display("%s BENCH FAIL: watchdog after %0.1f us in test %s", now(), watchdog_ns / 1000.0, test_list);
     $finish;
   end
 
diff -ruN a/tb/ctc_tb_pkg.sv b/tb/ctc_tb_pkg.sv
--- a/tb/ctc_tb_pkg.sv
+++ b/tb/ctc_tb_pkg.sv
@@ -40,10 +40,18 @@
   localparam logic [7:0] REG_READOUT_MAX = 8'h38;
   localparam logic [7:0] REG_OFFSET0 = 8'h40;
   localparam logic [7:0] REG_OFFSET1 = 8'h80;
+  localparam logic [7:0] REG_MASK = 8'hC8;
+  localparam int MASK_REGISTERS = 8;
 
   localparam int COUNTER_FIRST = 'h10;
   localparam int COUNTER_COUNT = 41;
 
+  // Counters that a case run reads back: HITS to PAIRS, all of them, or those of the
+  // hits and pairs alone (HITS, TDC_OVERFLOW, PAIRS, PENDING_REPLACED and RECORDS).
+  localparam int COUNTERS_PORTS = 0;
+  localparam int COUNTERS_ALL = 1;
+  localparam int COUNTERS_PAIRING = 2;
+
   // STATUS bits
   localparam int STATUS_RUN = 0;
   localparam int STATUS_CLEARING = 1;
