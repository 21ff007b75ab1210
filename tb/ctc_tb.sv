// Lazurite-CTC chip testbench

module ctc_tb;

  import ctc_tb_pkg::*;

  // chip reset length and timing constants
  localparam real RESET_MIN_NS = 200.0;
  localparam int XING_READ_DELAY = 3;
  localparam int CASE_LEAD_IN = 480;
  localparam int MAX_HITS = 32768;
  localparam int MAX_RECORDS = 32768;
  localparam string SHORT_CASE = "late";

  string test_name = "";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 0.0;

  // clocks
  real core_period = 8.3167;
  real bunch_period = 24.950;
  real tck_period = 100.0;
  real core_stretch = 0.0;
  real bunch_stretch = 0.0;
  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic tck = 1'b0;
  logic [63:0] bunch_count = '0;
  logic [63:0] core_count = '0;
  logic [11:0] crossing_base = '0;
  wire [11:0] crossing_count = 12'(bunch_count) + crossing_base;

  // the counter as the bench estimates it; a function, because a wire would lag a new crossing_base
  function automatic logic [11:0] crossing_now();
    return 12'(bunch_count) + crossing_base;
  endfunction

  // chip pins
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [5:0] tdc0_d;
  wire [5:0] tdc1_d;
  wire [5:0] tdc2_d;
  wire [5:0] tdc3_d;
  wire tdc0_frame;
  wire tdc1_frame;
  wire tdc2_frame;
  wire tdc3_frame;
  wire [15:0] rec_d;
  wire rec_frame;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire tms;
  wire tdi;
  wire tdo;
  wire tdo_pull;
  wire record_valid;
  wire [31:0] record;
  wire [11:0] record_crossing;

  assign (weak0, weak1) tdo = tdo_pull;

  // settings as the bench believes the chip holds them
  int cpc = 4;
  logic [15:0] shadow_latency;
  logic [15:0] shadow_window;
  logic [15:0] shadow_limit;
  logic [15:0] shadow_xing_load;
  logic [7:0] shadow_offset[128];
  logic [15:0] shadow_mask[MASK_REGISTERS];
  bit shadow_run;

  // cleared by a chip reset: the first configuration after it writes every setting, so that a wrong
  // reset value shows only in the reset checks
  bit settings_written = 0;
  logic [3:0] current_ir = IR_IDCODE;

  // Case files, from tests/cases/ unless CASES_DIR names another directory. A define rather
  // than a plusarg keeps the run names, by which sign-off picks the power workload.
`ifdef CASES_DIR
  string case_directory = `CASES_DIR;
