// Core event counters and snapshot shadow

module ctc_counters (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             count_request,
  input  logic             count_reset,
  output logic             count_acknowledge,
  output logic [32:0][15:0] shadow,
  input  logic [3:0]       hit_taken,
  input  logic [1:0]       pair_formed,
  input  logic [1:0]       pending_replaced,
  input  logic [3:0]       late,
  input  logic [3:0]       future,
  input  logic [3:0]       merge_dropped,
  input  logic [3:0]       record_overflow,
  input  logic [3:0]       tag_mismatch,
  input  logic [5:0]       clusters_dropped_add,
  input  logic             record_queue_dropped,
  input  logic             derand_dropped,
  input  logic             record_written,
  input  logic             readout_cycles_valid,
  input  logic [7:0]       readout_cycles
);

  // always-open gate for the free-running registers on clk_core
  logic free_clk_core;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  // Register the events next to the counters, because they come from every
  // part of the die. Index order is the order of the register addresses.
  localparam int CLUSTERS = 28;
  localparam int READOUT = 32;

  logic [31:0] pulses;
  logic [31:0] pulses_q;
  logic [5:0]  clusters_q;
  logic        readout_valid_q;
  logic [7:0]  readout_cycles_q;
  logic        events_enable;
  logic        events_clk;

  assign pulses = {record_written, derand_dropped, record_queue_dropped, 1'b0,
                   tag_mismatch, record_overflow, merge_dropped, future, late,
                   pending_replaced, pair_formed, hit_taken};

  assign events_enable = (|pulses) || (|clusters_dropped_add) || readout_cycles_valid ||
                         (|pulses_q) || (|clusters_q) || readout_valid_q;

  ctc_clock_gate u_events_gate (
    .clk         (clk_core),
    .enable      (events_enable),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pulses_q <= '0;
      clusters_q <= '0;
      readout_valid_q <= 1'b0;
      readout_cycles_q <= '0;
    end else begin
      pulses_q <= pulses;
      clusters_q <= clusters_dropped_add;
      readout_valid_q <= readout_cycles_valid;
      readout_cycles_q <= readout_cycles;
    end
  end

  // take a snapshot or reset request from the bunch domain
  logic request_core;
  logic seen;
  logic first;
  logic second;
  logic zero;
  logic copy;

  ctc_sync u_request_sync (
    .clk   (free_clk_core),
    .rst_n (rst_core_n),
    .d     (count_request),
    .q     (request_core)
  );

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen <= 1'b0;
      count_acknowledge <= 1'b0;
    end else begin
      seen <= request_core;
      count_acknowledge <= seen;
    end
  end

  // A snapshot copies in the first cycle of the request. A reset clears the
  // counters in the first cycle and copies their zeros in the second, which
  // saves a clear path into the shadow. The reset flag is held with the
  // request, so it is stable when the request reaches the core.
  assign first = request_core && !seen;
  assign second = seen && !count_acknowledge;
  assign zero = first && count_reset;
  assign copy = count_reset ? second : first;

  // Open the counter clock only for an event, a reset or a copy, so that the
  // 66 counter and shadow gates see no clock edge while nothing is counted.
  logic count_enable;
  logic count_clk;

  assign count_enable = (|pulses_q) || (|clusters_q) || readout_valid_q || zero || copy;

  ctc_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // count events
  logic [32:0][15:0] counts;

  for (genvar i = 0; i < 32; i++) begin : g_count
    if (i == CLUSTERS) begin : g_clusters
      ctc_event_counter #(
        .STEP_BITS (6)
      ) u_counter (
        .clk     (count_clk),
        .rst_n   (rst_core_n),
        .scan_en (scan_en),
        .step    (clusters_q),
        .clear   (zero),
        .count   (counts[i])
      );
    end else begin : g_single
      ctc_event_counter #(
        .STEP_BITS (1)
      ) u_counter (
        .clk     (count_clk),
        .rst_n   (rst_core_n),
        .scan_en (scan_en),
        .step    (pulses_q[i]),
        .clear   (zero),
        .count   (counts[i])
      );
    end
  end

  // keep the longest readout time
  logic [7:0] readout_max;
  logic       readout_enable;
  logic       readout_clk;

  assign readout_enable = (readout_valid_q && (readout_cycles_q > readout_max)) || zero;

  ctc_clock_gate u_readout_gate (
    .clk         (count_clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gclk        (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_max <= '0;
    end else if (zero) begin
      readout_max <= '0;
    end else begin
      readout_max <= readout_cycles_q;
    end
  end

  assign counts[READOUT] = {8'h00, readout_max};

  // copy every counter into the shadow in one cycle
  for (genvar i = 0; i <= READOUT; i++) begin : g_shadow
    logic        gclk;
    logic [15:0] value;

    ctc_clock_gate u_gate (
      .clk         (count_clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= '0;
      end else begin
        value <= counts[i];
      end
    end

    assign shadow[i] = value;
  end

endmodule
