// Readout and cluster finder

module cluster_finder #(
  parameter int CLUSTERS_PER_CROSSING = 4
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clear_core,
  input  logic             scan_en,
  input  logic             run_core,
  input  logic [8:0]       latency,
  input  logic [2:0]       cluster_limit,
  input  logic [11:0]      xing_core,
  output logic [11:0]      slot_t,
  output logic             age_tick,
  output logic [11:0]      read_xing,
  input  logic [3:0]       flag_now,
  input  logic [3:0]       flag_next,
  input  logic [3:0]       bank_flagged,
  input  logic [3:0]       bank_active,
  output logic             slot_live,
  output logic             xing_live,
  output logic [3:0]       read_request,
  input  logic [3:0]       read_valid,
  input  logic [3:0][63:0] read_word,
  output logic             derand_write,
  output logic [31:0]      derand_data,
  input  logic             derand_full,
  output logic [5:0]       clusters_dropped_add,
  output logic             record_queue_dropped,
  output logic             record_written,
  output logic             readout_cycles_valid,
  output logic [7:0]       readout_cycles
);

  // always-open gate for the free-running registers on clk_core
  logic free_clk_core;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  localparam int CLUSTERS = CLUSTERS_PER_CROSSING;
  localparam int LEVELS = CLUSTERS + 1;
  localparam int ORDER_BITS = 28;

  typedef struct packed {
    logic       valid;
    logic [3:0] strip;
    logic [4:0] fine;
    logic [4:0] coarse;
  } hit_t;

  typedef struct packed {
    logic [5:0] first;
    logic [5:0] last;
    logic [7:0] members;
  } cluster_t;

  typedef struct packed {
    logic [5:0] first;
    logic [3:0] width;
    logic [4:0] fine;
    logic [4:0] coarse;
  } record_t;

  // Start counts are kept as thermometers: bit m is set when at least m runs
  // start at or before the strip, saturating at LEVELS.
  typedef logic [LEVELS:1] count_t;

  function automatic count_t combine(input count_t low, input count_t high);
    count_t result;
    for (int m = 1; m <= LEVELS; m++) begin
      result[m] = low[m] | high[m];
      for (int a = 1; a < m; a++) begin
        result[m] = result[m] | (low[a] & high[m - a]);
      end
    end
    return result;
  endfunction

  // position of the single set bit
  function automatic logic [5:0] encode(input logic [63:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result = result | (value[i] ? 6'(i) : 6'd0);
    end
    return result;
  endfunction

  // coarse position d >>> 3 limited to -15 .. 15
  function automatic logic [4:0] coarse_position(input logic [6:0] shifted);
    if (~shifted[6] & (shifted[5] | shifted[4])) begin
      return 5'b01111;
    end else if (shifted[6] & ~(shifted[5] & shifted[4] & (shifted[3:0] != 4'd0))) begin
      return 5'b10001;
    end else begin
      return shifted[4:0];
    end
  endfunction

  // bit of the pair (first, second) in the record order vector, first < second
  function automatic int order_index(input int first, input int second);
    return first * (15 - first) / 2 + second - first - 1;
  endfunction

  // record r sits in bank r / 2
  function automatic logic [5:0] global_strip(input int record, input logic [3:0] strip);
    return {2'(record / 2), strip};
  endfunction

  // frame phase
  logic [1:0] phase_q;
  logic       merge_read_phase;
  logic       readout_phase;
  logic       merge_write_phase;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 2'd0;
    end else if (phase_q == 2'd2) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign merge_read_phase = (phase_q == 2'd0);
  assign readout_phase = (phase_q == 2'd1);
  assign merge_write_phase = (phase_q == 2'd2);

  // Readout slot. The three low bits load in every frame, so that a frame in
  // which the crossing counter moves by three or more is seen while the rest is
  // held (see below).
  logic        ring_busy;
  logic        readout_held;
  logic        reload;
  logic [11:0] next_slot;
  logic [2:0]  slot_step;
  logic        jump;
  logic        slot_clock;
  logic        slot_high_enable;
  logic        slot_high_clock;
  logic [2:0]  slot_low;
  logic [11:3] slot_high;
  logic [11:0] readout_slot;
  logic [2:0]  catch_up;

  assign next_slot = xing_core - {3'd0, latency};
  assign slot_step = next_slot[2:0] - slot_low;
  assign jump = slot_step[2] | (slot_step[1] & slot_step[0]);
  assign slot_high_enable = merge_write_phase & (ring_busy | ~readout_held | jump);

  ctc_clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (merge_write_phase),
    .test_enable (scan_en),
    .gclk        (slot_clock)
  );

  ctc_clock_gate u_slot_high_gate (
    .clk         (clk_core),
    .enable      (slot_high_enable),
    .test_enable (scan_en),
    .gclk        (slot_high_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_low <= '0;
      catch_up <= '0;
    end else begin
      slot_low <= next_slot[2:0];
      catch_up <= jump ? slot_step - 3'd2 : 3'd0;
    end
  end

  always_ff @(posedge slot_high_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_high <= '0;
    end else begin
      slot_high <= next_slot[11:3];
    end
  end

  assign readout_slot = {slot_high, slot_low};

  // age tick
  logic [1:0] age_bits;
  logic       age_tick_q;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      age_bits <= '0;
      age_tick_q <= 1'b0;
    end else begin
      age_bits <= xing_core[11:10];
      age_tick_q <= (xing_core[11:10] != age_bits);
    end
  end

  assign age_tick = age_tick_q;

  // flag check in phase 0
  logic        running;
  logic [11:0] read_distance;
  logic        due;
  logic        next_due;
  logic        issue;
  logic        check;
  logic        skip_two;
  logic        issue_next;
  logic        issue_any;
  logic        read_next;
  logic [3:0]  read_request_q;
  logic [1:0]  advance;
  logic        track;
  logic [11:0] pointer;
  logic [11:0] pointer_ahead;

  // The flag check reads the flags of slots R and R + 1. Slot R is read when a
  // bank flags it. When no bank flags R but one flags R + 1, and R + 1 is due,
  // R + 1 is read in the same frame and the pointer moves by two, as it does
  // across two empty slots. Only when R is the last slot of a flag row does
  // R + 1 wait for the next frame, since a bank clears a read slot's flag from
  // the row of its flag check. In a run of flagged slots the pointer moves by
  // one per frame; the interface, Readout, gives the pace that follows while R
  // is behind T.
  assign running = run_core & ~clear_core;
  assign read_distance = readout_slot - pointer;
  assign due = ~read_distance[11];
  assign next_due = due & (read_distance != 12'd0);
  assign issue = merge_read_phase & running & due & (flag_now != 4'd0);
  assign issue_next = merge_read_phase & running & next_due & (flag_now == 4'd0) & (flag_next != 4'd0)
                    & (pointer[3:0] != 4'hf);
  assign issue_any = issue | issue_next;
  assign skip_two = next_due & (flag_now == 4'd0) & ((flag_next == 4'd0) | (pointer[3:0] != 4'hf));

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_request_q <= '0;
      read_next <= 1'b0;
      advance <= '0;
      track <= 1'b1;
    end else begin
      read_request_q <= issue ? flag_now : (issue_next ? flag_next : 4'd0);
      read_next <= issue_next;
      if (merge_read_phase) begin
        track <= ~running;
        if (~due) begin
          advance <= 2'd0;
        end else if (skip_two) begin
          advance <= 2'd2;
        end else begin
          advance <= 2'd1;
        end
      end
    end
  end

  assign read_request = read_request_q;

  // readout pointer, moved at the end of the readout read
  logic pointer_enable;
  logic pointer_clock;

  assign pointer_enable = readout_phase & ~readout_held;

  ctc_clock_gate u_pointer_gate (
    .clk         (clk_core),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gclk        (pointer_clock)
  );

  // The pointer and the slot after it are both kept in registers, so that the
  // read of R + 1 selects its address rather than adding to it.
  always_ff @(posedge pointer_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pointer <= 12'd1;
      pointer_ahead <= 12'd2;
    end else if (track) begin
      pointer <= readout_slot + 12'd1;
      pointer_ahead <= readout_slot + 12'd2;
    end else if (reload) begin
      pointer <= readout_slot + 12'd1 - {9'd0, catch_up};
      pointer_ahead <= readout_slot + 12'd2 - {9'd0, catch_up};
    end else begin
      pointer <= pointer + {10'd0, advance};
      pointer_ahead <= pointer_ahead + {10'd0, advance};
    end
  end

  // banks busy
  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ring_busy <= 1'b0;
    end else begin
      ring_busy <= (bank_active != 4'd0) | (bank_flagged != 4'd0);
    end
  end

  // Hold the slot and the pointer while no bank is busy, once the pointer sits
  // at slot + 1. Without flags it stays there as long as the slot moves by at
  // most two per frame. The first merge-write phase with a bank busy, or with a
  // larger step, reloads the slot, and the next readout phase reloads the
  // pointer from it, less what the pointer would have fallen behind in that
  // step. Both count as out of date from reset.
  logic settled;

  assign settled = ~running | (read_distance == 12'hfff) | (read_distance == 12'd0) | (read_distance == 12'd1);

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_held <= 1'b1;
      reload <= 1'b0;
    end else if (readout_held) begin
      if (merge_write_phase & (ring_busy | jump)) begin
        readout_held <= 1'b0;
        reload <= 1'b1;
      end
    end else if (readout_phase) begin
      reload <= 1'b0;
    end else if (merge_read_phase & ~ring_busy & ~reload & settled) begin
      readout_held <= 1'b1;
    end
  end

  // Pass the slot and the pointer to the ring banks only while a bank is busy
  // and the register is up to date, and 0 otherwise, so that their repeaters
  // stay still in idle frames.
  assign slot_live = ring_busy & ~readout_held;
  assign xing_live = ring_busy & ~readout_held & ~reload;
  assign slot_t = readout_slot & {12{slot_live}};
  assign read_xing = (read_next ? pointer_ahead : pointer) & {12{xing_live}};

  // crossings in flight
  logic       read_sent;
  logic       words_due;
  logic       words_in;
  logic       stage_a_valid;
  logic       stage_b_valid;
  logic       pipeline_busy;
  logic       unit_enable;
  logic       unit_clock;
  logic [3:0] queue_count;
  logic [2:0] drops_pending;
  logic       measuring;

  assign read_sent = (read_request_q != 4'd0);
  assign words_in = (read_valid != 4'd0);

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      words_due <= 1'b0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else if (clear_core) begin
      words_due <= 1'b0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      words_due <= read_sent;
      stage_a_valid <= words_in;
      stage_b_valid <= stage_a_valid;
    end
  end

  assign pipeline_busy = read_sent | words_due | words_in | stage_a_valid | stage_b_valid;

  // Unit clock gate. The pipeline, record queue and measurement flops run on it
  // too, because none of them changes while every term here is 0. The gate opens
  // for every due flag check while any bank holds a flag, so that the banks'
  // flag lookup stays out of the enable, which must settle before the gate's
  // early clock edge.
  assign check = merge_read_phase & running & due & (|bank_flagged);
  assign unit_enable = check | words_in | stage_a_valid | stage_b_valid | read_sent | words_due | clear_core
                     | (queue_count != 4'd0) | (drops_pending != 3'd0) | measuring;

  ctc_clock_gate u_unit_gate (
    .clk         (clk_core),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  // Crossing of the read in flight. It loads in every due flag check, so that
  // the banks' flag lookup stays out of the gate's enable.
  logic        issue_clock;
  logic [11:0] issue_crossing;

  ctc_clock_gate u_issue_gate (
    .clk         (unit_clock),
    .enable      (check),
    .test_enable (scan_en),
    .gclk        (issue_clock)
  );

  always_ff @(posedge issue_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_crossing <= '0;
    end else begin
      issue_crossing <= issue_next ? pointer_ahead : pointer;
    end
  end

  // stage W: register the four words
  logic [255:0] word_bits;
  logic        words_clock;
  logic [63:0] w_occupancy;
  hit_t [7:0]  w_hits;
  logic [11:0] w_crossing;

  assign word_bits = read_word;

  ctc_clock_gate u_words_gate (
    .clk         (unit_clock),
    .enable      (words_in),
    .test_enable (scan_en),
    .gclk        (words_clock)
  );

  always_ff @(posedge words_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w_occupancy <= '0;
      w_crossing <= '0;
      for (int r = 0; r < 8; r++) begin
        w_hits[r] <= '0;
      end
    end else begin
      w_crossing <= issue_crossing;
      for (int b = 0; b < 4; b++) begin
        w_occupancy[16 * b +: 16] <= word_bits[64 * b + 48 +: 16];
        for (int k = 0; k < 2; k++) begin
          w_hits[2 * b + k] <= {word_bits[64 * b + 20 * k + 10 +: 10],
                                coarse_position(word_bits[64 * b + 20 * k + 3 +: 7])};
        end
      end
    end
  end

  // stage A: count the run starts at every strip
  logic [63:0] a_start;
  logic [63:0] a_end;
  count_t      a_pair_count [32];
  count_t      a_count [64];
  cluster_t [CLUSTERS-1:0] a_cluster;

  assign a_start = w_occupancy & ~{w_occupancy[62:0], 1'b0};
  assign a_end = w_occupancy & ~{1'b0, w_occupancy[63:1]};

  // Two neighbouring strips never both start a run, so the prefix runs over
  // the 32 strip pairs (Sklansky) and each even strip is corrected afterwards.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      a_pair_count[k] = '0;
      a_pair_count[k][1] = a_start[2 * k] | a_start[2 * k + 1];
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 32; k++) begin
        if (((k >> level) & 1) == 1) begin
          a_pair_count[k] = combine(a_pair_count[((k >> level) << level) - 1], a_pair_count[k]);
        end
      end
    end
    for (int k = 0; k < 32; k++) begin
      count_t below;
      below = (k == 0) ? count_t'(0) : a_pair_count[k - 1];
      a_count[2 * k + 1] = a_pair_count[k];
      a_count[2 * k][1] = below[1] | a_start[2 * k];
      for (int m = 2; m <= LEVELS; m++) begin
        a_count[2 * k][m] = below[m] | (a_start[2 * k] & below[m - 1]);
      end
    end
  end

  // first strip, last strip and records of each cluster
  for (genvar j = 0; j < CLUSTERS; j++) begin : g_find
    logic [63:0] zone;
    logic [7:0]  members;

    for (genvar i = 0; i < 64; i++) begin : g_zone
      assign zone[i] = a_count[i][j + 1] & ~a_count[i][j + 2];
    end

    for (genvar r = 0; r < 8; r++) begin : g_member
      assign members[r] = w_hits[r].valid & zone[global_strip(r, w_hits[r].strip)];
    end

    assign a_cluster[j] = {encode(a_start & zone), encode(a_end & zone), members};
  end

  // order the eight records by fine time, then by strip
  logic [ORDER_BITS-1:0] a_order;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int q = 0; q < 8; q++) begin
        if (q > r) begin
          a_order[order_index(r, q)] = ({w_hits[r].fine, global_strip(r, w_hits[r].strip)}
                                     <= {w_hits[q].fine, global_strip(q, w_hits[q].strip)});
        end
      end
    end
  end

  // count every run for the dropped clusters
  logic [31:0] a_pairs;
  logic [5:0]  a_runs;

  always_comb begin
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 32; i++) begin
      a_pairs[i] = a_start[2 * i] | a_start[2 * i + 1];
    end
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, a_pairs[2 * i]} + {1'b0, a_pairs[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2 * i]} + {1'b0, sum2[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2 * i]} + {1'b0, sum4[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2 * i]} + {1'b0, sum8[2 * i + 1]};
    end
    a_runs = {1'b0, sum16[0]} + {1'b0, sum16[1]};
  end

  logic                  stage_a_clock;
  cluster_t [CLUSTERS-1:0] b_cluster;
  logic [4:0]            b_fine [8];
  logic [4:0]            b_coarse [8];
  logic [ORDER_BITS-1:0] b_order;
  logic [5:0]            b_runs;
  logic [11:0]           b_crossing;

  ctc_clock_gate u_stage_a_gate (
    .clk         (unit_clock),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .gclk        (stage_a_clock)
  );

  always_ff @(posedge stage_a_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_order <= '0;
      b_runs <= '0;
      b_crossing <= '0;
      for (int j = 0; j < CLUSTERS; j++) begin
        b_cluster[j] <= '0;
      end
      for (int r = 0; r < 8; r++) begin
        b_fine[r] <= '0;
        b_coarse[r] <= '0;
      end
    end else begin
      b_order <= a_order;
      b_runs <= a_runs;
      b_crossing <= w_crossing;
      for (int j = 0; j < CLUSTERS; j++) begin
        b_cluster[j] <= a_cluster[j];
      end
      for (int r = 0; r < 8; r++) begin
        b_fine[r] <= w_hits[r].fine;
        b_coarse[r] <= w_hits[r].coarse;
      end
    end
  end

  // stage B: clusters sent and dropped
  logic [2:0] limit;
  logic [2:0] b_sent;
  logic [5:0] b_dropped;

  assign limit = (cluster_limit > 3'(CLUSTERS)) ? 3'(CLUSTERS) : cluster_limit;
  assign b_sent = (b_runs > {3'd0, limit}) ? limit : b_runs[2:0];
  assign b_dropped = b_runs - {3'd0, b_sent};

  // stage B: earliest record of each cluster, record words
  record_t [CLUSTERS-1:0] b_record;

  for (genvar j = 0; j < CLUSTERS; j++) begin : g_resolve
    logic [7:0] members;
    logic [7:0] winner;
    logic [4:0] fine;
    logic [4:0] coarse;
    logic [6:0] width;

    assign members = b_cluster[j].members;

    always_comb begin
      for (int r = 0; r < 8; r++) begin
        winner[r] = members[r];
        for (int q = 0; q < 8; q++) begin
          if (q < r) begin
            winner[r] = winner[r] & (~members[q] | ~b_order[order_index(q, r)]);
          end else if (q > r) begin
            winner[r] = winner[r] & (~members[q] | b_order[order_index(r, q)]);
          end
        end
      end
      fine = '0;
      coarse = '0;
      for (int r = 0; r < 8; r++) begin
        fine = fine | (winner[r] ? b_fine[r] : 5'd0);
        coarse = coarse | (winner[r] ? b_coarse[r] : 5'd0);
      end
    end

    assign width = {1'b0, b_cluster[j].last} - {1'b0, b_cluster[j].first} + 7'd1;
    assign b_record[j] = {b_cluster[j].first,
                          (width > 7'd15) ? 4'd15 : width[3:0],
                          fine,
                          (members == 8'd0) ? 5'b10000 : coarse};
  end

  assign clusters_dropped_add = stage_b_valid ? b_dropped : 6'd0;

  // record queue
  logic [2:0]  queue_write_index;
  logic [2:0]  queue_read_index;
  logic [3:0]  queue_room;
  logic [2:0]  offered;
  logic [2:0]  entering;
  logic [2:0]  refused;
  logic [31:0] queue_entry [8];

  assign derand_write = (queue_count != 4'd0);
  assign queue_room = 4'd8 - queue_count + {3'd0, derand_write};
  assign offered = stage_b_valid ? b_sent : 3'd0;
  assign entering = ({1'b0, offered} > queue_room) ? queue_room[2:0] : offered;
  assign refused = offered - entering;

  for (genvar entry = 0; entry < 8; entry++) begin : g_record_entry
    logic [2:0]  position;
    logic        entry_enable;
    logic        entry_clock;
    record_t     entry_record;
    logic [31:0] entry_value;

    assign position = 3'(entry) - queue_write_index;
    assign entry_enable = stage_b_valid & (position < entering);

    always_comb begin
      entry_record = b_record[0];
      for (int m = 1; m < CLUSTERS; m++) begin
        if (position == 3'(m)) begin
          entry_record = b_record[m];
        end
      end
    end

    ctc_clock_gate u_gate (
      .clk         (unit_clock),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_core_n) begin
      if (!rst_core_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= {b_crossing, entry_record};
      end
    end

    assign queue_entry[entry] = entry_value;
  end

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
    end else if (clear_core) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, entering} - {3'd0, derand_write};
      queue_write_index <= queue_write_index + entering;
      queue_read_index <= queue_read_index + 3'(derand_write);
    end
  end

  assign derand_data = queue_entry[queue_read_index];
  assign record_written = derand_write & ~derand_full;

  // Refused records are reported one per cycle. At most CLUSTERS - 3 are
  // refused per crossing and crossings come at least three cycles apart, so
  // the backlog stays below four.
  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drops_pending <= '0;
    end else begin
      drops_pending <= drops_pending + refused - 3'(drops_pending != 3'd0);
    end
  end

  assign record_queue_dropped = (drops_pending != 3'd0);

  // readout latency of crossings with nothing ahead of them
  logic       measure_armed;
  logic [3:0] measure_cycles;

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      measuring <= 1'b0;
      measure_armed <= 1'b0;
      measure_cycles <= '0;
    end else if (clear_core) begin
      measuring <= 1'b0;
      measure_armed <= 1'b0;
      measure_cycles <= '0;
    end else if (~measuring) begin
      if (issue_any & ~pipeline_busy & (queue_count == 4'd0)) begin
        measuring <= 1'b1;
        measure_cycles <= 4'd1;
      end
    end else begin
      if (measure_cycles != 4'd15) begin
        measure_cycles <= measure_cycles + 4'd1;
      end
      if (measure_armed & derand_write) begin
        measuring <= 1'b0;
        measure_armed <= 1'b0;
      end else if (~measure_armed & stage_b_valid) begin
        measuring <= (entering != 3'd0);
        measure_armed <= (entering != 3'd0);
      end
    end
  end

  assign readout_cycles_valid = measure_armed & derand_write;
  assign readout_cycles = {4'd0, measure_cycles};

`ifndef SYNTHESIS
  // Release 1.0 stepped the slot and the pointer in every frame. Keep that
  // model, with the advance rule above, beside the registers and check that
  // they agree whenever they count as up to date, and that the flag check only
  // runs then.
  logic [11:0] reference_slot;
  logic [11:0] reference_pointer;
  logic [11:0] reference_distance;
  logic [1:0]  reference_advance;

  assign reference_distance = reference_slot - reference_pointer;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reference_slot <= '0;
      reference_pointer <= 12'd1;
      reference_advance <= '0;
    end else begin
      if (merge_read_phase) begin
        if (reference_distance[11]) begin
          reference_advance <= 2'd0;
        end else if ((reference_distance != 12'd0) & (flag_now == 4'd0)
                     & ((flag_next == 4'd0) | (reference_pointer[3:0] != 4'hf))) begin
          reference_advance <= 2'd2;
        end else begin
          reference_advance <= 2'd1;
        end
      end
      if (readout_phase) begin
        reference_pointer <= track ? reference_slot + 12'd1 : reference_pointer + {10'd0, reference_advance};
      end
      if (merge_write_phase) begin
        reference_slot <= xing_core - {3'd0, latency};
      end
    end
  end

  slot_differs_from_release: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    ~readout_held |-> (readout_slot == reference_slot)
  ) else $error("cluster_finder: readout slot %0d, release 1.0 would hold %0d", readout_slot, reference_slot);

  pointer_differs_from_release: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (~readout_held & ~reload) |-> (pointer == reference_pointer)
  ) else $error("cluster_finder: readout pointer %0d, release 1.0 would hold %0d", pointer, reference_pointer);

  flag_check_while_held: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (merge_read_phase & (bank_flagged != 4'd0)) |-> (~readout_held & ~reload)
  ) else $error("cluster_finder: flag check with the readout slot or pointer out of date");
`endif

endmodule