`else
  string case_directory = "tests/cases/";
`endif
  logic [15:0] case_cfg[0:133];
  logic [15:0] case_mask[0:MASK_REGISTERS-1];
  logic [15:0] case_skew[0:3];
  bit case_has_skew = 0;
  logic [39:0] case_hits[0:MAX_HITS-1];
  logic [31:0] case_recs[0:MAX_RECORDS-1];
  logic [15:0] case_cnts[0:COUNTER_COUNT-1];
  int counters[COUNTER_COUNT];
  int case_hit_count = 0;
  int case_record_count = 0;

  // free-running clocks
  initial begin
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0 + core_stretch);
      core_stretch = 0.0;
    end
  end

  initial begin
    #(bunch_period / 2.0 + 1.0);
    forever begin
      clk_bunch = 1'b1;
      #(bunch_period / 2.0);
      clk_bunch = 1'b0;
      #(bunch_period / 2.0 + bunch_stretch);
      bunch_stretch = 0.0;
    end
  end

  initial begin
    #(7.0);
    forever begin
      tck = 1'b0;
      #(tck_period / 2.0);
      tck = 1'b1;
      #(tck_period / 2.0);
    end
  end

  always @(posedge clk_bunch)
    bunch_count <= bunch_count + 1;

  always @(posedge clk_core)
    core_count <= core_count + 1;

  // design under test
  ctc_chip dut (
    .tdc0_d(tdc0_d),
    .tdc0_frame(tdc0_frame),
    .tdc1_d(tdc1_d),
    .tdc1_frame(tdc1_frame),
    .tdc2_d(tdc2_d),
    .tdc2_frame(tdc2_frame),
    .tdc3_d(tdc3_d),
    .tdc3_frame(tdc3_frame),
    .rec_d(rec_d),
    .rec_frame(rec_frame),
    .clk_core(clk_core),
    .clk_bunch(clk_bunch),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // drivers, monitor and checker
  ctc_tb_tdc_driver u_tdc0 (.clk_bunch(clk_bunch), .crossing(crossing_count), .core_count(core_count),
                            .tdc_d(tdc0_d), .tdc_frame(tdc0_frame));
  ctc_tb_tdc_driver u_tdc1 (.clk_bunch(clk_bunch), .crossing(crossing_count), .core_count(core_count),
                            .tdc_d(tdc1_d), .tdc_frame(tdc1_frame));
  ctc_tb_tdc_driver u_tdc2 (.clk_bunch(clk_bunch), .crossing(crossing_count), .core_count(core_count),
                            .tdc_d(tdc2_d), .tdc_frame(tdc2_frame));
  ctc_tb_tdc_driver u_tdc3 (.clk_bunch(clk_bunch), .crossing(crossing_count), .core_count(core_count),
                            .tdc_d(tdc3_d), .tdc_frame(tdc3_frame));

  ctc_tb_record_monitor u_monitor (.clk_bunch(clk_bunch), .rst_n(rst_n), .rec_d(rec_d), .rec_frame(rec_frame),
                                   .crossing(crossing_count), .record_valid(record_valid), .record(record),
                                   .record_crossing(record_crossing));

  ctc_tb_checker u_checker (.clk_bunch(clk_bunch), .record_valid(record_valid), .record(record),
                            .record_crossing(record_crossing));

  ctc_tb_spi_master u_spi (.clk_bunch(clk_bunch), .bunch_count(bunch_count), .miso(spi_miso),
                           .sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi));

  ctc_tb_jtag_driver u_jtag (.tck(tck), .rst_n(rst_n), .tdo(tdo), .tms(tms), .tdi(tdi), .tdo_pull(tdo_pull));

  // ------------------------------------------------------------------
  // reporting

  function automatic string now();
    return $sformatf("%9.3f us", $realtime / 1000.0);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("%s ERROR: %s", now(), message);
  endtask

  task automatic note(input string message);
    $display("%s %s", now(), message);
  endtask

  function automatic int total_errors();
    return errors + u_monitor.errors + u_checker.errors + u_spi.errors + u_jtag.errors;
  endfunction

  task automatic wait_crossings(input int count);
    repeat (count)
      @(posedge clk_bunch);
  endtask

  // ------------------------------------------------------------------
  // register access

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    u_spi.read(address, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_command(input logic [7:0] code);
    u_spi.command(code);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [7:0] offset_address(input int index);
    return (index < 64) ? REG_OFFSET0 + 8'(index) : REG_OFFSET1 + 8'(index - 64);
  endfunction

  // shadow index of a strip end: unit, end, channel
  function automatic int offset_index(input int strip, input bit end_b);
    return (strip / 32) * 64 + (end_b ? 32 : 0) + (strip % 32);
  endfunction

  function automatic void shadow_reset();
    shadow_latency = LATENCY_RESET;
    shadow_window = WINDOW_RESET;
    shadow_limit = 16'(cpc);
    shadow_xing_load = 16'h0000;
    for (int index = 0; index < 128; index++)
      shadow_offset[index] = 8'h00;
    for (int index = 0; index < MASK_REGISTERS; index++)
      shadow_mask[index] = 16'h0000;
    shadow_run = 0;
    settings_written = 0;
    current_ir = IR_IDCODE;
  endfunction

  task automatic stop_run();
    reg_write(REG_CTRL, 16'h0000);
    shadow_run = 0;
  endtask

  // write the settings that differ from what the chip holds, or all three when every is set; the shadow keeps
  // the values as the chip limits them
  task automatic configure(input int latency, input int window, input int limit, input bit every = 0);
    logic [15:0] value;
    if (shadow_run)
      stop_run();
    value = (latency < 16) ? 16'd16 : (latency > 500) ? 16'd500 : 16'(latency);
    if (every || shadow_latency != value) begin
      reg_write(REG_LATENCY, 16'(latency));
      shadow_latency = value;
    end
    value = 16'(window) & 16'h00FF;
    if (every || shadow_window != value) begin
      reg_write(REG_WINDOW, 16'(window));
      shadow_window = value;
    end
    value = (limit < 1) ? 16'd1 : (limit > cpc) ? 16'(cpc) : 16'(limit);
    if (every || shadow_limit != value) begin
      reg_write(REG_CLUSTER_LIMIT, 16'(limit));
      shadow_limit = value;
    end
  endtask

  task automatic set_offset(input int index, input logic [7:0] value);
    if (shadow_run)
      stop_run();
    if (shadow_offset[index] != value) begin
      reg_write(offset_address(index), {8'h00, value});
      shadow_offset[index] = value;
    end
  endtask

  // MASK[k][h] is register 2k + h from REG_MASK
  task automatic set_mask(input int index, input logic [15:0] value);
    if (shadow_run)
      stop_run();
    if (shadow_mask[index] != value) begin
      reg_write(REG_MASK + 8'(index), value);
      shadow_mask[index] = value;
    end
  endtask

  function automatic bit channel_masked(input int port, input int channel);
    return shadow_mask[2 * port + channel / 16][channel % 16];
  endfunction

  function automatic bit strip_masked(input int strip);
    return channel_masked(port_of(strip, 0), strip % 32) || channel_masked(port_of(strip, 1), strip % 32);
  endfunction

  // align the bench's crossing count with the chip's counter n
  task automatic sync_crossing();
    logic [15:0] value;
    reg_read(REG_XING, value);
    crossing_base = value[11:0] - 12'(u_spi.edge16_count + XING_READ_DELAY);
  endtask

  task automatic load_crossing(input logic [11:0] value);
    if (shadow_run)
      stop_run();
    if (shadow_xing_load != {4'h0, value}) begin
      reg_write(REG_XING_LOAD, {4'h0, value});
      shadow_xing_load = {4'h0, value};
    end
    reg_command(CMD_XING_LOAD);
  endtask

  // set run and wait for the end of its datapath clear
  task automatic start_run();
    logic [15:0] status;
    int polls;
    reg_write(REG_CTRL, 16'h0001);
    shadow_run = 1;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[STATUS_CLEARING] && polls < 20);
    if (status[STATUS_CLEARING])
      fail("datapath clear after setting run did not end");
    if (!status[STATUS_RUN])
      fail($sformatf("STATUS %h after setting run", status));
    sync_crossing();
  endtask

  task automatic snapshot();
    logic [15:0] status;
    int polls;
    reg_command(CMD_SNAPSHOT);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[STATUS_SNAPSHOT] && polls < 10);
    if (status[STATUS_SNAPSHOT])
      fail("counter snapshot did not end");
  endtask

  task automatic read_counters();
    logic [15:0] value;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      reg_read(8'(COUNTER_FIRST + index), value);
      counters[index] = int'(value);
    end
  endtask

  function automatic int counter(input logic [7:0] address);
    return counters[int'(address) - COUNTER_FIRST];
  endfunction

  // ------------------------------------------------------------------
  // hits

  task automatic drive_hit(input int port, input logic [11:0] n_send, input logic [17:0] hit, input int beats = 3);
    case (port)
      0: u_tdc0.send(n_send, hit, beats);
      1: u_tdc1.send(n_send, hit, beats);
      2: u_tdc2.send(n_send, hit, beats);
      default: u_tdc3.send(n_send, hit, beats);
    endcase
  endtask

  // case hits leave in file order: each at the first crossing, at or after the previous hit's, whose n
  // equals its n_send
  logic [39:0] dispatch[$];

  // this runs before the edge's own count update, so the count still holds the previous edge's n
  always @(posedge clk_bunch) begin
    while (dispatch.size() != 0 && dispatch[0][35:24] == crossing_now() + 12'd2) begin
      drive_hit(int'(dispatch[0][39:38]), dispatch[0][35:24], dispatch[0][17:0]);
      void'(dispatch.pop_front());
    end
  end

  function automatic bit drivers_busy();
    return dispatch.size() != 0 || u_tdc0.busy() || u_tdc1.busy() || u_tdc2.busy() || u_tdc3.busy();
  endfunction

  task automatic flush_drivers();
    dispatch.delete();
    u_tdc0.flush();
    u_tdc1.flush();
    u_tdc2.flush();
    u_tdc3.flush();
  endtask

  function automatic void restart_driver_counts();
    u_tdc0.restart_count();
    u_tdc1.restart_count();
    u_tdc2.restart_count();
    u_tdc3.restart_count();
  endfunction

  function automatic int driver_sent(input int port);
    case (port)
      0: return u_tdc0.sent;
      1: return u_tdc1.sent;
      2: return u_tdc2.sent;
      default: return u_tdc3.sent;
    endcase
  endfunction

  function automatic void set_idle_noise(input bit enable);
    u_tdc0.idle_noise = enable;
    u_tdc1.idle_noise = enable;
    u_tdc2.idle_noise = enable;
    u_tdc3.idle_noise = enable;
  endfunction

  task automatic wait_drivers(input int limit_crossings);
    int waited;
    waited = 0;
    while (drivers_busy() && waited < limit_crossings) begin
      @(posedge clk_bunch);
      waited = waited + 1;
      if (waited % 2000 == 0)
        note($sformatf("  sending hits: %0d %0d %0d %0d sent", u_tdc0.sent, u_tdc1.sent, u_tdc2.sent, u_tdc3.sent));
    end
    if (drivers_busy()) begin
      fail($sformatf("hits not sent in time: n %0d, queued %0d %0d %0d %0d %0d, heads %0d %0d %0d %0d", crossing_now(),
                     dispatch.size(), u_tdc0.queue.size(), u_tdc1.queue.size(), u_tdc2.queue.size(), u_tdc3.queue.size(),
                     u_tdc0.queue.size() ? u_tdc0.queue[0].n_send : 0, u_tdc1.queue.size() ? u_tdc1.queue[0].n_send : 0,
                     u_tdc2.queue.size() ? u_tdc2.queue[0].n_send : 0, u_tdc3.queue.size() ? u_tdc3.queue[0].n_send : 0));
      flush_drivers();
    end
  endtask

  // Crossings from a pair's time to the first beat of its hits. The bank judges a pair 3 to 8
  // crossings after n of its third beats, so at latency 16 it is certainly in time when its hits are
  // sent at most 4 crossings after its own crossing.
  int pair_back = 4;

  // one isolated pair on strip: end B at crossing n_send - back, end A placed so that the corrected
  // difference is delta after the offsets
  task automatic queue_pair(input int strip, input logic [11:0] n_send, input int back,
                            input logic [4:0] fine_b, input int delta,
                            output logic [31:0] expected_record, input bit expected = 1);
    logic [16:0] time_a;
    logic [16:0] time_b;
    logic signed [7:0] offset_a;
    logic signed [7:0] offset_b;
    offset_a = signed'(shadow_offset[offset_index(strip, 0)]);
    offset_b = signed'(shadow_offset[offset_index(strip, 1)]);
    time_b = {n_send - 12'(back), fine_b};
    time_a = time_b + 17'(offset_a) - 17'(offset_b) + 17'(delta);
    if (!pair_in_window(time_a, time_b, offset_a, offset_b, int'(shadow_window)))
      fail($sformatf("bench: pair on strip %0d is outside the window", strip));
    drive_hit(port_of(strip, 0), n_send, hit_word(strip, time_a[16:5], time_a[4:0]));
    drive_hit(port_of(strip, 1), n_send, hit_word(strip, time_b[16:5], time_b[4:0]));
    expected_record = pair_record(strip, time_a, time_b, offset_a, offset_b);
    if (expected)
      u_checker.expect_record(expected_record);
  endtask

  // a stream of isolated pairs, one crossing each, spacing crossings apart
  task automatic queue_stream(input int count, input int spacing, input int strip_start, input logic [11:0] first_send);
    logic [31:0] value;
    int strip;
    int delta;
    for (int index = 0; index < count; index++) begin
      strip = (strip_start + 7 * index) % 64;
      delta = (index % 9) - 4 + ((index % 4 == 0) ? 8 : 0);
      if (delta > int'(shadow_window))
        delta = int'(shadow_window);
      if (delta < -int'(shadow_window))
        delta = -int'(shadow_window);
      queue_pair(strip, first_send + 12'(index * spacing), pair_back, 5'(3 + index % 17), delta, value);
    end
  endtask

  function automatic bit in_history(input logic [31:0] value);
    foreach (u_checker.history[index])
      if (u_checker.history[index] === value)
        return 1;
    return 0;
  endfunction

  task automatic wait_records(input int quiet_crossings);
    int quiet;
    int last;
    quiet = 0;
    last = u_checker.received;
    while (u_checker.outstanding() > 0 && quiet < quiet_crossings) begin
      @(posedge clk_bunch);
      if (u_checker.received != last) begin
        last = u_checker.received;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  task automatic expect_all_records(input string what);
    if (u_checker.outstanding() > 0)
      fail($sformatf("%s: %0d of %0d records missing, first missing %h", what, u_checker.outstanding(),
                     u_checker.expected.size(), u_checker.expected[u_checker.position]));
  endtask

  // ------------------------------------------------------------------
  // model cases

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    base = {case_directory, name};
    ok = 1;
    foreach (case_cfg[index])
      case_cfg[index] = '0;
    foreach (case_cnts[index])
      case_cnts[index] = '0;
    foreach (case_mask[index])
      case_mask[index] = '0;
    case_has_skew = 0;
    if (!file_exists({base, ".cfg"}) || !file_exists({base, ".hits"}) || !file_exists({base, ".recs"}) ||
        !file_exists({base, ".cnts"})) begin
      fail($sformatf("case %s: files %s.{cfg,hits,recs,cnts} missing", name, base));
      ok = 0;
      return;
    end
    $readmemh({base, ".cfg"}, case_cfg);
    case_hit_count = int'(case_cfg[132]);
    case_record_count = int'(case_cfg[133]);
    if (case_hit_count > MAX_HITS || case_record_count > MAX_RECORDS) begin
      fail($sformatf("case %s: %0d hits and %0d records not usable", name, case_hit_count, case_record_count));
      ok = 0;
      return;
    end
    if (case_hit_count > 0)
      $readmemh({base, ".hits"}, case_hits, 0, case_hit_count - 1);
    if (case_record_count > 0)
      $readmemh({base, ".recs"}, case_recs, 0, case_record_count - 1);
    $readmemh({base, ".cnts"}, case_cnts);

    // masks and skews, only in cases that mask channels
    if (file_exists({base, ".mask"}))
      $readmemh({base, ".mask"}, case_mask);
    if (file_exists({base, ".skew"})) begin
      $readmemh({base, ".skew"}, case_skew);
      case_has_skew = 1;
    end
  endtask

  // configure, start and send a case; records are checked as they arrive
  task automatic start_case(input string name, input bit bound, output bit ok);
    logic [11:0] first_send;
    logic [11:0] lead;
    logic [11:0] load_value;
    logic [11:0] margin;
    load_case(name, ok);
    if (!ok)
      return;
    note($sformatf("case %s: %0d hits, %0d records, latency %0d, window %0d, cluster limit %0d", name,
                   case_hit_count, case_record_count, case_cfg[0], case_cfg[1], case_cfg[2]));
    configure(int'(case_cfg[0]), int'(case_cfg[1]), int'(case_cfg[2]), 1);
    for (int index = 0; index < 128; index++)
      set_offset(index, case_cfg[4 + index][7:0]);
    for (int index = 0; index < MASK_REGISTERS; index++)
      set_mask(index, case_mask[index]);
    reg_command(CMD_COUNTER_RESET);

    // load early enough that the set-up frames end before the first hit
    first_send = (case_hit_count > 0) ? case_hits[0][35:24] : case_cfg[3][11:0] + 12'(CASE_LEAD_IN);
    lead = first_send - case_cfg[3][11:0];
    load_value = (lead >= 12'(CASE_LEAD_IN)) ? case_cfg[3][11:0] : first_send - 12'(CASE_LEAD_IN);
    load_crossing(load_value);
    start_run();
    margin = first_send - (crossing_now() + 12'd1);
    if (case_hit_count > 0 && (margin < 12'd4 || margin > 12'(CASE_LEAD_IN)))
      fail($sformatf("case %s: first hit at n=%0d but n is already %0d", name, first_send, crossing_now()));

    u_checker.start(u_checker.EXACT);
    u_checker.latency = int'(case_cfg[0]);
    u_checker.bound_check = bound;
    for (int index = 0; index < case_record_count; index++)
      u_checker.expect_record(case_recs[index]);
    restart_driver_counts();
    for (int index = 0; index < case_hit_count; index++)
      dispatch.push_back(case_hits[index]);
    if (name inside {"quarter_load", "full_load"})
      $display("FIGURE %s_from_ns %0d", name, $rtoi($realtime + real'(margin + case_cfg[0][11:0] + 12'd1) * bunch_period));

    // a case without hits still runs for 800 crossings, for its power
    if (name == "idle")
      $display("FIGURE idle_from_ns %0d", $time);
    if (case_hit_count == 0)
      wait_crossings(800);
    if (name == "idle")
      $display("FIGURE idle_to_ns %0d", $time);
  endtask

  function automatic bit counter_read(input int index, input int counter_set);
    int address;
    address = COUNTER_FIRST + index;
    case (counter_set)
      COUNTERS_ALL: return 1;
      COUNTERS_PAIRING: return address < REG_TDC_FRAMING || (address >= REG_PAIRS && address < REG_LATE) ||
                               address == REG_RECORDS;
      default: return address < REG_PENDING_REPLACED;
    endcase
  endfunction

  task automatic finish_case(input string name, input int counter_set);
    int expected;
    wait_drivers(MAX_HITS * 4 + 5000);
    if (name inside {"quarter_load", "full_load"})
      $display("FIGURE %s_to_ns %0d", name, $time);
    wait_records(int'(shadow_latency) + 300);
    wait_crossings(100);
    expect_all_records({"case ", name});
    note($sformatf("case %s: %0d records received, %0d expected", name, u_checker.received, case_record_count));
    if (u_checker.bound_check)
      note($sformatf("case %s: records left %0d to %0d crossings after crossing + LATENCY (bound %0d, or 3 after the previous record)",
                     name, u_checker.excess_min, u_checker.excess_max, u_checker.bound_slack));
    u_checker.bound_check = 0;
    u_checker.start(u_checker.NONE_ALLOWED);
    snapshot();
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      logic [15:0] value;
      if (!counter_read(index, counter_set))
        continue;
      reg_read(8'(COUNTER_FIRST + index), value);
      counters[index] = int'(value);
      expected = int'(case_cnts[index]);
      if (COUNTER_FIRST + index == REG_READOUT_MAX) begin
        if (expected == 0 && value != 0)
          fail($sformatf("case %s: READOUT_MAX is %0d without records", name, value));
        if (expected != 0 && (value == 0 || int'(value) > expected))
          fail($sformatf("case %s: READOUT_MAX is %0d, expected 1 to %0d", name, value, expected));
        continue;
      end
      if (int'(value) != expected)
        fail($sformatf("case %s: %s is %0d, expected %0d", name, counter_name(COUNTER_FIRST + index),
                       value, expected));
    end

    // The bench sends each hit at its n_send to within one crossing, so the skew may differ by one.
    if (case_has_skew)
      for (int port = 0; port < 4; port++) begin
        logic [15:0] value;
        logic [7:0] difference;
        reg_read(REG_TDC_SKEW + 8'(port), value);
        difference = value[7:0] - case_skew[port][7:0];
        if (difference != 8'h00 && difference != 8'h01 && difference != 8'hFF)
          fail($sformatf("case %s: TDC_SKEW[%0d] is %0d, expected %0d", name, port, signed'(value[7:0]),
                         signed'(case_skew[port][7:0])));
      end
    stop_run();
  endtask

  // cases run in one process, so that their steps are built once
  string case_name = "";
  bit case_bound = 0;
  int case_counter_set = COUNTERS_ALL;
  int case_requests = 0;
  int case_runs = 0;
  event case_requested;
  event case_done;

  task automatic run_case(input string name, input bit bound = 0, input int counter_set = COUNTERS_ALL);
    case_name = name;
    case_bound = bound;
    case_counter_set = counter_set;
    case_requests = case_requests + 1;
    -> case_requested;
    while (case_runs != case_requests)
      @(case_done);
  endtask

  initial begin
    bit ok;
    forever begin
      while (case_requests == case_runs)
        @(case_requested);
      start_case(case_name, case_bound, ok);
      if (ok)
        finish_case(case_name, case_counter_set);
      case_runs = case_runs + 1;
      -> case_done;
    end
  end

  // ------------------------------------------------------------------
  // TAP access

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    current_ir = instruction;
  endtask

  task automatic tap_idcode(input string what);
    logic [63:0] value;
    u_jtag.shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %h, expected %h", what, value[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_control(input logic [7:0] value, output logic [7:0] previous);
    logic [63:0] data;
    if (current_ir != IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    u_jtag.shift_dr(8, {56'h0, value}, data);
    previous = data[7:0];
  endtask

  task automatic mbist_status(output logic [11:0] status);
    logic [63:0] data;
    if (current_ir != IR_MBIST_STATUS)
      tap_instruction(IR_MBIST_STATUS);
    u_jtag.shift_dr(12, 64'h0, data);
    status = data[11:0];
  endtask

  // ------------------------------------------------------------------
  // chip reset

  task automatic check_reset_values(input string what, input bit with_counters);
    expect_register(REG_CTRL, 16'h0000, what);
    expect_register(REG_LATENCY, LATENCY_RESET, what);
    expect_register(REG_WINDOW, WINDOW_RESET, what);
    expect_register(REG_CLUSTER_LIMIT, 16'(cpc), what);
    expect_register(REG_XING_LOAD, 16'h0000, what);
    expect_register(REG_STATUS, 16'h0000, what);
    expect_register(REG_ID, {4'(cpc), 12'h001}, what);
    for (int port = 0; port < 4; port++)
      expect_register(REG_TDC_SKEW + 8'(port), 16'h0000, what);
    expect_register(REG_OFFSET0, 16'h0000, what);
    expect_register(REG_OFFSET1 + 8'd63, 16'h0000, what);
    if (with_counters)
      for (int index = 0; index < 6; index++) begin
        logic [7:0] sample[6] = '{8'h10, 8'h13, 8'h1D, 8'h22, 8'h37, 8'h38};
        expect_register(sample[index], 16'h0000, what);
      end
  endtask

  // ------------------------------------------------------------------
  // common steps of the tests

  task automatic read_identity();
    logic [15:0] value;
    reg_read(REG_ID, value);
    if (value[11:0] !== 12'h001 || value[15:12] < 4'd2 || value[15:12] > 4'd6)
      fail($sformatf("ID reads %h", value));
    else
      cpc = int'(value[15:12]);
    shadow_limit = 16'(cpc);
    note($sformatf("ID %h, CLUSTERS_PER_CROSSING %0d", value, cpc));
  endtask

  // run with a given latency, window 16 and the full cluster limit
  task automatic quick_start(input int latency);
    configure(latency, 16, cpc, !settings_written);
    settings_written = 1;
    start_run();
  endtask

  // set run without polling STATUS: hits are sent only after the measured end of its clear
  task automatic fast_start();
    reg_write(REG_CTRL, 16'h0001);
    shadow_run = 1;
    wait_crossings(clear_accept_delay);
  endtask

  // one pair sent soon, its record checked exactly
  task automatic pair_check(input string what, input int strip);
    logic [31:0] value;
    u_checker.start(u_checker.EXACT);
    queue_pair(strip, crossing_now() + 12'd8, pair_back, 5'd9, 3, value);
    wait_drivers(100);
    wait_records(int'(shadow_latency) + 60);
    expect_all_records(what);
    wait_crossings(10);
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // an SPI frame with a pair whose first beats are sampled delay bunch cycles after the edge at which
  // SCK rises for the 32nd time; returns the pair's record
  task automatic frame_with_pair(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                                 input int delay, input int strip, output logic [31:0] pair_value);
    logic [15:0] unused;
    fork
      u_spi.transfer(op, address, data, unused);
      begin
        do
          @(posedge spi_sck);
        while (u_spi.rising_edges != 32);
        queue_pair(strip, 12'(u_spi.edge32_count + delay) + crossing_base, pair_back, 5'd17, -2, pair_value, 0);
      end
    join
  endtask

  // first bunch cycle after the last SCK edge of a clear command at which a pair is taken
  int clear_accept_delay = 12;

  task automatic measure_clear_end();
    logic [31:0] value;
    int first;
    int taken;
    int unit_hits[2];
    logic [15:0] count;
    note("datapath clear: a pair swept over the end of the clear");
    quick_start(16);
    reg_command(CMD_COUNTER_RESET);
    first = -1;
    taken = 0;
    unit_hits = '{0, 0};
    for (int delay = 4; delay <= 14; delay++) begin
      u_checker.start(u_checker.SUBSEQUENCE);
      frame_with_pair(OP_COMMAND, CMD_CLEAR, 16'h0000, delay, (delay * 5) % 64, value);
      u_checker.expect_record(value);
      wait_drivers(100);
      wait_crossings(50);
      if (u_checker.position == 1) begin
        taken = taken + 1;
        unit_hits[((delay * 5) % 64) / 32] += 1;
        if (first < 0)
          first = delay;
      end else if (first >= 0) begin
        fail($sformatf("clear: pair %0d cycles after the command lost, one at %0d cycles was taken", delay, first));
      end
    end
    u_checker.start(u_checker.NONE_ALLOWED);
    if (first < 4 || first > 14) begin
      fail($sformatf("clear: first pair taken %0d cycles after the command, expected 4 to 14", first));
    end else begin
      clear_accept_delay = first;
      note($sformatf("datapath clear: hits taken from bunch cycle %0d after the last SCK edge of the command", first));
    end
    snapshot();
    if (first < 0) begin
      read_counters();
      note($sformatf("clear: no pair taken; PAIRS %0d %0d, LATE %0d, FUTURE %0d, MERGE_DROPPED %0d, TAG_MISMATCH %0d, RECORDS %0d",
                     counter(REG_PAIRS), counter(REG_PAIRS + 8'd1), counter_sum(REG_LATE, 4), counter_sum(REG_FUTURE, 4),
                     counter_sum(REG_MERGE_DROPPED, 4), counter_sum(REG_TAG_MISMATCH, 4), counter(REG_RECORDS)));
    end
    for (int port = 0; port < 4; port++)
      expect_register(REG_HITS + 8'(port), 16'(unit_hits[port % 2]), "hits around the end of a clear");
    expect_register(REG_PAIRS, 16'(unit_hits[0]), "pairs around the end of a clear");
    expect_register(REG_TDC_FRAMING, 16'h0000, "framing around the end of a clear");
  endtask

  // Send the first hit of every port after the chip reset with the run bit at 0. No partial hit may be
  // held from before the reset, so none is abandoned, and TDC_SKEW follows each hit.
  task automatic first_hits_after_reset(input string what);
    logic [15:0] value;
    logic [11:0] n_send;
    int skew;
    note($sformatf("%s: first hit of every port with the run bit at 0", what));
    sync_crossing();
    n_send = crossing_now() + 12'd8;
    for (int port = 0; port < 4; port++)
      drive_hit(port, n_send, hit_word(5 + 9 * port, n_send - 12'd6, 5'(3 * port)));
    wait_drivers(100);
    wait_crossings(4);
    for (int port = 0; port < 4; port++) begin
      expect_register(REG_TDC_FRAMING + 8'(port), 16'h0000, {what, ", first hit"});
      reg_read(REG_TDC_SKEW + 8'(port), value);
      skew = int'(signed'(value[7:0]));
      if (skew < -10 || skew > -8)
        fail($sformatf("%s: TDC_SKEW[%0d] reads %0d after a hit 6 crossings old", what, port, skew));
    end
  endtask

  // rst_n low for exactly the minimum length, released 1 ns after a clk_bunch edge
  longint reset_release_edge = 0;

  task automatic chip_reset_aligned();
    u_jtag.park();
    @(posedge clk_bunch);
    #($ceil(RESET_MIN_NS / bunch_period) * bunch_period + 1.0 - RESET_MIN_NS);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reset_release_edge = longint'(bunch_count);
    shadow_reset();
  endtask

  // rst_n low for the minimum length from now
  task automatic chip_reset_now();
    u_jtag.park();
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reset_release_edge = longint'(bunch_count);
    shadow_reset();
  endtask

  // records may leave until rst_n falls, none after it
  task automatic chip_reset_quiet();
    fork
      chip_reset_aligned();
      begin
        @(negedge rst_n);
        u_checker.start(u_checker.NONE_ALLOWED);
      end
    join
  endtask

  // crossing counter after a chip reset, from the release edge and the delay measured once
  int reset_crossing_delay = -1;

  task automatic crossing_after_reset();
    if (reset_crossing_delay < 0) begin
      sync_crossing();
      reset_crossing_delay = int'(12'(-(12'(reset_release_edge) + crossing_base)));
      note($sformatf("chip reset: n is 0 at bunch edge %0d after the release", reset_crossing_delay));
    end else begin
      crossing_base = 12'(-(reset_release_edge + reset_crossing_delay));
      end
  endtask

  // the chip answers a frame whose CS_N falls 3 bunch cycles after rst_n rises, and the TAP moves on the
  // first TCK edge after its reset synchronizer lets go
  task automatic chip_reset_with_access(input string what);
    logic [15:0] value;
    u_monitor.cut_allowed = 1;
    flush_drivers();
    chip_reset_quiet();
    fork
      begin
        repeat (3)
          @(posedge clk_bunch);
        u_spi.read(REG_ID, value);
        if (value !== {4'(cpc), 12'h001})
          fail($sformatf("%s: ID read 3 cycles after the reset reads %h", what, value));
      end
      begin
        repeat (u_jtag.reset_hold_edges)
          @(posedge tck);
        u_jtag.step(1'b0);
        tap_idcode({what, ", first TAP access"});
      end
    join
    u_monitor.cut_allowed = 0;
  endtask

  // after a chip reset: set run with a pair in the first cycle after its clear
  task automatic restart_with_access(input string what, input int strip);
    logic [31:0] value;
    crossing_after_reset();
    u_checker.start(u_checker.EXACT);
    frame_with_pair(OP_WRITE, REG_CTRL, 16'h0001, clear_accept_delay, strip, value);
    shadow_run = 1;
    u_checker.expect_record(value);
    wait_drivers(100);
    wait_records(100 + 60);
    expect_all_records({what, ": pair in the first cycle after the clear of the run bit"});
    wait_crossings(10);
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // a clear command with a pair in the first cycle after it, while old traffic drains or is cut
  task automatic clear_with_access(input string what, input int strip);
    logic [31:0] value;
    logic [15:0] unused;
    fork
      u_spi.transfer(OP_COMMAND, CMD_CLEAR, 16'h0000, unused);
      begin
        do
          @(posedge spi_sck);
        while (u_spi.rising_edges != 32);
        flush_drivers();
        u_monitor.cut_allowed = 1;
        queue_pair(strip, 12'(u_spi.edge32_count + clear_accept_delay) + crossing_base, pair_back, 5'd21, 5, value, 0);
        repeat (clear_accept_delay + 1)
          @(posedge clk_bunch);
        u_monitor.cut_allowed = 0;
        u_checker.start(u_checker.EXACT);
        u_checker.expect_record(value);
      end
    join
    wait_drivers(100);
    wait_records(int'(shadow_latency) + 60);
    expect_all_records({what, ": pair in the first cycle after the clear"});
    wait_crossings(10);
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // a stream whose records are checked as a subsequence, for traffic that a reset will cut
  task automatic start_cut_stream(input int count, input int spacing, input int strip_start);
    u_checker.start(u_checker.SUBSEQUENCE);
    queue_stream(count, spacing, strip_start, crossing_now() + 12'd8);
  endtask

  // wait for the falling clk_bunch edge before the rising edge that samples crossing n, then delay
  task automatic wait_before_crossing(input logic [11:0] n, input real delay_ns);
    do
      @(negedge clk_bunch);
    while (crossing_now() != n - 12'd1);
    #(delay_ns);
  endtask

  // ------------------------------------------------------------------
  // full load

  task automatic test_full_load();
    int busiest;
    int sent;
    real cycles;
    run_case("full_load", 1);
    busiest = 0;
    for (int port = 1; port < 4; port++)
      if (driver_sent(port) > driver_sent(busiest))
        busiest = port;
    sent = driver_sent(busiest);
    case (busiest)
      0: cycles = real'(u_tdc0.last_core - u_tdc0.first_core);
      1: cycles = real'(u_tdc1.last_core - u_tdc1.first_core);
      2: cycles = real'(u_tdc2.last_core - u_tdc2.first_core);
      default: cycles = real'(u_tdc3.last_core - u_tdc3.first_core);
    endcase
    for (int port = 0; port < 4; port++) begin
      if (counter(REG_HITS + 8'(port)) != driver_sent(port))
        fail($sformatf("full load: HITS[%0d] %0d of %0d sent", port, counter(REG_HITS + 8'(port)), driver_sent(port)));
      if (counter(REG_TDC_OVERFLOW + 8'(port)) != 0)
        fail($sformatf("full load: TDC_OVERFLOW[%0d] is %0d", port, counter(REG_TDC_OVERFLOW + 8'(port))));
    end
    for (int bank = 0; bank < 4; bank++)
      if (counter(REG_MERGE_DROPPED + 8'(bank)) != 0)
        fail($sformatf("full load: MERGE_DROPPED[%0d] is %0d", bank, counter(REG_MERGE_DROPPED + 8'(bank))));
    if (counter(REG_RECORD_QUEUE_DROPPED) != 0 || counter(REG_DERAND_DROPPED) != 0)
      fail($sformatf("full load: RECORD_QUEUE_DROPPED %0d, DERAND_DROPPED %0d", counter(REG_RECORD_QUEUE_DROPPED),
                     counter(REG_DERAND_DROPPED)));
    if (sent < 2) begin
      fail("full load: fewer than two hits at the busiest port");
    end else begin
      note($sformatf("busiest port %0d: %0d hits over %0.0f core cycles", busiest, sent, cycles));
      $display("FIGURE tdc_hit_cycles %0.2f", cycles / real'(sent - 1));
    end
    $display("FIGURE readout_cycles %0d", counter(REG_READOUT_MAX));
  endtask
  // ------------------------------------------------------------------
  // resets

  // chip reset started in core-cycle steps over one hit's beats and its FIFO crossing into clk_core
  task automatic sweep_chip_reset_over_hit();
    logic [11:0] n_send;
    note("resets: chip reset swept over a hit crossing into clk_core");
    for (int step = 0; step < 12; step++) begin
      crossing_after_reset();
      fast_start();
      u_checker.start(u_checker.NONE_ALLOWED);
      n_send = crossing_now() + 12'd6;
      drive_hit(port_of(40, 1), n_send - 12'd3, hit_word(40, n_send - 12'd8, 5'd4));
      drive_hit(port_of(40, 0), n_send, hit_word(40, n_send - 12'd8, 5'd6));
      wait_before_crossing(n_send, bunch_period / 2.0 + real'(step) * core_period + 0.3);
      u_monitor.cut_allowed = 1;
      chip_reset_now();
      wait_crossings(2);
      u_monitor.cut_allowed = 0;
      flush_drivers();
    end
    crossing_after_reset();
    fast_start();
    pair_check("after the chip reset sweep over a hit", 13);
  endtask

  // datapath clear swept in bunch-cycle steps over one hit
  task automatic sweep_clear_over_hit();
    logic [31:0] swept;
    logic [31:0] access;
    logic [15:0] unused;
    logic [11:0] edge32;
    note("resets: datapath clear swept over a hit crossing into clk_core");
    quick_start(16);
    for (int step = -2; step <= 5; step++) begin
      u_checker.start(u_checker.SUBSEQUENCE);
      fork
        u_spi.transfer(OP_COMMAND, CMD_CLEAR, 16'h0000, unused);
        begin
          @(negedge spi_cs_n);
          edge32 = 12'(u_spi.predicted_edge32) + crossing_base;
          queue_pair(45, edge32 + 12'(step), pair_back, 5'd8, 2, swept, 0);
          do
            @(posedge spi_sck);
          while (u_spi.rising_edges != 32);
          if (12'(u_spi.edge32_count) + crossing_base != edge32)
            fail("bench: SPI frame timing differs from its prediction");
          queue_pair(7, edge32 + 12'(clear_accept_delay), pair_back, 5'd12, -3, access, 0);
          if (step < clear_accept_delay) begin
            u_checker.expect_record(swept);
            u_checker.expect_record(access);
          end else begin
            u_checker.expect_record(access);
            u_checker.expect_record(swept);
          end
        end
      join
      wait_drivers(100);
      wait_crossings(40);
      if (!in_history(access))
        fail($sformatf("clear at hit step %0d: the pair in the first cycle after the clear is missing", step));
      if (step >= clear_accept_delay && !in_history(swept))
        fail($sformatf("clear at hit step %0d: a pair after the clear is missing", step));
    end
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // crossings from a pair's first beat to its record's first beat
  int record_delay = 0;

  task automatic measure_record_delay();
    logic [31:0] value;
    logic [11:0] n_send;
    u_checker.start(u_checker.EXACT);
    n_send = crossing_now() + 12'd10;
    queue_pair(50, n_send, pair_back, 5'd5, 0, value);
    wait_records(int'(shadow_latency) + 100);
    expect_all_records("record timing reference");
    record_delay = int'(12'(u_monitor.start_crossing - n_send));
    note($sformatf("resets: a record starts %0d crossings after its pair at latency %0d", record_delay, shadow_latency));
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // chip reset started in two-core-cycle steps over a record crossing into clk_bunch and leaving
  task automatic sweep_chip_reset_over_record();
    logic [31:0] value;
    logic [11:0] n_send;
    note("resets: chip reset swept over a record crossing into clk_bunch");
    crossing_after_reset();
    fast_start();
    measure_record_delay();
    for (int step = -12; step <= 3; step += 3) begin
      u_checker.start(u_checker.SUBSEQUENCE);
      n_send = crossing_now() + 12'd10;
      queue_pair(50, n_send, pair_back, 5'd5, 0, value);
      wait_before_crossing(n_send + 12'(record_delay - 6), bunch_period / 2.0 + real'(18 + step) * core_period + 0.3);
      u_monitor.cut_allowed = 1;
      chip_reset_now();
      u_checker.start(u_checker.NONE_ALLOWED);
      wait_crossings(3);
      u_monitor.cut_allowed = 0;
      crossing_after_reset();
      fast_start();
    end
    pair_check("after the chip reset sweep over a record", 19);
  endtask

  // datapath clear swept in bunch-cycle steps over a record leaving through the derandomizer
  task automatic sweep_clear_over_record();
    logic [31:0] swept;
    logic [31:0] access;
    logic [15:0] unused;
    logic [11:0] edge32;
    int cuts;
    note("resets: datapath clear swept over a record crossing into clk_bunch");
    quick_start(16);
    measure_record_delay();
    cuts = u_monitor.cut_records;
    for (int step = -5; step <= 7; step++) begin
      u_checker.start(u_checker.SUBSEQUENCE);
      fork
        u_spi.transfer(OP_COMMAND, CMD_CLEAR, 16'h0000, unused);
        begin
          @(negedge spi_cs_n);
          edge32 = 12'(u_spi.predicted_edge32) + crossing_base;
          queue_pair(50, edge32 + 12'(step - record_delay), pair_back, 5'd5, 0, swept, 0);
          u_checker.expect_record(swept);
          do
            @(posedge spi_sck);
          while (u_spi.rising_edges != 32);
          u_monitor.cut_allowed = 1;
          queue_pair(30, edge32 + 12'(clear_accept_delay), pair_back, 5'd30, 1, access, 0);
          repeat (clear_accept_delay + 1)
            @(posedge clk_bunch);
          u_monitor.cut_allowed = 0;
          u_checker.start(u_checker.EXACT);
          u_checker.expect_record(access);
        end
      join
      wait_drivers(100);
      wait_records(16 + 60);
      expect_all_records($sformatf("clear at record step %0d", step));
      wait_crossings(5);
    end
    u_checker.start(u_checker.NONE_ALLOWED);
    cuts = u_monitor.cut_records - cuts;
    if (cuts == 0)
      fail("clear over a record: no record was on the pads when a clear started");
    else
      note($sformatf("resets: %0d records cut by the clear sweep", cuts));
  endtask

  // A memory test of pairing memory 0 started at each phase of a datapath clear command: the clear
  // is held while the test runs, the test ends with its flags clear, and no record leaves
  task automatic bist_over_clear(input int first_step, input int last_step);
    logic [7:0] previous;
    logic [11:0] status;
    logic [15:0] value;
    logic [15:0] unused;
    int polls;
    note("resets: memory test started at each phase of a datapath clear");
    quick_start(16);
    u_checker.start(u_checker.NONE_ALLOWED);
    u_jtag.step(1'b0);
    if (current_ir != IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    for (int step = first_step; step <= last_step; step++) begin

      // Start the clear frame step bunch cycles after a falling TCK edge, and update MBIST_CTRL on
      // the falling edge 34 TCK periods after it. The start reaches the bunch domain about eight
      // bunch cycles after the clear begins at step 2 and about three at step 7, so the steps cover
      // the clear from its request to just past its end.
      @(negedge tck);
      fork
        begin
          repeat (step)
            @(posedge clk_bunch);
          u_spi.transfer(OP_COMMAND, CMD_CLEAR, 16'h0000, unused);
        end
        begin
          repeat (21)
            @(negedge tck);
          mbist_control(8'h21, previous);
        end
      join
      if (previous !== 8'h00)
        fail($sformatf("clear step %0d: MBIST_CTRL captured %h before the start", step, previous));
      reg_read(REG_STATUS, value);
      if (!value[STATUS_BIST] || !value[STATUS_CLEARING])
        fail($sformatf("clear step %0d: STATUS %h while the memory test runs", step, value));

      // pairing memory 0 takes two March C- of 256 words
      #(march_ns(4) - 4000.0);
      polls = 0;
      do begin
        #(1000.0);
        mbist_status(status);
        polls = polls + 1;
      end while (!status[0] && polls < 20);
      if (status !== 12'h001)
        fail($sformatf("clear step %0d: MBIST_STATUS %b, expected done alone", step, status));
      mbist_control(8'h00, previous);
      wait_bist_left($sformatf("clear step %0d", step));
    end
    pair_check("after memory tests started during a clear", 37);
  endtask

  // In test mode rst_n drives every reset pin without its synchronizer, so the TAP leaves
  // Test-Logic-Reset on the first rising TCK edge after rst_n rises
  task automatic test_mode_reset();
    note("resets: chip reset in test mode");
    flush_drivers();
    u_monitor.enabled = 0;
    u_jtag.park();
    u_jtag.reset_hold_edges = 0;
    test_mode = 1'b1;

    // hold rst_n low for two TCK periods and check the outputs
    @(negedge tck);
    rst_n = 1'b0;
    @(negedge tck);
    #(1.0);
    if (rec_d !== 16'h0000 || rec_frame !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("test mode: outputs rec_d %h, rec_frame %b, spi_miso %b while rst_n is low", rec_d, rec_frame,
                     spi_miso));

    // release rst_n 20 ns after a falling TCK edge, with TMS already low for the next rising edge
    fork
      u_jtag.step(1'b0);
      begin
        @(negedge tck);
        #(20.0);
        rst_n = 1'b1;
      end
    join
    shadow_reset();
    tap_idcode("test mode, TAP access from the first TCK edge after the reset");
    tap_instruction(IR_BYPASS);
    begin
      logic [63:0] data;
      u_jtag.shift_dr(16, 64'h3C5A, data);
      if (data[15:0] !== 16'h78B4)
        fail($sformatf("test mode: BYPASS shifts out %h", data[15:0]));
    end

    // back to operation through a chip reset
    u_jtag.reset_hold_edges = 2;
    test_mode = 1'b0;
    chip_reset_aligned();
    wait_crossings(4);
    u_monitor.enabled = 1;
  endtask

  task automatic test_resets();
    logic [15:0] unused;
    logic [63:0] data;
    logic [7:0] previous;
    first_hits_after_reset("resets");
    set_idle_noise(1);
    measure_clear_end();

    // datapath clear alone in mid-traffic, then the model's short case
    note("resets: datapath clear in mid-traffic");
    start_cut_stream(30, 4, 3);
    wait_crossings(70);
    clear_with_access("clear in mid-traffic", 22);

    // chip reset alone in mid-traffic
    note("resets: chip reset in mid-traffic");
    quick_start(16);
    start_cut_stream(30, 4, 5);
    wait_crossings(70 + int'($urandom % 20));
    chip_reset_with_access("chip reset in mid-traffic");
    check_reset_values("after a chip reset in mid-traffic", 1);
    restart_with_access("chip reset in mid-traffic", 41);

    // TAP reset alone in mid-traffic leaves the datapath alone
    note("resets: TAP reset in mid-traffic");
    quick_start(16);
    reg_command(CMD_COUNTER_RESET);
    u_checker.start(u_checker.EXACT);
    queue_stream(40, 4, 9, crossing_now() + 12'd8);
    fork
      begin
        wait_drivers(400);
        wait_records(16 + 60);
        expect_all_records("TAP reset in mid-traffic");
      end
      begin
        u_jtag.step(1'b0);
        tap_instruction(IR_BYPASS);
        u_jtag.random_walk(17);
        u_jtag.reset_tap();
        u_jtag.step(1'b0);
        current_ir = IR_IDCODE;
        tap_idcode("first access after a TAP reset");
      end
    join
    snapshot();
    expect_register(REG_RECORDS, 16'd40, "TAP reset in mid-traffic");
    u_checker.start(u_checker.NONE_ALLOWED);

    // all three together at their minimum lengths: the clear command ends inside the chip reset
    note("resets: chip reset, TAP reset and datapath clear together");
    quick_start(16);
    start_cut_stream(30, 4, 11);
    wait_crossings(40);
    u_monitor.cut_allowed = 1;
    fork
      u_spi.transfer(OP_COMMAND, CMD_CLEAR, 16'h0000, unused);
      begin
        @(negedge spi_cs_n);
        wait_before_crossing(12'(u_spi.predicted_edge32) + crossing_base - 12'd10, 0.0);
        fork
          u_jtag.reset_tap();
          begin
            #(150.0);
            flush_drivers();
            chip_reset_quiet();
          end
        join
      end
    join
    u_monitor.cut_allowed = 0;
    repeat (u_jtag.reset_hold_edges)
      @(posedge tck);
    u_jtag.step(1'b0);
    tap_idcode("after all three resets");
    check_reset_values("after all three resets", 0);
    restart_with_access("after all three resets", 54);

    // from a random start state: settings, traffic, TAP state and a running memory test
    note("resets: chip reset from a random start state");
    configure(16 + int'($urandom % 485), 16 + int'($urandom % 200), 1 + int'($urandom % cpc));
    set_offset(int'($urandom % 128), 8'($urandom));
    reg_write(REG_XING_LOAD, 16'($urandom));
    start_run();
    u_checker.start(u_checker.IGNORE);
    queue_stream(20, 3 + int'($urandom % 4), int'($urandom % 64), crossing_now() + 12'd8);
    u_jtag.step(1'b0);
    tap_instruction(IR_MBIST_CTRL);
    u_jtag.shift_dr(8, {56'h0, 8'($urandom) | 8'h01}, data);
    u_jtag.random_walk(3 + int'($urandom % 9));
    wait_crossings(int'($urandom % 60));
    chip_reset_with_access("random start");
    expect_register(REG_STATUS, 16'h0000, "STATUS after a chip reset from a random start");
    tap_instruction(IR_MBIST_CTRL);
    mbist_control(8'h00, previous);
    if (previous !== 8'h00)
      fail($sformatf("MBIST_CTRL holds %h after a chip reset", previous));
    restart_with_access("random start", 60);

    note("resets: datapath clear from a random start state");
    start_cut_stream(30, 3 + int'($urandom % 4), int'($urandom % 64));
    wait_crossings(30 + int'($urandom % 60));
    clear_with_access("clear from a random start state", 33);

    note("resets: TAP reset from a random start state");
    u_jtag.random_walk(20 + int'($urandom % 20));
    u_jtag.reset_tap();
    u_jtag.step(1'b0);
    current_ir = IR_IDCODE;
    tap_idcode("TAP reset from a random state");

    test_mode_reset();
    bist_over_clear(2, 7);

    // transfers between clocks
    chip_reset_aligned();
    sweep_chip_reset_over_hit();
    sweep_clear_over_hit();
    chip_reset_aligned();
    sweep_chip_reset_over_record();
    sweep_clear_over_record();

    // the model's short case at the end
    run_case(SHORT_CASE, 0, COUNTERS_PORTS);
  endtask
  // ------------------------------------------------------------------
  // SPI and registers

  task automatic write_and_expect(input logic [7:0] address, input logic [15:0] value, input logic [15:0] expected,
                                  input string what);
    reg_write(address, value);
    expect_register(address, expected, what);
  endtask

  task automatic check_xing_running(input string what);
    logic [15:0] value;
    logic [11:0] estimate;
    int difference;
    reg_read(REG_XING, value);
    estimate = 12'(u_spi.edge16_count + XING_READ_DELAY) + crossing_base;
    difference = int'(12'(value[11:0] - estimate));
    if (difference > 2048)
      difference = difference - 4096;
    if (difference > 2 || difference < -2)
      fail($sformatf("%s: XING reads %0d, the crossing count is %0d", what, value[11:0], estimate));
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] unused;
    logic [15:0] snap[7];
    logic [11:0] tdc_base;
    logic [11:0] n_send;
    logic [31:0] pair_value;
    int records_before;
    int hits_before[4];
    int hits_after[4];
    int pairs_unit[2];
    int skew;
    real phase;
    int offset_indices[8] = '{0, 31, 32, 63, 64, 95, 96, 127};

    // reset values and unmapped addresses
    note("spi: reset values");
    check_reset_values("after the chip reset", 0);
    first_hits_after_reset("spi");
    expect_register(8'h39, 16'h0000, "unmapped address 0x39");
    expect_register(8'hC0, 16'h0000, "unmapped address 0xC0");
    sync_crossing();
    check_xing_running("crossing counter after the reset");

    // limits and unused bits
    note("spi: register writes and limits");
    write_and_expect(REG_LATENCY, 16'd0, 16'd16, "LATENCY 0");
    write_and_expect(REG_LATENCY, 16'd501, 16'd500, "LATENCY 501");
    write_and_expect(REG_LATENCY, 16'd17, 16'd17, "LATENCY 17");
    write_and_expect(REG_WINDOW, 16'hABCD, 16'h00CD, "WINDOW with unused bits");
    write_and_expect(REG_CLUSTER_LIMIT, 16'd0, 16'd1, "CLUSTER_LIMIT 0");
    write_and_expect(REG_CLUSTER_LIMIT, 16'd7, 16'(cpc), "CLUSTER_LIMIT 7");
    write_and_expect(REG_XING_LOAD, 16'hFFFF, 16'h0FFF, "XING_LOAD with unused bits");
    write_and_expect(REG_CTRL, 16'hFFFE, 16'h0000, "CTRL unused bits");
    shadow_latency = 16'd17;
    shadow_window = 16'h00CD;
    shadow_limit = 16'(cpc);
    shadow_xing_load = 16'h0FFF;

    // read-only and unmapped registers ignore writes
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_HITS, 16'h1234);
    reg_write(8'h3A, 16'hFFFF);
    expect_register(REG_STATUS, 16'h0000, "STATUS after a write");
    expect_register(REG_ID, {4'(cpc), 12'h001}, "ID after a write");
    expect_register(REG_HITS, 16'h0000, "HITS after a write");
    expect_register(8'h3A, 16'h0000, "unmapped 0x3A after a write");

    // frames that must have no effect, and extra edges
    u_spi.transfer(OP_IGNORED, REG_WINDOW, 16'h0055, unused);
    u_spi.transfer(OP_WRITE, REG_WINDOW, 16'h0033, unused, 31);
    expect_register(REG_WINDOW, 16'h00CD, "WINDOW after an ignored operation and a frame cut at 31 edges");
    u_spi.transfer(OP_COMMAND, CMD_XING_LOAD, 16'h0000, unused, 30);
    reg_command(8'h07);
    check_xing_running("XING after a cut load command and an unknown command");
    u_spi.transfer(OP_WRITE, REG_WINDOW, 16'h0010, unused, 32, 5);
    u_spi.transfer(OP_READ, REG_WINDOW, 16'h0000, value, 32, 3);
    if (value !== 16'h0010)
      fail($sformatf("WINDOW written and read with extra SCK edges reads %h", value));
    shadow_window = 16'h0010;

    // cut a read of XING_LOAD after its 20th edge, while bits 11:0 are still to be sent; MISO stays 0
    // through the next frames until their own read data
    u_spi.transfer(OP_READ, REG_XING_LOAD, 16'h0000, unused, 20);
    write_and_expect(REG_WINDOW, 16'h0011, 16'h0011, "WINDOW after a read cut at 20 edges");
    reg_write(REG_WINDOW, 16'h0010);

    // offsets at the ends of each table, -128 at end A and +127 at end B, junk in the unused high byte,
    // then pairs on those strips
    note("spi: offsets");
    for (int index = 0; index < 8; index++) begin
      logic [7:0] offset;
      offset = (offset_indices[index] % 64 < 32) ? 8'h80 : 8'h7F;
      reg_write(offset_address(offset_indices[index]), {8'hA5, offset});
      shadow_offset[offset_indices[index]] = offset;
    end
    for (int index = 0; index < 8; index++)
      expect_register(offset_address(offset_indices[index]), {8'h00, shadow_offset[offset_indices[index]]},
                      $sformatf("offset %0d", offset_indices[index]));
    quick_start(40);
    pair_back = 14;
    u_checker.start(u_checker.EXACT);
    for (int index = 0; index < 8; index++) begin
      int strips[8] = '{0, 31, 32, 63, 0, 31, 32, 63};
      queue_pair(strips[index], crossing_now() + 12'd8 + 12'(3 * index), pair_back, 5'(index * 3), index - 4, pair_value);
    end
    wait_drivers(200);
    wait_records(40 + 100);
    expect_all_records("pairs on strips with offsets");

    // settings refused while running
    note("spi: refused writes");
    reg_write(REG_LATENCY, 16'd77);
    expect_register(REG_STATUS, 16'h0009, "STATUS after a refused write");
    reg_write(REG_WINDOW, 16'd3);
    reg_write(offset_address(70), 16'h0011);
    reg_write(REG_XING_LOAD, 16'h0123);
    expect_register(REG_LATENCY, 16'd40, "LATENCY after a refused write");
    expect_register(REG_WINDOW, 16'd16, "WINDOW after a refused write");
    expect_register(offset_address(70), {8'h00, shadow_offset[70]}, "offset after a refused write");
    expect_register(REG_XING_LOAD, 16'h0FFF, "XING_LOAD after a refused write");
    reg_write(REG_CTRL, 16'h0001);
    expect_register(REG_STATUS, 16'h0001, "STATUS after a CTRL write");
    reg_command(CMD_XING_LOAD);
    check_xing_running("XING after a load command while running");

    // snapshots while counting
    note("spi: snapshot during traffic");
    reg_command(CMD_COUNTER_RESET);
    u_checker.start(u_checker.EXACT);
    restart_driver_counts();
    queue_stream(60, 3, 2, crossing_now() + 12'd8);
    pairs_unit = '{0, 0};
    for (int index = 0; index < 60; index++)
      pairs_unit[((2 + 7 * index) % 64) / 32] += 1;
    wait_crossings(60);
    fork
      reg_command(CMD_SNAPSHOT);
      begin
        do
          @(posedge spi_sck);
        while (u_spi.rising_edges != 32);
        for (int port = 0; port < 4; port++)
          hits_before[port] = driver_sent(port);
        records_before = u_checker.received;
        repeat (12)
          @(posedge clk_bunch);
        for (int port = 0; port < 4; port++)
          hits_after[port] = driver_sent(port);
      end
    join
    for (int index = 0; index < 4; index++)
      reg_read(REG_HITS + 8'(index), snap[index]);
    reg_read(REG_PAIRS, snap[4]);
    reg_read(REG_PAIRS + 8'd1, snap[5]);
    reg_read(REG_RECORDS, snap[6]);
    for (int port = 0; port < 4; port++)
      if (int'(snap[port]) > hits_after[port] || int'(snap[port]) + 4 < hits_before[port])
        fail($sformatf("snapshot during traffic: HITS[%0d] %0d with %0d to %0d hits sent", port, snap[port],
                       hits_before[port], hits_after[port]));
    if (snap[4] > snap[0] || snap[4] > snap[2] || snap[5] > snap[1] || snap[5] > snap[3])
      fail($sformatf("snapshot during traffic: PAIRS %0d %0d above HITS %0d %0d %0d %0d", snap[4], snap[5],
                     snap[0], snap[1], snap[2], snap[3]));
    if (int'(snap[6]) < records_before || snap[6] > snap[4] + snap[5] || snap[6] == 0)
      fail($sformatf("snapshot during traffic: RECORDS %0d with %0d records seen and %0d pairs", snap[6],
                     records_before, snap[4] + snap[5]));
    wait_drivers(400);
    wait_records(20 + 100);
    expect_all_records("pairs with a snapshot");

    // framing errors on the second and third beat of each port, then totals, then the counter reset
    note("spi: framing errors, totals and the counter reset");
    for (int port = 0; port < 4; port++) begin
      int strip;
      strip = 32 * (port % 2) + 3 + 6 * port;
      n_send = crossing_now() + 12'd8;
      drive_hit(port, n_send, hit_word(strip, n_send - 12'd10, 5'd3), 1);
      queue_pair(strip, n_send + 12'd1, pair_back, 5'd6, 2, pair_value);
      drive_hit(port, n_send + 12'd20, hit_word(strip + 4, n_send + 12'd10, 5'd3), 2);
      queue_pair(strip + 4, n_send + 12'd22, pair_back, 5'd6, -2, pair_value);
      pairs_unit[port % 2] += 2;
      wait_drivers(200);
    end
    wait_records(20 + 100);
    expect_all_records("pairs after framing errors");
    snapshot();
    for (int index = 0; index < 12; index++) begin
      int expected;
      int address;
      logic [7:0] totals[12] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h37, 8'h38};
      address = int'(totals[index]);
      reg_read(totals[index], value);
      counters[address - COUNTER_FIRST] = int'(value);
      expected = 0;
      if (address >= REG_HITS && address < REG_HITS + 4)
        expected = driver_sent(address - REG_HITS) - 2;
      if (address >= REG_TDC_FRAMING && address < REG_TDC_FRAMING + 4)
        expected = 2;
      if (address == REG_PAIRS || address == REG_PAIRS + 1)
        expected = pairs_unit[address - REG_PAIRS];
      if (address == REG_RECORDS)
        expected = 68;
      if (address == REG_READOUT_MAX)
        expected = (value >= 1 && value <= 10) ? int'(value) : -1;
      if (int'(value) != expected)
        fail($sformatf("counters after traffic: %s is %0d, expected %0d", counter_name(address), value, expected));
    end
    reg_command(CMD_COUNTER_RESET);
    snapshot();
    for (int index = 0; index < 12; index++) begin
      logic [7:0] totals[12] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h37, 8'h38};
      expect_register(totals[index], 16'h0000, "after the counter reset");
    end

    // TDCs whose crossing numbers run 100 ahead of the chip's: their pairs are extended 256 crossings back
    note("spi: TDCs ahead of the crossing counter, then aligned by XING_LOAD");
    configure(100, 16, cpc);
    start_run();
    tdc_base = crossing_base + 12'd100;
    u_checker.start(u_checker.NONE_ALLOWED);
    for (int index = 0; index < 4; index++) begin
      int strips[4] = '{6, 22, 38, 54};
      queue_pair(strips[index], crossing_now() + 12'd8 + 12'(3 * index), -94, 5'd10, 0, pair_value, 0);
    end
    wait_drivers(100);
    wait_crossings(20);
    for (int port = 0; port < 4; port++) begin
      reg_read(REG_TDC_SKEW + 8'(port), value);
      skew = int'(signed'(value[7:0]));
      if (skew < 90 || skew > 94)
        fail($sformatf("TDC_SKEW[%0d] reads %0d for TDCs 100 crossings ahead", port, skew));
    end
    snapshot();
    for (int bank = 0; bank < 4; bank++)
      expect_register(REG_LATE + 8'(bank), 16'd1, "pairs from TDCs ahead of the counter");

    // load the TDCs' count: the write and the load command go back to back, so the command's last
    // SCK edge comes 261 bunch cycles after the current edge
    stop_run();
    begin
      logic [63:0] planned_edge;
      planned_edge = bunch_count + 64'd261;
      shadow_xing_load = {4'h0, 12'(planned_edge + XING_READ_DELAY) + tdc_base};
      reg_write(REG_XING_LOAD, shadow_xing_load);
      reg_command(CMD_XING_LOAD);
      if (u_spi.edge32_count != longint'(planned_edge))
        fail($sformatf("bench: load command edge %0d, planned %0d", u_spi.edge32_count, planned_edge));
    end
    start_run();
    skew = int'(12'(crossing_base - tdc_base));
    if (skew > 2048)
      skew = skew - 4096;
    if (skew > 2 || skew < -2)
      fail($sformatf("crossing counter %0d crossings from the value loaded", skew));
    else
      note($sformatf("spi: crossing counter loaded within %0d crossings of the TDCs' count", skew));
    u_checker.start(u_checker.EXACT);
    for (int index = 0; index < 4; index++) begin
      int strips[4] = '{6, 22, 38, 54};
      queue_pair(strips[index], crossing_now() + 12'd8 + 12'(3 * index), 6 + skew, 5'd10, 0, pair_value);
    end
    wait_drivers(100);
    wait_records(100 + 60);
    expect_all_records("pairs after aligning the crossing counter");
    for (int port = 0; port < 4; port++) begin
      reg_read(REG_TDC_SKEW + 8'(port), value);
      skew = int'(signed'(value[7:0]));
      if (skew < -10 || skew > -6)
        fail($sformatf("TDC_SKEW[%0d] reads %0d after the counter was aligned", port, skew));
    end

    // SPI at the highest SCK with its phase swept against clk_bunch
    note("spi: SCK phase swept against clk_bunch");
    stop_run();
    for (int step = 0; step < 5; step++) begin
      logic [7:0] pattern;
      if (step == 0)
        phase = 0.05;
      else if (step == 4)
        phase = bunch_period - 0.05;
      else
        phase = real'(step) * bunch_period / 4.0;
      u_spi.phase_ns = phase;
      pattern = 8'(step * 29 + 85);
      write_and_expect(REG_WINDOW, {8'h00, pattern}, {8'h00, pattern}, $sformatf("SCK phase %0.2f ns", phase));
    end
    u_spi.phase_ns = -1.0;
    u_spi.half_cycles = 3;
    expect_register(REG_ID, {4'(cpc), 12'h001}, "slower SCK");
    u_spi.half_cycles = 2;
    reg_write(REG_WINDOW, 16'd16);
    shadow_window = 16'd16;

    // every offset register with its own value, junk in the high byte, then all read back
    note("spi: all 128 offsets written with distinct values and read back");
    for (int index = 0; index < 128; index++) begin
      reg_write(offset_address(index), {8'hC3, 8'(index * 37 + 11)});
      shadow_offset[index] = 8'(index * 37 + 11);
    end
    for (int index = 0; index < 128; index++)
      expect_register(offset_address(index), {8'h00, shadow_offset[index]}, $sformatf("offset %0d of 128", index));
  endtask
  // ------------------------------------------------------------------
  // TAP and memory BIST

  // start a memory test and wait for done
  task automatic run_mbist(input logic [6:0] select, input string what);
    logic [7:0] previous;
    logic [11:0] status;
    logic [11:0] again;
    logic [15:0] value;
    real started;
    int polls;
    mbist_control({select, 1'b1}, previous);
    if (previous !== 8'h00)
      fail($sformatf("%s: MBIST_CTRL captured %h before the start", what, previous));
    started = $realtime;
    mbist_status(status);
    if (status[0] || !status[1])
      fail($sformatf("%s: MBIST_STATUS %b just after the start, expected busy", what, status));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_BIST] || !value[STATUS_CLEARING])
      fail($sformatf("%s: STATUS %h while the memory test runs", what, value));
    polls = 0;
    do begin
      wait_crossings(800);
      mbist_status(status);
      polls = polls + 1;
    end while (!status[0] && polls < 40);
    if (!status[0]) begin
      fail($sformatf("%s: memory test not done after %0.1f us", what, ($realtime - started) / 1000.0));
    end else begin
      note($sformatf("%s: done within %0.1f us, MBIST_STATUS %b", what, ($realtime - started) / 1000.0, status));
      if (status[11:2] !== 10'b0)
        fail($sformatf("%s: fail flags %b", what, status[11:2]));
      if (status[1])
        fail($sformatf("%s: busy with done", what));
    end
    mbist_status(again);
    if (again !== status)
      fail($sformatf("%s: MBIST_STATUS moved from %b to %b after done", what, status, again));
    mbist_control(8'h00, previous);
    if (previous !== {select, 1'b1})
      fail($sformatf("%s: MBIST_CTRL captured %h, expected %h", what, previous, {select, 1'b1}));
    wait_bist_left(what);
  endtask

  // STATUS shows the test left and its clear ended
  task automatic wait_bist_left(input string what);
    logic [15:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls = polls + 1;
    end while ((value[STATUS_BIST] || value[STATUS_CLEARING]) && polls < 5);
    if (value[STATUS_BIST] || value[STATUS_CLEARING])
      fail($sformatf("%s: STATUS %h after leaving the memory test", what, value));
  endtask

  // shortest March C- of one macro: ten operations per word, port A and then port B, each on its clock
  function automatic real march_ns(input int macro);
    if (macro < 4)
      return 10.0 * 512.0 * core_period;
    if (macro < 6)
      return 2.0 * 10.0 * 256.0 * core_period;
    return 10.0 * 512.0 * (core_period + bunch_period);
  endfunction

  // one macro alone: done must not rise before its March C- can have ended
  task automatic run_mbist_alone(input int macro);
    string what;
    logic [7:0] previous;
    logic [11:0] status;
    real started;
    real shortest;
    int polls;
    what = $sformatf("macro %0d alone", macro);
    shortest = march_ns(macro);
    started = $realtime;
    mbist_control({7'(1 << macro), 1'b1}, previous);
    mbist_status(status);

    // capture MBIST_STATUS about 1 us before the shortest test could end
    #(started + shortest - 1000.0 - $realtime);
    mbist_status(status);
    if (status[0] || !status[1])
      fail($sformatf("%s: MBIST_STATUS %b %0.1f us after the start, before its March C- of %0.1f us can end",
                     what, status, ($realtime - started) / 1000.0, shortest / 1000.0));
    polls = 0;
    do begin
      #(2000.0);
      mbist_status(status);
      polls = polls + 1;
    end while (!status[0] && polls < 40);
    if (!status[0])
      fail($sformatf("%s: not done %0.1f us after the start", what, ($realtime - started) / 1000.0));
    else if (status[11:1] !== 11'b0)
      fail($sformatf("%s: MBIST_STATUS %b at done", what, status));
    else
      note($sformatf("bist: %s done within %0.1f us, its March C- takes %0.1f us", what,
                     ($realtime - started) / 1000.0, shortest / 1000.0));
    mbist_control(8'h00, previous);
    wait_bist_left(what);
  endtask

  task automatic test_bist();
    logic [63:0] data;
    logic [7:0] previous;
    logic [11:0] status;
    logic [15:0] value;

    // identification and bypass
    note("bist: IDCODE, IR capture and BYPASS");
    u_jtag.step(1'b0);
    tap_idcode("IDCODE selected by the reset");
    tap_instruction(IR_IDCODE);
    tap_idcode("IDCODE instruction");
    for (int index = 0; index < 3; index++) begin
      logic [3:0] codes[3] = '{IR_BYPASS, 4'b0000, 4'b0101};
      tap_instruction(codes[index]);
      u_jtag.shift_dr(16, 64'hA5C3, data);
      if (data[15:0] !== 16'h4B86)
        fail($sformatf("BYPASS with instruction %b shifts out %h", codes[index], data[15:0]));
    end
    u_jtag.walk_pause_states();
    current_ir = 4'b0000;
    tap_instruction(IR_MBIST_CTRL);
    mbist_control(8'h00, previous);
    if (previous !== 8'h00)
      fail($sformatf("MBIST_CTRL captured %h after the chip reset", previous));
    mbist_status(status);
    if (status !== 12'h000)
      fail($sformatf("MBIST_STATUS %b before any test", status));

    // every macro at once, with pairs offered during the test
    note("bist: March C- on all seven macros");
    quick_start(16);
    reg_command(CMD_COUNTER_RESET);
    u_checker.start(u_checker.NONE_ALLOWED);
    fork
      run_mbist(7'h7F, "all macros");
      begin
        wait_crossings(300);
        queue_stream(4, 3, 6, crossing_now() + 12'd8);
        wait_drivers(100);
      end
    join
    snapshot();
    for (int port = 0; port < 4; port++)
      expect_register(REG_HITS + 8'(port), 16'd0, "hits offered during the memory test");
    pair_check("after the memory test", 12);

    // leave by a TAP reset in mid-test, then traffic against the model
    note("bist: TAP reset in mid-test");
    u_checker.start(u_checker.NONE_ALLOWED);
    mbist_control(8'hFF, previous);
    wait_crossings(600);
    mbist_status(status);
    if (!status[1] || status[0])
      fail($sformatf("MBIST_STATUS %b before the TAP reset", status));
    u_jtag.reset_tap();
    u_jtag.step(1'b0);
    current_ir = IR_IDCODE;
    tap_idcode("first access after a TAP reset in mid-test");
    wait_bist_left("TAP reset in mid-test");
    tap_instruction(IR_MBIST_CTRL);
    mbist_control(8'h00, previous);
    if (previous !== 8'h00)
      fail($sformatf("MBIST_CTRL holds %h after the TAP reset", previous));
    wait_crossings(100);
    run_case(SHORT_CASE, 0, COUNTERS_PORTS);

    // leave by a chip reset in mid-test
    note("bist: chip reset in mid-test");
    u_checker.start(u_checker.NONE_ALLOWED);
    mbist_control(8'hFF, previous);
    wait_crossings(300);
    chip_reset_with_access("chip reset in mid-test");
    expect_register(REG_STATUS, 16'h0000, "STATUS after a chip reset in mid-test");
    tap_instruction(IR_MBIST_CTRL);
    mbist_control(8'h00, previous);
    if (previous !== 8'h00)
      fail($sformatf("MBIST_CTRL holds %h after a chip reset", previous));
    quick_start(16);
    wait_crossings(100);
    pair_check("after a chip reset in mid-test", 25);

    // enter and leave while traffic runs; an SPI read spans the clear at the exit
    note("bist: memory test entered and left while traffic runs");
    u_checker.start(u_checker.SUBSEQUENCE);
    queue_stream(150, 4, 4, crossing_now() + 12'd8);
    wait_crossings(100);
    mbist_control(8'hFF, previous);
    u_monitor.cut_allowed = 1;
    wait_crossings(10);
    u_monitor.cut_allowed = 0;
    u_checker.mode = u_checker.NONE_ALLOWED;
    wait_crossings(150);
    fork
      begin
        mbist_control(8'h00, previous);
        u_checker.mode = u_checker.SUBSEQUENCE;
      end
      begin
        wait_crossings(20);
        reg_read(REG_WINDOW, value);
        if (value !== 16'd16)
          fail($sformatf("WINDOW read across the clear at the end of the test reads %h", value));
      end
    join
    wait_drivers(800);
    wait_records(16 + 60);
    wait_crossings(30);
    if (u_checker.position != u_checker.expected.size())
      fail($sformatf("records of the last pairs after the memory test are missing (%0d of %0d matched)",
                     u_checker.position, u_checker.expected.size()));
    note($sformatf("bist: %0d of %0d records of the stream arrived around the memory test", u_checker.received,
                   u_checker.expected.size()));
    u_checker.start(u_checker.NONE_ALLOWED);

    // each macro alone, so that a port that ends its test early shows
    note("bist: each macro alone against the length of its March C-");
    for (int macro = 0; macro < 7; macro++)
      run_mbist_alone(macro);
    pair_check("after the memory tests of single macros", 44);

    if (u_jtag.released_count == 0 || u_jtag.driven_count == 0)
      fail("TDO release check did not run");
    note($sformatf("bist: TDO checked on %0d rising edges (%0d driven, %0d released)", u_jtag.checks,
                   u_jtag.driven_count, u_jtag.released_count));
  endtask

  // ------------------------------------------------------------------
  // runs of one ring bank joined by a strip

  // pair on strip whose hit time after the offsets is hit_time and whose position is delta; returns
  // the record of the strip alone
  task automatic queue_pair_at(input int strip, input logic [11:0] n_send, input logic [16:0] hit_time,
                               input int delta, output logic [31:0] strip_record);
    logic signed [7:0] offset_a;
    logic signed [7:0] offset_b;
    logic [16:0] time_a;
    logic [16:0] time_b;
    offset_a = signed'(shadow_offset[offset_index(strip, 0)]);
    offset_b = signed'(shadow_offset[offset_index(strip, 1)]);
    time_b = hit_time - 17'(delta >>> 1) + 17'(offset_b);
    time_a = time_b - 17'(offset_b) + 17'(offset_a) + 17'(delta);
    drive_hit(port_of(strip, 0), n_send, hit_word(strip, time_a[16:5], time_a[4:0]));
    drive_hit(port_of(strip, 1), n_send, hit_word(strip, time_b[16:5], time_b[4:0]));
    strip_record = pair_record(strip, time_a, time_b, offset_a, offset_b);
  endtask

  // Strips 18 and 20 of ring bank 1 each start a run with a record, then strip 19 joins them. The
  // earliest of the two records and the new hit must stay, and the record freed by the join must
  // take strip 24, which follows in the same crossing.
  task automatic test_joined_runs();
    int strips[3] = '{18, 20, 19};
    int fines[3][3] = '{'{20, 5, 25}, '{5, 20, 25}, '{20, 12, 3}};
    int deltas[3] = '{8, -16, 16};
    logic [31:0] single[3];
    logic [31:0] value;
    logic [11:0] n_send;
    logic [11:0] crossing;
    int earliest;
    note("clusters: a strip that joins two runs of one ring bank, each with a record");
    quick_start(40);
    reg_command(CMD_COUNTER_RESET);
    u_checker.start(u_checker.EXACT);
    n_send = crossing_now() + 12'd8;
    for (int trial = 0; trial < 3; trial++) begin
      crossing = n_send - 12'd6;
      earliest = 0;
      for (int index = 0; index < 3; index++) begin
        queue_pair_at(strips[index], n_send, {crossing, 5'(fines[trial][index])}, deltas[index], single[index]);
        if (fines[trial][index] < fines[trial][earliest])
          earliest = index;
        n_send = n_send + 12'd3;
      end
      u_checker.expect_record({single[earliest][31:20], 6'd18, 4'd3, single[earliest][9:0]});
      queue_pair_at(24, n_send, {crossing, 5'd30}, 0, value);
      u_checker.expect_record(value);
      n_send = n_send + 12'd6;
    end
    wait_drivers(200);
    wait_records(40 + 60);
    expect_all_records("runs joined by a strip");
    wait_crossings(10);
    u_checker.start(u_checker.NONE_ALLOWED);
    snapshot();
    expect_register(REG_PAIRS, 16'd12, "runs joined by a strip");
    expect_register(REG_RECORD_OVERFLOW + 8'd1, 16'd0, "runs joined by a strip");
    expect_register(REG_RECORDS, 16'd6, "runs joined by a strip");
  endtask

  // ------------------------------------------------------------------
  // clock ratio and phase

  // move clk_bunch edges to offset ns after a clk_core edge
  task automatic set_bunch_phase(input real offset);
    real now_offset;
    real delay;
    @(posedge clk_bunch);
    now_offset = $realtime;
    @(posedge clk_core);
    now_offset = core_period - ($realtime - now_offset);
    delay = offset - now_offset;
    while (delay < 0.0)
      delay = delay + core_period;
    while (delay >= core_period)
      delay = delay - core_period;
    bunch_stretch = delay;
    wait_crossings(2);
  endtask

  task automatic test_clock_ratio();
    set_bunch_phase(4.5);
    note("clock ratio: clk_bunch 3 x clk_core, edges 4.5 ns after clk_core");
    run_case("windows", 0, COUNTERS_PORTS);
    bunch_period = 3.0 * core_period * 1.005;
    note($sformatf("clock ratio: clk_core 0.5%% fast, clk_bunch %0.4f ns", bunch_period));
    run_case("clusters");
    bunch_period = 3.0 * core_period * 0.995;
    note($sformatf("clock ratio: clk_core 0.5%% slow, clk_bunch %0.4f ns", bunch_period));
    run_case("late");
    bunch_period = 3.0 * core_period;
  endtask

  // ------------------------------------------------------------------
  // readout pace with clk_core below three times clk_bunch

  // Unit 0 pairs into every fourth crossing and unit 1 into the crossing two after it, so that no two
  // empty crossings follow each other, with clk_core 1 % below three times clk_bunch at latency 500.
  // The readout must keep pace with its slot: every record leaves within the checker's bound, and no
  // ring word is dropped for a wrong tag.
  task automatic test_readout_lag();
    logic [11:0] send_next;
    logic [31:0] value;

    bunch_period = 3.0 * core_period * 0.99;
    note($sformatf("readout lag: clk_core 1%% slow, clk_bunch %0.4f ns", bunch_period));
    quick_start(500);
    reg_command(CMD_COUNTER_RESET);
    u_checker.start(u_checker.EXACT);
    u_checker.latency = 500;
    u_checker.bound_check = 1;
    send_next = crossing_now() + 12'd8;
    for (int step = 0; step < 1500; step++) begin
      queue_pair(step % 32, send_next, pair_back, 5'(step % 32), 0, value);
      queue_pair(32 + (step * 5) % 32, send_next + 12'd2, pair_back, 5'((step + 9) % 32), 0, value);
      send_next = send_next + 12'd4;
      if (step % 50 == 49)
        wait_crossings(200);
    end
    wait_drivers(1000);
    wait_records(500 + 200);
    expect_all_records("readout lag");
    note($sformatf("readout lag: %0d records received, records left %0d to %0d crossings after crossing + LATENCY",
                   u_checker.received, u_checker.excess_min, u_checker.excess_max));
    u_checker.bound_check = 0;
    u_checker.start(u_checker.NONE_ALLOWED);
    snapshot();
    read_counters();
    for (int bank = 0; bank < 4; bank++)
      if (counter(REG_TAG_MISMATCH + 8'(bank)) != 0 || counter(REG_LATE + 8'(bank)) != 0)
        fail($sformatf("readout lag: bank %0d counts %0d words with a wrong tag and %0d late pairs", bank,
                       counter(REG_TAG_MISMATCH + 8'(bank)), counter(REG_LATE + 8'(bank))));
    stop_run();
    bunch_period = 3.0 * core_period;
  endtask

  // ------------------------------------------------------------------
  // restart with a shorter latency

  task automatic test_restart();
    bit ok;
    logic [11:0] crossings[$];
    int strips[$];
    logic [11:0] next_send[2];
    logic [11:0] n_send;
    logic [31:0] value;
    int unit;
    logic [15:0] pairs0;
    logic [15:0] pairs1;
    int old_pairs;

    load_case(SHORT_CASE, ok);
    if (!ok)
      return;
    if (case_cfg[0] != 16'd16)
      fail($sformatf("restart: case %s runs at latency %0d, not 16", SHORT_CASE, case_cfg[0]));
    for (int index = 0; index < case_record_count; index++) begin
      bit seen;
      seen = 0;
      foreach (crossings[other])
        if (crossings[other] == case_recs[index][31:20])
          seen = 1;
      if (!seen) begin
        crossings.push_back(case_recs[index][31:20]);
        strips.push_back(int'(case_recs[index][19:14]));
      end
    end
    note($sformatf("restart: old pairs at latency 500 in the %0d crossings of case %s", crossings.size(), SHORT_CASE));

    // old run: pairs with the slots and tags of the case's first crossings; records of the old run are
    // not checked, because they may leave while run is 0
    configure(500, 16, cpc);
    reg_command(CMD_COUNTER_RESET);
    load_crossing(crossings[0] - 12'd600);
    start_run();
    u_checker.start(u_checker.IGNORE);
    wait_before_crossing(crossings[0] + 12'd8, 0.0);
    next_send[0] = crossing_now() + 12'd2;
    next_send[1] = crossing_now() + 12'd2;
    old_pairs = 0;
    foreach (crossings[index]) begin
      if (12'(crossings[index] - crossings[0]) > 12'd400)
        continue;
      unit = strips[index] / 32;
      n_send = crossings[index] + 12'd6;
      if (12'(n_send - next_send[unit]) >= 12'd2048)
        n_send = next_send[unit];
      queue_pair(strips[index], n_send, int'(12'(n_send - crossings[index])), 5'd2, 0, value, 0);
      next_send[unit] = n_send + 12'd3;
      old_pairs = old_pairs + 1;
    end
    wait_drivers(1000);
    wait_crossings(10);

    // clear run, shorter latency, restart with the case
    note($sformatf("restart: run cleared after %0d old pairs, latency 16, case run again", old_pairs));
    stop_run();
    reg_write(REG_LATENCY, 16'd16);
    shadow_latency = 16'd16;
    snapshot();
    reg_read(REG_PAIRS, pairs0);
    reg_read(REG_PAIRS + 8'd1, pairs1);
    if (int'(pairs0) + int'(pairs1) != old_pairs)
      fail($sformatf("restart: %0d old pairs formed of %0d", pairs0 + pairs1, old_pairs));
    run_case(SHORT_CASE);
  endtask
  // ------------------------------------------------------------------
  // overflow of the queues

  // two isolated pairs per step, one per pairing unit, at the ports' peak rate
  task automatic queue_peak_pairs(input int steps, input logic [11:0] first_send);
    logic [31:0] value;
    for (int step = 0; step < steps; step++) begin
      queue_pair((step * 5) % 31, first_send + 12'(3 * step), 8, 5'(step % 32), (step % 7) - 3, value);
      queue_pair(33 + (step * 5) % 31, first_send + 12'(3 * step), 8, 5'((step + 9) % 32), (step % 5) - 2, value);
    end
  endtask

  task automatic restart_at(input int latency);
    stop_run();
    configure(latency, 16, cpc);
    start_run();
  endtask

  function automatic int counter_sum(input logic [7:0] address, input int count);
    int sum;
    sum = 0;
    for (int index = 0; index < count; index++)
      sum += counter(address + 8'(index));
    return sum;
  endfunction

  // Two pairs, one per pairing unit, are taken while clk_core runs at 8 us. The run bit is then cleared
  // and n is loaded 1,100 crossings behind their crossing, and clk_core is back at full speed before the
  // pairs leave the merge queue, so the banks judge them too far ahead. Within the specified clocks no
  // pair can come 512 crossings ahead of the readout slot.
  task automatic future_after_load(input int strip_low, input int strip_high);
    logic [31:0] value;
    logic [11:0] n_send;
    int banks[2];
    restart_at(100);
    reg_command(CMD_COUNTER_RESET);
    n_send = crossing_now() + 12'd8;
    queue_pair(strip_low, n_send, 8, 5'd4, 2, value, 0);
    queue_pair(strip_high, n_send, 8, 5'd9, -2, value, 0);
    banks = '{strip_low / 16, strip_high / 16};

    // slow clk_core as the third beats arrive, then stop the run and load the counter
    wait_before_crossing(n_send + 12'd2, 0.0);
    core_period = 8000.0;
    #(5.0 * core_period);
    load_crossing(n_send - 12'd8 - 12'd1100);
    core_period = bunch_period / 3.0;
    wait_crossings(20);

    // every pair formed was dropped as too far ahead
    snapshot();
    for (int unit = 0; unit < 2; unit++)
      expect_register(REG_PAIRS + 8'(unit), 16'd1, "pairs formed before a counter load");
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(REG_FUTURE + 8'(bank), (bank == banks[0] || bank == banks[1]) ? 16'd1 : 16'd0,
                      "pairs judged after a counter load");
      expect_register(REG_LATE + 8'(bank), 16'd0, "pairs judged after a counter load");
    end
  endtask

  task automatic test_overflow();
    int strips[8] = '{1, 17, 33, 49, 9, 25, 41, 57};
    int per_crossing[$];
    int pairs_offered;
    int slots;
    int pairs;
    int dropped;
    logic [11:0] start;
    logic [11:0] send_next[2];
    logic [31:0] value;
    logic [15:0] overflow_count;
    int fifo_dropped;

    quick_start(40);
    reg_command(CMD_COUNTER_RESET);
    restart_driver_counts();
    u_checker.start(u_checker.SUBSEQUENCE);
    pairs_offered = 0;

    // derandomizer full: records at two per three crossings against one per two out
    note("overflow: derandomizer full");
    queue_peak_pairs(1200, crossing_now() + 12'd8);
    pairs_offered += 2400;
    wait_drivers(4000);
    wait_records(40 + 200);
    note($sformatf("overflow: %0d records left of 2400", u_checker.received));

    // record queue: CLUSTERS_PER_CROSSING clusters in each of many consecutive crossings
    if (cpc > 3) begin
      note($sformatf("overflow: record queue with %0d clusters per crossing", cpc));
      restart_at(300);
      for (int index = 0; index < cpc; index++)
        per_crossing.push_back(strips[index]);
      per_crossing.sort();
      slots = (cpc > 4) ? 20 : 40;
      start = crossing_now() - 12'd4;
      send_next[0] = crossing_now() + 12'd8;
      send_next[1] = crossing_now() + 12'd8;
      for (int slot = 0; slot < slots; slot++)
        foreach (per_crossing[index]) begin
          int unit;
          unit = per_crossing[index] / 32;
          queue_pair(per_crossing[index], send_next[unit], int'(12'(send_next[unit] - start - 12'(slot))),
                     5'(slot % 32), 0, value);
          send_next[unit] = send_next[unit] + 12'd3;
        end
      pairs_offered += slots * cpc;
      wait_drivers(1000);
      wait_records(300 + 200);
    end

    // TDC FIFOs with clk_core slowed to clk_bunch: each unit is offered two hits per core cycle and a half
    note("overflow: TDC FIFOs with clk_core at the clk_bunch rate");
    restart_at(200);
    core_period = bunch_period;
    queue_peak_pairs(100, crossing_now() + 12'd8);
    pairs_offered += 200;
    wait_drivers(1000);
    wait_crossings(20);
    core_period = bunch_period / 3.0;
    wait_records(200 + 200);
    fifo_dropped = 0;
    for (int port = 0; port < 4; port++) begin
      reg_read(REG_TDC_OVERFLOW + 8'(port), overflow_count);
      fifo_dropped += int'(overflow_count);
    end
    if (fifo_dropped == 0)
      fail("TDC FIFO overflow: TDC_OVERFLOW stays 0 with clk_core at the clk_bunch rate");

    // merge queue of ring bank 0: hits stored first, then a burst in which every hit pairs
    note("overflow: merge queue of ring bank 0");
    restart_at(300);
    start = crossing_now() - 12'd80;
    begin
      int preload_a[4] = '{0, 4, 8, 12};
      int preload_b[4] = '{2, 6, 10, 14};
      logic [11:0] stamp;
      logic [11:0] n_send;
      n_send = crossing_now() + 12'd8;
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < 4; index++) begin
          drive_hit(0, n_send, hit_word(preload_a[index], start + 12'(2 * (round * 8 + index)), 5'd7));
          drive_hit(2, n_send, hit_word(preload_b[index], start + 12'(2 * (round * 8 + 4 + index)), 5'd7));
          n_send = n_send + 12'd3;
        end
      wait_drivers(200);
      core_period = bunch_period;
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < 4; index++) begin
          drive_hit(2, n_send, hit_word(preload_a[index], start + 12'(2 * (round * 8 + index)), 5'd7));
          drive_hit(0, n_send, hit_word(preload_b[index], start + 12'(2 * (round * 8 + 4 + index)), 5'd7));
          n_send = n_send + 12'd3;
        end
      for (int pair = 0; pair < 32; pair++) begin
        int strip;
        strip = (pair % 8 < 4) ? preload_a[pair % 8] : preload_b[pair % 8 - 4];
        stamp = start + 12'(2 * pair);
        u_checker.expect_record(pair_record(strip, {stamp, 5'd7}, {stamp, 5'd7},
                                            signed'(shadow_offset[offset_index(strip, 0)]),
                                            signed'(shadow_offset[offset_index(strip, 1)])));
      end
      pairs_offered += 32;
      wait_drivers(400);
      wait_crossings(20);
      core_period = bunch_period / 3.0;
    end
    wait_records(300 + 200);
    wait_crossings(50);

    // every pair formed either left as a record or was counted where it was dropped
    snapshot();
    read_counters();
    pairs = counter_sum(REG_PAIRS, 2);
    dropped = counter(REG_CLUSTERS_DROPPED) + counter(REG_RECORD_QUEUE_DROPPED) + counter(REG_DERAND_DROPPED) +
              counter_sum(REG_LATE, 4) + counter_sum(REG_FUTURE, 4) + counter_sum(REG_MERGE_DROPPED, 4);
    note($sformatf("overflow: %0d pairs offered, %0d formed, %0d records; dropped at the FIFOs %0d, merge queues %0d %0d %0d %0d, record queue %0d, derandomizer %0d, late %0d, ahead %0d",
                   pairs_offered, pairs, u_checker.received, counter_sum(REG_TDC_OVERFLOW, 4),
                   counter(REG_MERGE_DROPPED), counter(REG_MERGE_DROPPED + 8'd1), counter(REG_MERGE_DROPPED + 8'd2),
                   counter(REG_MERGE_DROPPED + 8'd3), counter(REG_RECORD_QUEUE_DROPPED), counter(REG_DERAND_DROPPED),
                   counter_sum(REG_LATE, 4), counter_sum(REG_FUTURE, 4)));
    for (int port = 0; port < 4; port++)
      if (counter(REG_HITS + 8'(port)) + counter(REG_TDC_OVERFLOW + 8'(port)) != driver_sent(port))
        fail($sformatf("overflow: HITS[%0d] %0d and TDC_OVERFLOW %0d for %0d hits sent", port,
                       counter(REG_HITS + 8'(port)), counter(REG_TDC_OVERFLOW + 8'(port)), driver_sent(port)));
    if (pairs > pairs_offered)
      fail($sformatf("overflow: %0d pairs formed of %0d offered", pairs, pairs_offered));
    if (pairs != dropped + u_checker.received)
      fail($sformatf("overflow: %0d pairs formed but %0d records and %0d dropped", pairs, u_checker.received, dropped));
    if (counter(REG_RECORDS) != u_checker.received)
      fail($sformatf("overflow: RECORDS %0d, %0d records left the chip", counter(REG_RECORDS), u_checker.received));
    if (counter_sum(REG_TAG_MISMATCH, 4) != 0 || counter_sum(REG_RECORD_OVERFLOW, 4) != 0 ||
        counter(REG_CLUSTERS_DROPPED) != 0)
      fail($sformatf("overflow: TAG_MISMATCH %0d, RECORD_OVERFLOW %0d, CLUSTERS_DROPPED %0d", counter_sum(REG_TAG_MISMATCH, 4),
                     counter_sum(REG_RECORD_OVERFLOW, 4), counter(REG_CLUSTERS_DROPPED)));
    if (counter(REG_DERAND_DROPPED) == 0)
      fail("overflow: DERAND_DROPPED stays 0");
    if (cpc > 3 && counter(REG_RECORD_QUEUE_DROPPED) == 0)
      fail("overflow: RECORD_QUEUE_DROPPED stays 0");
    if (cpc <= 3)
      note($sformatf("overflow: with %0d clusters per crossing the record queue drains as fast as it fills", cpc));
    if (counter_sum(REG_MERGE_DROPPED, 4) == 0)
      note("overflow: no merge queue filled, because no pairing unit makes pairs faster than one per frame");
    u_checker.start(u_checker.NONE_ALLOWED);

    note("overflow: pairs too far ahead after a counter load with clk_core slowed");
    future_after_load(5, 37);
    future_after_load(21, 53);
  endtask

  // ------------------------------------------------------------------
  // channel mask

  // two bits clear in each register, so that a wrong register, half or bit reads back wrong
  function automatic logic [15:0] mask_pattern(input int index);
    return ~(16'h0101 << index);
  endfunction

  // strips with a masked end after the mask case, and an unmasked neighbour of each
  int mask_strips[$];
  int mask_neighbours[$];

  task automatic note_mask_strips();
    mask_strips.delete();
    mask_neighbours.delete();
    for (int strip = 0; strip < 64; strip++)
      if (strip_masked(strip)) begin
        mask_strips.push_back(strip);
        mask_neighbours.push_back((strip < 63 && !strip_masked(strip + 1)) ? strip + 1 : strip - 1);
      end
    if (mask_strips.size() == 0)
      fail("mask: the mask case leaves no channel masked");
  endtask

  // one pair on each of those strips and its neighbour; only pairs of unmasked strips are expected
  task automatic queue_mask_pairs(input logic [11:0] first_send);
    logic [31:0] value;
    logic [11:0] n_send;
    n_send = first_send;
    foreach (mask_strips[index]) begin
      queue_pair(mask_strips[index], n_send, pair_back, 5'(2 * index + 3), index - 4, value,
                 !strip_masked(mask_strips[index]));
      queue_pair(mask_neighbours[index], n_send + 12'd3, pair_back, 5'(2 * index + 4), 4 - index, value,
                 !strip_masked(mask_neighbours[index]));
      n_send = n_send + 12'd6;
    end
  endtask

  task automatic expect_masks(input string what);
    for (int index = 0; index < MASK_REGISTERS; index++)
      expect_register(REG_MASK + 8'(index), shadow_mask[index], $sformatf("%s, MASK[%0d][%0d]", what, index / 2,
                      index % 2));
  endtask

  task automatic test_mask();
    logic [7:0] unmapped[5] = '{8'hC0, 8'hC7, 8'hD0, 8'h39, 8'h3A};
    logic [7:0] port_counts[3] = '{REG_HITS, REG_TDC_OVERFLOW, REG_TDC_FRAMING};
    logic [11:0] n_send;
    int unmasked_sent;

    // every MASK register with its own value, and writes to the unmapped addresses around them
    note("mask: MASK registers written, unmapped addresses beside them written");
    for (int index = 0; index < MASK_REGISTERS; index++)
      set_mask(index, mask_pattern(index));
    foreach (unmapped[index])
      reg_write(unmapped[index], 16'hFFFF);

    // writes refused while the run bit is 1
    note("mask: MASK writes while running");
    start_run();
    reg_command(CMD_COUNTER_RESET);
    for (int index = 0; index < MASK_REGISTERS; index++)
      reg_write(REG_MASK + 8'(index), ~mask_pattern(index));
    expect_register(REG_STATUS, 16'h0009, "STATUS after refused MASK writes");

    // Port 0 sends at its peak rate, and clk_core stops for 4 us once the TDC activity level has reached
    // the core, so that the FIFO fills with hits of channel 8. Hits of the masked channel 5 then come
    // between them and must neither take an entry nor count in TDC_OVERFLOW. Masked hits keep the port
    // busy until after clk_core runs again, and the last one, cut after its first beat, still counts in
    // TDC_FRAMING.
    note("mask: masked hits at a full TDC FIFO, clk_core stopped for 4 us");
    u_checker.start(u_checker.NONE_ALLOWED);
    n_send = crossing_now() + 12'd8;
    unmasked_sent = 0;
    for (int slot = 0; slot < 62; slot++) begin
      if (slot < 16 || (slot < 52 && slot % 2 == 0)) begin
        drive_hit(0, n_send + 12'(3 * slot), hit_word(8, n_send + 12'(3 * slot) - 12'd6, 5'(slot)));
        unmasked_sent = unmasked_sent + 1;
      end else begin
        drive_hit(0, n_send + 12'(3 * slot), hit_word(5, n_send + 12'(3 * slot) - 12'd30, 5'(slot)));
      end
    end
    drive_hit(0, n_send + 12'd186, hit_word(5, n_send + 12'd150, 5'd1), 1);
    drive_hit(0, n_send + 12'd187, hit_word(5, n_send + 12'd150, 5'd2));
    wait_before_crossing(n_send + 12'd12, 0.0);
    @(posedge clk_core);
    core_period = 8000.0;
    @(negedge clk_core);
    core_period = bunch_period / 3.0;
    wait_drivers(200);
    wait_crossings(50);
    snapshot();
    foreach (port_counts[index]) begin
      logic [15:0] value;
      reg_read(port_counts[index], value);
      counters[int'(port_counts[index]) - COUNTER_FIRST] = int'(value);
    end
    if (counter(REG_HITS) + counter(REG_TDC_OVERFLOW) != unmasked_sent || counter(REG_TDC_OVERFLOW) == 0)
      fail($sformatf("masked hits at a full FIFO: HITS[0] %0d and TDC_OVERFLOW[0] %0d for %0d unmasked hits",
                     counter(REG_HITS), counter(REG_TDC_OVERFLOW), unmasked_sent));
    if (counter(REG_TDC_FRAMING) != 1)
      fail($sformatf("TDC_FRAMING[0] is %0d after a masked hit cut after its first beat", counter(REG_TDC_FRAMING)));
    note($sformatf("mask: port 0 sent %0d unmasked hits, %0d taken and %0d dropped at the full FIFO", unmasked_sent,
                   counter(REG_HITS), counter(REG_TDC_OVERFLOW)));

    // values kept through the refused writes, unmapped addresses still 0
    stop_run();
    expect_masks("after refused writes");
    foreach (unmapped[index])
      expect_register(unmapped[index], 16'h0000, $sformatf("unmapped address 0x%02h after a write", unmapped[index]));

    // the model's case: masked strip ends, a split cluster, a hot masked channel and TDC_SKEW
    run_case("mask", 0, COUNTERS_PAIRING);
    note_mask_strips();

    // Datapath clear in mid-traffic: the masks stay, and masked channels are still dropped after it. The
    // clear command takes effect about 130 crossings after its frame starts, so the pairs start 100
    // crossings ahead and are still coming when it does.
    note("mask: datapath clear in mid-traffic with the masks set");
    start_run();
    u_checker.start(u_checker.SUBSEQUENCE);
    queue_mask_pairs(crossing_now() + 12'd100);
    clear_with_access("clear with the masks set", 22);
    expect_masks("after a datapath clear");
    u_checker.start(u_checker.EXACT);
    queue_mask_pairs(crossing_now() + 12'd8);
    wait_drivers(200);
    wait_records(int'(shadow_latency) + 60);
    expect_all_records("pairs after a datapath clear with the masks set");
    wait_crossings(10);

    // chip reset in mid-traffic: the masks read 0 and every channel is taken again
    note("mask: chip reset in mid-traffic with the masks set");
    u_checker.start(u_checker.SUBSEQUENCE);
    queue_mask_pairs(crossing_now() + 12'd8);
    wait_crossings(40);
    chip_reset_with_access("chip reset with the masks set");
    expect_masks("after a chip reset");
    start_run();
    u_checker.start(u_checker.EXACT);
    queue_mask_pairs(crossing_now() + 12'd8);
    wait_drivers(200);
    wait_records(int'(shadow_latency) + 60);
    expect_all_records("pairs on every channel after a chip reset");
    wait_crossings(10);
    u_checker.start(u_checker.NONE_ALLOWED);
  endtask

  // ------------------------------------------------------------------
  // run

  // A run may name several tests (+test=late,restart), which then run one after the other. Sign-off
  // takes twelve runs at most and release 1.1 had twelve, so late and restart share one run to make
  // room for the mask run. Both are short, and each starts and ends with the run bit at 0.
  string test_list = "";
  string test_names[$];

  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        test_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  function automatic bit test_listed(input string name);
    foreach (test_names[index])
      if (test_names[index] == name)
        return 1;
    return 0;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    bunch_period = 3.0 * core_period;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "full_load";
    split_tests(test_list);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    shadow_reset();
    foreach (test_names[index])
      case (test_names[index])
        "resets", "spi", "bist", "clock_ratio", "overflow": watchdog_ns += 2.0e6;
        default: watchdog_ns += 1.0e6;
      endcase
    note($sformatf("test %s, clk_core %0.4f ns, clk_bunch %0.4f ns, tck %0.1f ns", test_list, core_period,
                   bunch_period, tck_period));

    // Pull rst_n low before the first clock edge, as a power-up reset would, so
    // that a register without a reset keeps its start value until the first
    // hit. Then hold rst_n high for three TCK periods, so that every reset
    // synchronizer has released and the chip reset gives each reset pin a
    // falling edge. An asynchronous reset written as an edge in the RTL acts
    // in simulation only on such an edge.
    #(0.5);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(3.0 * tck_period);

    // apply the chip reset for its minimum length
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_crossings(4);
    u_monitor.enabled = 1;
    u_spi.idle_check = 1;
    u_jtag.check_enable = test_listed("bist");
    read_identity();

    foreach (test_names[index]) begin
      test_name = test_names[index];
      if (test_names.size() > 1)
        note($sformatf("test %s", test_name));
      test_requests = test_requests + 1;
      -> tests_started;
      while (test_runs != test_requests)
        @(tests_finished);
    end

    wait_crossings(10);
    if (total_errors() != 0) begin
      $display("%s BENCH FAIL: %0d errors", now(), total_errors());
    end else begin
      $display("%s test %s done: %0d records seen, %0d cut by a reset, %0d SPI frames", now(), test_list,
               u_monitor.frames_seen, u_monitor.cut_records, u_spi.frames);
      $display("BENCH PASS");
    end
    $finish;
  end

  // each test runs in its own process, so that no process holds every test's steps
  event tests_started;
  event tests_finished;
  int test_requests = 0;
  int test_runs = 0;

  function automatic void test_finished();
    test_runs = test_runs + 1;
    -> tests_finished;
  endfunction

  initial
    forever begin
      @(tests_started);
      if (test_name == "full_load") begin
        test_full_load();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "quarter_load" || test_name == "idle" || test_name == "wrap" || test_name == "late" ||
          test_name == "clusters") begin
        run_case(test_name);
        if (test_name == "clusters") begin
          run_case("pending");
          test_joined_runs();
        end
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "resets") begin
        test_resets();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "spi") begin
        test_spi();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "bist") begin
        test_bist();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "clock_ratio") begin
        test_clock_ratio();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "restart") begin
        test_restart();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "overflow") begin
        test_overflow();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "mask") begin
        test_mask();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (test_name == "readout_lag") begin
        test_readout_lag();
        test_finished();
      end
    end

  initial
    forever begin
      @(tests_started);
      if (!(test_name inside {"full_load", "quarter_load", "idle", "wrap", "late", "clusters", "resets", "spi", "bist",
                              "clock_ratio", "restart", "overflow", "mask", "readout_lag"})) begin
        fail($sformatf("unknown test %s", test_name));
        test_finished();
      end
    end

  // watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("%s BENCH FAIL: watchdog after %0.1f us in test %s", now(), watchdog_ns / 1000.0, test_list);
    $finish;
  end

endmodule
