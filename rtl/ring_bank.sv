// Ring bank

module ring_bank #(
  // verilator lint_off UNUSEDPARAM
  parameter int BANK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clear_core,
  input  logic        scan_en,
  input  logic [11:0] slot_t,
  input  logic        pair_valid,
  input  logic [3:0]  pair_strip,
  input  logic [11:0] pair_crossing,
  input  logic [4:0]  pair_fine,
  input  logic [9:0]  pair_pos,
  input  logic [11:0] read_xing,
  input  logic        slot_live,
  input  logic        xing_live,
  output logic        flag_now,
  output logic        flag_next,
  output logic        flagged,
  output logic        active,
  input  logic        read_request,
  output logic        read_valid,
  output logic [63:0] read_word,
  output logic        late,
  output logic        future,
  output logic        merge_dropped,
  output logic        record_overflow,
  output logic        tag_mismatch,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef struct packed {
    logic [3:0]  strip;
    logic [11:0] crossing;
    logic [4:0]  fine;
    logic [9:0]  pos;
  } pair_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] strip;
    logic [4:0] fine;
    logic [9:0] pos;
  } record_t;

  // Frame phase. Each bank counts it itself, one-hot, in step with the cluster finder's
  // count: both leave reset on the same edge of clk_core and step on every edge after it.
  // The local count keeps the phase decodes and their buffer trees inside the bank. The
  // next merge-read bit is set whenever neither of the other two is, so that any state
  // that scan leaves returns to a single phase within two cycles.
  logic       free_clk_core;
  logic [2:0] phase_q;
  logic       merge_read_phase;
  logic       readout_phase;
  logic       merge_write_phase;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 3'b001;
    end else begin
      phase_q <= {phase_q[1], phase_q[0], ~phase_q[0] & ~phase_q[1]};
    end
  end

  assign merge_read_phase = phase_q[0];
  assign readout_phase = phase_q[1];
  assign merge_write_phase = phase_q[2];

  // control state
  logic [2:0]  queue_count;
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic        head_checked;
  logic        head_present;
  logic        head_need_read;
  logic        stage_valid;
  logic        stage_need_read;
  logic        stage_in_window;
  logic        readout_issued;
  logic        stage_slot_read;
  logic        read_valid_q;
  logic        late_q;
  logic        future_q;
  logic        merge_dropped_q;
  logic        record_overflow_q;
  logic        tag_mismatch_q;

  // gated datapath state
  pair_t       queue_entry [4];
  pair_t       stage;
  logic [63:0] data_q;
  logic [7:0]  expected_tag;
  logic [15:0] readout_row;
  logic [15:0] flag_rows [32];

  // derived control
  logic        pop;
  logic        push;
  logic        merge_write;
  logic        flag_bit;
  logic [15:0] flag_row;
  logic        merge_tag_ok;
  logic        readout_tag_ok;
  logic        record_overflow_now;
  logic [63:0] merged_word;
  logic        unit_clock;
  logic        unit_enable;
  logic        flags_set;
  logic        flag_write;

  assign pop = merge_write_phase & head_checked;
  assign push = pair_valid & ~clear_core & ((queue_count != 3'd4) | pop);
  assign merge_write = merge_write_phase & stage_valid & stage_in_window;

  // Unit clock gate. The control flops run on it too, because none of them
  // changes while every term here is 0.
  assign unit_enable = bist_en
                     | clear_core
                     | pair_valid
                     | pop
                     | stage_valid
                     | read_request
                     | readout_issued
                     | (queue_count != 3'd0)
                     | head_present
                     | head_checked
                     | stage_need_read
                     | stage_in_window
                     | stage_slot_read
                     | read_valid_q
                     | late_q
                     | future_q
                     | merge_dropped_q
                     | record_overflow_q
                     | tag_mismatch_q;

  ctc_clock_gate u_unit_gate (
    .clk         (clk_core),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  assign active = unit_enable;

  // Phases for the flops behind the unit gate, the macro pins and the lookup
  // address mux. They are 0 while the unit gate is closed and no flag is set,
  // so that in idle frames the phase flops drive only the gate enables, which
  // keep the plain phases. The level is not registered, so that a pair pushed
  // in one cycle still sees the merge-read phase of the next.
  logic bank_busy;
  logic busy_merge_read;
  logic busy_readout;
  logic busy_merge_write;

  assign bank_busy = unit_enable | flagged;
  assign busy_merge_read = merge_read_phase & bank_busy;
  assign busy_readout = readout_phase & bank_busy;
  assign busy_merge_write = merge_write_phase & bank_busy;

  // merge queue entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_entry
    logic  entry_enable;
    logic  entry_clock;
    pair_t entry_value;

    assign entry_enable = push & (queue_write_index == 2'(entry));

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
        entry_value <= {pair_strip, pair_crossing, pair_fine, pair_pos};
      end
    end

    assign queue_entry[entry] = entry_value;
  end

  // merge queue pointers
  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      merge_dropped_q <= 1'b0;
    end else if (clear_core) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      merge_dropped_q <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      queue_write_index <= queue_write_index + 2'(push);
      queue_read_index <= queue_read_index + 2'(pop);
      merge_dropped_q <= pair_valid & ~push;
    end
  end

  // Flag lookup address, registered one cycle ahead: the readout slot for the
  // flag check in phase 0, the queue head in phase 1 and the merge slot in
  // phase 2. Its gate sits outside the unit gate because the flag check runs
  // in every frame, and it holds the readout slot while nothing else is looked up.
  pair_t       head;
  logic [8:0]  flag_address;
  logic        address_enable;
  logic        address_clock;
  logic [31:0] first_column;
  logic [4:0]  next_row;
  logic [3:0]  next_column;

  // Load the readout slot for the flag check only while a flag is set or being
  // set. With every flag clear the check reads 0 at any address, so the lookup
  // mux stays still through idle frames.
  logic [31:0] row_flagged;

  for (genvar row = 0; row < 32; row++) begin : g_row_flagged
    assign row_flagged[row] = |flag_rows[row];
  end

  assign flagged = |row_flagged;
  assign flags_set = flagged | flag_write;
  assign head = queue_entry[queue_read_index];
  assign address_enable = (merge_write_phase & flags_set)
                        | (merge_read_phase & (queue_count != 3'd0))
                        | (readout_phase & stage_valid);

  ctc_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flag_address <= '0;
    end else if (busy_merge_write) begin
      flag_address <= read_xing[8:0];
    end else if (busy_merge_read) begin
      flag_address <= head.crossing[8:0];
    end else begin
      flag_address <= stage.crossing[8:0];
    end
  end

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_present <= 1'b0;
    end else begin
      head_present <= busy_merge_read & (queue_count != 3'd0) & ~clear_core;
    end
  end

  assign flag_row = flag_rows[flag_address[8:4]];
  assign flag_bit = flag_row[flag_address[3:0]];

  for (genvar row = 0; row < 32; row++) begin : g_first_column
    assign first_column[row] = flag_rows[row][0];
  end

  assign next_row = flag_address[8:4] + 5'd1;
  assign next_column = flag_address[3:0] + 4'd1;
  assign flag_now = flag_bit;
  assign flag_next = (flag_address[3:0] == 4'd15) ? first_column[next_row] : flag_row[next_column];

  // check the queue head while the readout reads
  logic head_set_ahead;
  logic head_cleared_ahead;

  assign head_set_ahead = stage_valid & stage_in_window & (stage.crossing[8:0] == flag_address);
  assign head_cleared_ahead = read_request & (read_xing[8:0] == flag_address);

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_checked <= 1'b0;
      head_need_read <= 1'b0;
    end else if (clear_core) begin
      head_checked <= 1'b0;
      head_need_read <= 1'b0;
    end else if (busy_readout) begin
      head_checked <= head_present;
      head_need_read <= (flag_bit & ~head_cleared_ahead) | head_set_ahead;
    end else if (busy_merge_write) begin
      head_checked <= 1'b0;
    end
  end

  // merge stage
  logic stage_clock;

  ctc_clock_gate u_stage_gate (
    .clk         (unit_clock),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage <= '0;
    end else begin
      stage <= head;
    end
  end

  // judge lateness as the merge read issues
  logic [11:0] delta;
  logic        late_now;
  logic        future_now;

  assign delta = stage.crossing - slot_t;
  assign late_now = (delta == 12'd0) | delta[11];
  assign future_now = ~delta[11] & (delta[10:9] != 2'd0);

  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
      stage_need_read <= 1'b0;
      stage_in_window <= 1'b0;
      late_q <= 1'b0;
      future_q <= 1'b0;
    end else if (clear_core) begin
      stage_valid <= 1'b0;
      stage_need_read <= 1'b0;
      stage_in_window <= 1'b0;
      late_q <= 1'b0;
      future_q <= 1'b0;
    end else begin
      if (busy_merge_write) begin
        stage_valid <= pop;
        stage_need_read <= pop & head_need_read;
      end
      if (busy_merge_read) begin
        stage_in_window <= stage_valid & ~late_now & ~future_now;
      end
      late_q <= busy_merge_read & stage_valid & late_now;
      future_q <= busy_merge_read & stage_valid & future_now;
    end
  end

  // macro
  logic       ram_enable;
  logic [8:0] ram_addr;
  logic [63:0] ram_rdata;

  assign ram_enable = ~clear_core
                    & ((busy_merge_read & stage_valid & stage_need_read)
                     | (busy_readout & read_request)
                     | merge_write);
  // Switch the address, the flag row and the flag bus to the readout slot only
  // for a readout read, so that they stay still in frames with nothing to read.
  logic readout_access;

  assign readout_access = readout_phase & read_request;
  assign ram_addr = readout_access ? read_xing[8:0] : stage.crossing[8:0];

  ctc_sram_sp512x64 u_ram (
    .clk        (unit_clock),
    .rst_n      (rst_core_n),
    .enable     (ram_enable),
    .write      (busy_merge_write),
    .addr       (ram_addr),
    .wdata      (merged_word),
    .rdata      (ram_rdata),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // read data register, merge word in phase 2, readout word in phases 0 and 1
  logic data_enable;
  logic data_clock;

  assign data_enable = (readout_phase & stage_valid & stage_in_window & stage_need_read)
                     | (merge_write_phase & readout_issued);

  ctc_clock_gate u_data_gate (
    .clk         (unit_clock),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_q <= '0;
    end else begin
      data_q <= ram_rdata;
    end
  end

  // merge the new hit into the word read in phase 0
  record_t     new_record;
  record_t [1:0] old_record;
  record_t [1:0] out_record;
  logic [15:0] strip_mask;
  logic [15:0] old_occupancy;
  logic [15:0] new_occupancy;
  logic [15:0] reach_down;
  logic [15:0] reach_up;
  logic [15:0] run;
  logic [1:0]  in_run;
  logic [8:0]  new_key;
  logic [1:0][8:0] old_key;
  logic        new_before_0;
  logic        new_before_1;
  logic        record_1_before_0;
  logic        use_old;
  logic [63:0] fresh_word;
  logic [63:0] updated_word;

  assign new_record = {1'b1, stage.strip, stage.fine, stage.pos};
  assign old_record[0] = data_q[19:0];
  assign old_record[1] = data_q[39:20];
  assign old_occupancy = data_q[63:48];
  assign merge_tag_ok = (data_q[47:40] == stage.crossing[11:4]);
  assign use_old = stage_need_read & ~stage_slot_read & merge_tag_ok;

  assign strip_mask = 16'd1 << stage.strip;
  assign new_occupancy = old_occupancy | strip_mask;

  // find the run of the new strip with log-depth prefix ANDs
  always_comb begin
    reach_down = new_occupancy | ~(strip_mask - 16'd1);
    reach_up = new_occupancy | strip_mask | (strip_mask - 16'd1);
    for (int step = 1; step < 16; step = step * 2) begin
      reach_down = reach_down & ((reach_down >> step) | ~(16'hffff >> step));
      reach_up = reach_up & ((reach_up << step) | ~(16'hffff << step));
    end
    run = reach_down & reach_up;
  end

  assign in_run[0] = old_record[0].valid & run[old_record[0].strip];
  assign in_run[1] = old_record[1].valid & run[old_record[1].strip];

  assign new_key = {stage.fine, stage.strip};
  assign old_key[0] = {old_record[0].fine, old_record[0].strip};
  assign old_key[1] = {old_record[1].fine, old_record[1].strip};
  assign new_before_0 = (new_key < old_key[0]);
  assign new_before_1 = (new_key < old_key[1]);
  assign record_1_before_0 = (old_key[1] < old_key[0]);

  // apply the record rules
  always_comb begin
    out_record[0] = old_record[0];
    out_record[1] = old_record[1];
    record_overflow_now = 1'b0;
    if (in_run[0] & in_run[1]) begin
      if (new_before_0 & new_before_1) begin
        out_record[0] = new_record;
        out_record[1] = '0;
      end else if (record_1_before_0) begin
        out_record[0] = '0;
      end else begin
        out_record[1] = '0;
      end
    end else if (in_run[0]) begin
      if (new_before_0) begin
        out_record[0] = new_record;
      end
    end else if (in_run[1]) begin
      if (new_before_1) begin
        out_record[1] = new_record;
      end
    end else if (~old_record[0].valid) begin
      out_record[0] = new_record;
    end else if (~old_record[1].valid) begin
      out_record[1] = new_record;
    end else begin
      record_overflow_now = 1'b1;
    end
  end

  assign updated_word = {new_occupancy, stage.crossing[11:4], out_record[1], out_record[0]};
  assign fresh_word = {strip_mask, stage.crossing[11:4], 20'd0, new_record};
  assign merged_word = use_old ? updated_word : fresh_word;

  // flag rows, one gate per row of 16 slots
  logic        flag_clear;
  logic [4:0]  flag_write_row;
  logic [15:0] flag_bus;

  assign flag_clear = readout_phase & read_request & ~clear_core;
  assign flag_write = flag_clear | (merge_write & ~clear_core);
  assign flag_write_row = readout_access ? read_xing[8:4] : stage.crossing[8:4];

  always_comb begin
    if (clear_core) begin
      flag_bus = '0;
    end else if (readout_access) begin
      flag_bus = readout_row & ~(16'd1 << read_xing[3:0]);
    end else begin
      flag_bus = flag_row | (16'd1 << stage.crossing[3:0]);
    end
  end

  for (genvar row = 0; row < 32; row++) begin : g_flag_row
    logic        row_enable;
    logic        row_clock;
    logic [15:0] row_flags;

    assign row_enable = clear_core | (flag_write & (flag_write_row == 5'(row)));

    ctc_clock_gate u_gate (
      .clk         (unit_clock),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_core_n) begin
      if (!rst_core_n) begin
        row_flags <= '0;
      end else begin
        row_flags <= flag_bus;
      end
    end

    assign flag_rows[row] = row_flags;
  end

  // Hold the row of the readout slot from the flag check, because the lookup
  // mux serves the queue head in the phase that clears the flag. The row is
  // taken in every flag check while a flag is set, and used only after a read
  // of this bank, so that the enable stays clear of the flag lookup, which must
  // not feed an early gate. The gate runs outside the unit gate for the same
  // reason.
  logic readout_row_enable;
  logic readout_row_clock;

  assign readout_row_enable = merge_read_phase & flagged;

  ctc_clock_gate u_readout_row_gate (
    .clk         (clk_core),
    .enable      (readout_row_enable),
    .test_enable (scan_en),
    .gclk        (readout_row_clock)
  );

  always_ff @(posedge readout_row_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_row <= '0;
    end else begin
      readout_row <= flag_row;
    end
  end

  // readout tag
  logic tag_enable;
  logic tag_clock;

  assign tag_enable = readout_phase & read_request;

  ctc_clock_gate u_tag_gate (
    .clk         (unit_clock),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gclk        (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      expected_tag <= '0;
    end else begin
      expected_tag <= read_xing[11:4];
    end
  end

  assign readout_tag_ok = (data_q[47:40] == expected_tag);
  assign read_valid = read_valid_q;
  assign read_word = (read_valid_q & readout_tag_ok) ? data_q : 64'd0;

  // Readout sequence and event pulses. A readout of the merge slot between the
  // merge read and the merge write has taken the old word, so the merge then
  // writes a fresh word and counts no mismatch.
  always_ff @(posedge unit_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readout_issued <= 1'b0;
      stage_slot_read <= 1'b0;
      read_valid_q <= 1'b0;
      record_overflow_q <= 1'b0;
      tag_mismatch_q <= 1'b0;
    end else if (clear_core) begin
      readout_issued <= 1'b0;
      stage_slot_read <= 1'b0;
      read_valid_q <= 1'b0;
      record_overflow_q <= 1'b0;
      tag_mismatch_q <= 1'b0;
    end else begin
      readout_issued <= busy_readout & read_request;
      stage_slot_read <= busy_readout & read_request & (read_xing[8:0] == stage.crossing[8:0]);
      read_valid_q <= busy_merge_write & readout_issued;
      record_overflow_q <= merge_write & use_old & record_overflow_now;
      tag_mismatch_q <= (merge_write & stage_need_read & ~stage_slot_read & ~merge_tag_ok)
                      | (busy_merge_read & read_valid_q & ~readout_tag_ok);
    end
  end

  assign late = late_q;
  assign future = future_q;
  assign merge_dropped = merge_dropped_q;
  assign record_overflow = record_overflow_q;
  assign tag_mismatch = tag_mismatch_q;

`ifndef SYNTHESIS
  // The cluster finder sends slot_t and read_xing as 0 unless they are up to
  // date and a bank is busy, so check that every use of them falls in a cycle
  // in which they are passed: the lateness judgement, the flag lookup address
  // and the readout read.
  slot_used_while_idle: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (merge_read_phase & stage_valid) |-> slot_live
  ) else $error("ring_bank %0d: slot_t judged while slot_live is 0", BANK);

  address_used_while_idle: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (merge_write_phase & flags_set) |-> xing_live
  ) else $error("ring_bank %0d: read_xing loaded for the flag check while xing_live is 0", BANK);

  readout_used_while_idle: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    read_request |-> xing_live
  ) else $error("ring_bank %0d: read_xing read out while xing_live is 0", BANK);

  // The head of the merge queue must be taken in every merge-read phase that
  // finds the queue filled, the first one after a push included.
  head_missed: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (merge_read_phase & (queue_count != 3'd0) & ~clear_core) |=> head_present
  ) else $error("ring_bank %0d: queued pair not seen in the merge-read phase", BANK);
`endif

endmodule
