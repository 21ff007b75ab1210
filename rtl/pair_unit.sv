// Pairing unit for one half panel

module pair_unit #(
  parameter int UNIT = 0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clear_core,
  input  logic             scan_en,
  input  logic             run_core,
  input  logic [7:0]       window,
  input  logic [63:0][7:0] offsets,
  input  logic             age_tick,
  input  logic             a_valid,
  input  logic [21:0]      a_hit,
  output logic             a_pop,
  input  logic             b_valid,
  input  logic [21:0]      b_hit,
  output logic             b_pop,
  output logic             pair_valid,
  output logic [5:0]       pair_strip,
  output logic [16:0]      pair_time,
  output logic [9:0]       pair_pos,
  output logic             hit_a_taken,
  output logic             hit_b_taken,
  output logic             pair_formed,
  output logic             pending_replaced,
  input  logic             bist_en,
  input  logic             bist_start_a,
  input  logic             bist_start_b,
  output logic             bist_done_a,
  output logic             bist_fail_a,
  output logic             bist_done_b,
  output logic             bist_fail_b
);

  // always-open gate for the free-running registers on clk_core
  logic free_clk_core;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  localparam logic STRIP_HIGH = 1'(UNIT);

  // map slots i < k to their bit in a store order word
  function automatic int pair_index(int i, int k);
    return (i == 0) ? k - 1 : (i == 1) ? k + 1 : 5;
  endfunction

  // find the lowest of four slots, slot 3 when slots 0 to 2 are clear
  function automatic logic [1:0] lowest_slot(logic [2:0] slots);
    return slots[0] ? 2'd0 : slots[1] ? 2'd1 : slots[2] ? 2'd2 : 2'd3;
  endfunction

  // order two entry times within 511 of each other
  function automatic logic not_later(logic [9:0] first, logic [9:0] second);
    return $signed(second - first) >= 10'sd0;
  endfunction

  // control state
  logic                 take_valid;
  logic                 take_last_b;
  logic [1:0]           context_busy;
  logic [1:0][3:0]      context_pending;
  logic [1:0][3:0]      context_lock;
  logic                 head;
  logic                 tail;
  logic [3:0]           issue_left;
  logic                 issue_context;
  logic [2:0]           read_valid;
  logic                 read_enable;
  logic [2:0]           read_context;
  logic [2:0][1:0]      read_slot;
  logic                 eval_valid;
  logic                 store_enable;
  logic                 found_valid;
  logic                 age_pending;

  // gated registers
  logic                 take_end;
  logic [4:0]           take_strip;
  logic [16:0]          take_time;
  logic [1:0]           context_end;
  logic [1:0][4:0]      context_strip;
  logic [1:0][16:0]     context_time;
  logic [1:0][3:0][16:0] context_data;
  logic                 issue_other_end;
  logic [4:0]           issue_strip;
  logic [7:0]           read_addr;
  logic [16:0]          read_data;
  logic [3:0]           eval_candidate;
  logic [3:0]           eval_expired;
  logic [5:0]           eval_earlier;
  logic [3:0][9:0]      eval_diff;
  logic [1:0]           eval_slot;
  logic                 eval_full;
  logic [7:0]           store_addr;
  logic [16:0]          store_time;
  logic [9:0]           found_pos;
  logic [16:0]          found_time_b;
  logic [4:0]           found_strip;

  // pending state of the 32 strips
  logic [31:0][7:0]     strip_fresh;
  logic [31:0][7:0]     strip_old;
  logic [31:0][11:0]    strip_order;

  logic                 pop;
  logic                 choose_b;
  logic                 load;
  logic                 commit;
  logic                 commit_store;
  logic                 eval_go;
  logic                 age_go;

  // Open the unit clock only while there is work. Every control flop but the
  // take state runs on it too, because none of them changes while every term here is 0.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = bist_en | clear_core | age_tick | age_pending
                     | (run_core & (a_valid | b_valid))
                     | take_valid | (|context_busy) | (|read_valid)
                     | eval_valid | store_enable | found_valid | pair_valid;

  ctc_clock_gate u_unit_gate (
    .clk         (clk_core),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // choose a FIFO, taking the two ends in turn
  logic take_ready;

  assign take_ready = run_core & ~clear_core & (~take_valid | load);
  assign choose_b = b_valid & (~a_valid | ~take_last_b);
  assign a_pop = take_ready & a_valid & ~choose_b;
  assign b_pop = take_ready & choose_b;
  assign pop = a_pop | b_pop;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      take_valid <= 1'b0;
      take_last_b <= 1'b1;
      hit_a_taken <= 1'b0;
      hit_b_taken <= 1'b0;
    end else if (clear_core) begin
      take_valid <= 1'b0;
      take_last_b <= 1'b1;
      hit_a_taken <= 1'b0;
      hit_b_taken <= 1'b0;
    end else begin
      take_valid <= pop | (take_valid & ~load);
      if (pop) begin
        take_last_b <= choose_b;
      end
      hit_a_taken <= a_pop;
      hit_b_taken <= b_pop;
    end
  end

  // hold the taken hit
  logic        take_clk;
  logic [21:0] taken_hit;

  assign taken_hit = choose_b ? b_hit : a_hit;

  ctc_clock_gate u_take_gate (
    .clk         (unit_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      take_end <= 1'b0;
      take_strip <= '0;
      take_time <= '0;
    end else begin
      take_end <= choose_b;
      take_strip <= taken_hit[21:17];
      take_time <= taken_hit[16:0];
    end
  end

  // subtract the channel offset
  logic [7:0]  take_offset;
  logic [16:0] take_corrected;

  assign take_offset = offsets[{take_end, take_strip}];
  assign take_corrected = take_time - {{9{take_offset[7]}}, take_offset};

  // select the valid entries of the other end to read
  logic [7:0] take_state;
  logic [3:0] take_reads;

  assign take_state = strip_fresh[take_strip] | strip_old[take_strip];
  assign take_reads = take_end ? take_state[3:0] : take_state[7:4];

  // load a context when one is free and the read port has finished the last one
  logic tail_free;

  assign tail_free = ~context_busy[tail] | (commit & (head == tail));
  assign load = take_valid & tail_free & (issue_left == 4'd0) & ~clear_core;

  // issue one read per cycle on port B
  logic       issue_from_left;
  logic       issue;
  logic [1:0] issue_slot;
  logic [7:0] issue_addr;
  logic [3:0] issue_left_next;
  logic [7:0] store_group;

  assign issue_from_left = |issue_left;
  assign issue = issue_from_left | (load & (|take_reads));
  assign issue_slot = issue_from_left ? lowest_slot(issue_left[2:0]) : lowest_slot(take_reads[2:0]);
  assign issue_addr = issue_from_left ? {issue_other_end, issue_strip, issue_slot} : {~take_end, take_strip, issue_slot};

  always_comb begin
    issue_left_next = issue_from_left ? issue_left : take_reads;
    issue_left_next[issue_slot] = 1'b0;
  end

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_left <= '0;
      issue_context <= 1'b0;
      read_valid <= '0;
      read_enable <= 1'b0;
      read_context <= '0;
      read_slot <= '0;
    end else if (clear_core) begin
      issue_left <= '0;
      issue_context <= 1'b0;
      read_valid <= '0;
      read_enable <= 1'b0;
      read_context <= '0;
      read_slot <= '0;
    end else begin
      if (issue_from_left | load) begin
        issue_left <= issue_left_next;
      end
      if (load) begin
        issue_context <= tail;
      end
      read_valid <= {read_valid[1:0], issue};
      // A read of the word being stored on the same edge is not enabled,
      // because the ports have no collision handling and the store is copied anyway.
      read_enable <= issue & ~(commit_store & (issue_addr == store_group));
      read_context <= {read_context[1:0], issue_from_left ? issue_context : tail};
      read_slot <= {read_slot[1:0], issue_slot};
    end
  end

  // drive the read address from a flop
  logic issue_clk;

  ctc_clock_gate u_issue_gate (
    .clk         (unit_clk),
    .enable      (issue | load),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_other_end <= 1'b0;
      issue_strip <= '0;
      read_addr <= '0;
    end else begin
      if (load) begin
        issue_other_end <= ~take_end;
        issue_strip <= take_strip;
      end
      read_addr <= issue_addr;
    end
  end

  // capture the read data straight from the macro
  logic        read_data_clk;
  logic [31:0] ram_read_data;
  logic [14:0] unused_read_bits;

  assign unused_read_bits = ram_read_data[31:17];

  ctc_clock_gate u_read_data_gate (
    .clk         (unit_clk),
    .enable      (read_valid[1]),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= '0;
    end else begin
      read_data <= ram_read_data[16:0];
    end
  end

  // read the head context and its strip for the evaluation and the commit
  logic              head_end;
  logic [4:0]        head_strip;
  logic [16:0]       head_time;
  logic [3:0][16:0]  head_data;
  logic [7:0]        head_fresh;
  logic [7:0]        head_old;
  logic [11:0]       head_order;

  assign head_end = context_end[head];
  assign head_strip = context_strip[head];
  assign head_time = context_time[head];
  assign head_data = context_data[head];
  assign head_fresh = strip_fresh[head_strip];
  assign head_old = strip_old[head_strip];
  assign head_order = strip_order[head_strip];

  // A store of the committing hit is copied into every waiting context that
  // looks up the same end and strip. Reads issued up to the store's write edge
  // return the old word, so such a slot is locked against the read data.
  assign store_group = {head_end, head_strip, eval_slot};

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic        load_here;
    logic        release_here;
    logic        watching;
    logic [5:0]  watch_group;
    logic        snoop_match;
    logic [3:0]  snoop;
    logic [3:0]  arrive;
    logic        field_clk;
    logic        end_q;
    logic [4:0]  strip_q;
    logic [16:0] time_q;

    assign load_here = load & (tail == 1'(c));
    assign release_here = commit & (head == 1'(c));
    assign watch_group = load_here ? {~take_end, take_strip} : {~context_end[c], context_strip[c]};
    assign watching = load_here | (context_busy[c] & ~release_here);
    assign snoop_match = commit_store & watching & (watch_group == store_group[7:2]);

    for (genvar j = 0; j < 4; j++) begin : g_flags
      assign snoop[j] = snoop_match & (eval_slot == 2'(j));
      assign arrive[j] = read_valid[2] & (read_context[2] == 1'(c)) & (read_slot[2] == 2'(j));
    end

    always_ff @(posedge unit_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        context_busy[c] <= 1'b0;
        context_pending[c] <= '0;
        context_lock[c] <= '0;
      end else if (clear_core) begin
        context_busy[c] <= 1'b0;
        context_pending[c] <= '0;
        context_lock[c] <= '0;
      end else if (load_here) begin
        context_busy[c] <= 1'b1;
        context_pending[c] <= take_reads;
        context_lock[c] <= snoop;
      end else begin
        if (release_here) begin
          context_busy[c] <= 1'b0;
        end
        context_pending[c] <= context_pending[c] & ~arrive;
        context_lock[c] <= context_lock[c] | snoop;
      end
    end

    // hold the hit of this context
    ctc_clock_gate u_field_gate (
      .clk         (unit_clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gclk        (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        end_q <= 1'b0;
        strip_q <= '0;
        time_q <= '0;
      end else begin
        end_q <= take_end;
        strip_q <= take_strip;
        time_q <= take_corrected;
      end
    end

    assign context_end[c] = end_q;
    assign context_strip[c] = strip_q;
    assign context_time[c] = time_q;

    // hold the entries read for this context
    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic        slot_clk;
      logic [16:0] data_q;

      ctc_clock_gate u_slot_gate (
        .clk         (unit_clk),
        .enable      (snoop[j] | (arrive[j] & ~context_lock[c][j])),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          data_q <= '0;
        end else begin
          data_q <= snoop[j] ? head_time : read_data;
        end
      end

      assign context_data[c][j] = data_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else if (clear_core) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (commit) begin
        head <= ~head;
      end
      if (load) begin
        tail <= ~tail;
      end
    end
  end

  // evaluate the head context once all its reads are in
  logic [7:0]            head_valid;
  logic [3:0]            other_valid;
  logic [3:0]            own_valid;
  logic [5:0]            own_order;
  logic [3:0][16:0]      diff;
  logic [3:0]            candidate;
  logic [3:0]            expired;
  logic [5:0]            earlier;
  logic [1:0]            free_slot;
  logic [1:0]            oldest_slot;

  assign eval_go = ~eval_valid & ~age_go & ~clear_core & context_busy[head] & (context_pending[head] == 4'd0);
  assign head_valid = head_fresh | head_old;
  assign other_valid = head_end ? head_valid[3:0] : head_valid[7:4];
  assign own_valid = head_end ? head_valid[7:4] : head_valid[3:0];
  assign own_order = head_end ? head_order[11:6] : head_order[5:0];

  // The difference is taken as hit minus entry, so an entry older than the
  // window has a difference above it at either end.
  for (genvar j = 0; j < 4; j++) begin : g_compare
    logic       small_positive;
    logic       small_negative;
    logic       within_positive;
    logic       within_negative;

    assign diff[j] = head_time - head_data[j];
    assign small_positive = diff[j][16:8] == 9'h000;
    assign small_negative = diff[j][16:8] == 9'h1ff;
    assign within_positive = small_positive & (diff[j][7:0] <= window);
    assign within_negative = small_negative & (({1'b0, diff[j][7:0]} + {1'b0, window}) > 9'd255);
    assign candidate[j] = other_valid[j] & (within_positive | within_negative);
    assign expired[j] = other_valid[j] & ~diff[j][16] & ~within_positive;
  end

  // Candidates lie within 2 x 255 of each other, so ten bits of the
  // difference order them across the time wrap.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 4; k++) begin
        earlier[pair_index(i, k)] = not_later(head_data[i][9:0], head_data[k][9:0]);
      end
    end
  end

  // pick the lowest free slot of the own end, else the entry stored first
  assign free_slot = lowest_slot(~own_valid[2:0]);

  always_comb begin
    if (own_order[0] & own_order[1] & own_order[2]) begin
      oldest_slot = 2'd0;
    end else if (~own_order[0] & own_order[3] & own_order[4]) begin
      oldest_slot = 2'd1;
    end else if (~own_order[1] & ~own_order[3] & own_order[5]) begin
      oldest_slot = 2'd2;
    end else begin
      oldest_slot = 2'd3;
    end
  end

  logic eval_clk;

  ctc_clock_gate u_eval_gate (
    .clk         (unit_clk),
    .enable      (eval_go),
    .test_enable (scan_en),
    .gclk        (eval_clk)
  );

  always_ff @(posedge eval_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eval_candidate <= '0;
      eval_expired <= '0;
      eval_earlier <= '0;
      eval_diff <= '0;
      eval_slot <= '0;
      eval_full <= 1'b0;
    end else begin
      eval_candidate <= candidate;
      eval_expired <= expired;
      eval_earlier <= earlier;
      for (int j = 0; j < 4; j++) begin
        eval_diff[j] <= diff[j][9:0];
      end
      eval_slot <= (&own_valid) ? oldest_slot : free_slot;
      eval_full <= &own_valid;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eval_valid <= 1'b0;
    end else if (clear_core) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= eval_go;
    end
  end

  // choose the earliest candidate, ties to the lowest slot
  logic [3:0] winner;
  logic       paired;
  logic [3:0] freed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      winner[j] = eval_candidate[j];
      for (int k = 0; k < 4; k++) begin
        if (k < j) begin
          winner[j] = winner[j] & (~eval_candidate[k] | ~eval_earlier[pair_index(k, j)]);
        end else if (k > j) begin
          winner[j] = winner[j] & (~eval_candidate[k] | eval_earlier[pair_index(j, k)]);
        end
      end
    end
  end

  assign paired = |eval_candidate;
  assign freed = eval_expired | winner;
  assign commit = eval_valid & ~clear_core;
  assign commit_store = commit & ~paired;

  // build the new state of the strip: free the other end, store into the own end
  logic [3:0] other_fresh;
  logic [3:0] other_old;
  logic [3:0] own_fresh;
  logic [3:0] own_old;
  logic [5:0] own_order_next;
  logic [7:0] next_fresh;
  logic [7:0] next_old;
  logic [11:0] next_order;

  always_comb begin
    other_fresh = (head_end ? head_fresh[3:0] : head_fresh[7:4]) & ~freed;
    other_old = (head_end ? head_old[3:0] : head_old[7:4]) & ~freed;
    own_fresh = head_end ? head_fresh[7:4] : head_fresh[3:0];
    own_old = head_end ? head_old[7:4] : head_old[3:0];
    own_order_next = own_order;
    if (~paired) begin
      own_fresh[eval_slot] = 1'b1;
      own_old[eval_slot] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 4; k++) begin
        if (k == int'(eval_slot)) begin
          own_order_next[pair_index(i, k)] = 1'b1;
        end else if (i == int'(eval_slot)) begin
          own_order_next[pair_index(i, k)] = 1'b0;
        end
      end
    end
    if (clear_core | age_go) begin
      next_fresh = '0;
    end else if (head_end) begin
      next_fresh = {own_fresh, other_fresh};
    end else begin
      next_fresh = {other_fresh, own_fresh};
    end
    if (clear_core) begin
      next_old = '0;
    end else if (head_end) begin
      next_old = {own_old, other_old};
    end else begin
      next_old = {other_old, own_old};
    end
    if (head_end) begin
      next_order = {own_order_next, head_order[5:0]};
    end else begin
      next_order = {head_order[11:6], own_order_next};
    end
  end

  // age every strip when no commit is pending
  assign age_go = age_pending & ~eval_valid & ~clear_core;

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      age_pending <= 1'b0;
    end else if (clear_core) begin
      age_pending <= 1'b0;
    end else begin
      age_pending <= age_tick | (age_pending & ~age_go);
    end
  end

  for (genvar s = 0; s < 32; s++) begin : g_strip
    logic selected;

    assign selected = commit & (head_strip == 5'(s));

    pair_strip_state u_state (
      .clk         (unit_clk),
      .rst_n       (rst_core_n),
      .scan_en     (scan_en),
      .write       (clear_core | selected),
      .age         (age_go),
      .order_write (selected & ~paired),
      .next_fresh  (next_fresh),
      .next_old    (next_old),
      .next_order  (next_order),
      .fresh       (strip_fresh[s]),
      .old         (strip_old[s]),
      .order       (strip_order[s])
    );
  end

  // write the stored hit through port A
  logic store_clk;

  ctc_clock_gate u_store_gate (
    .clk         (unit_clk),
    .enable      (commit_store),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_addr <= '0;
      store_time <= '0;
    end else begin
      store_addr <= store_group;
      store_time <= head_time;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_enable <= 1'b0;
      pending_replaced <= 1'b0;
      found_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else if (clear_core) begin
      store_enable <= 1'b0;
      pending_replaced <= 1'b0;
      found_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      store_enable <= commit_store;
      pending_replaced <= commit_store & eval_full;
      found_valid <= commit & paired;
      pair_valid <= found_valid;
    end
  end

  assign pair_formed = pair_valid;

  // take the winner's position and end-B time
  logic [9:0]  winner_diff;
  logic [16:0] winner_data;
  logic        found_clk;

  always_comb begin
    winner_diff = '0;
    winner_data = '0;
    for (int j = 0; j < 4; j++) begin
      if (winner[j]) begin
        winner_diff = winner_diff | eval_diff[j];
        winner_data = winner_data | head_data[j];
      end
    end
  end

  ctc_clock_gate u_found_gate (
    .clk         (unit_clk),
    .enable      (commit & paired),
    .test_enable (scan_en),
    .gclk        (found_clk)
  );

  always_ff @(posedge found_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      found_pos <= '0;
      found_time_b <= '0;
      found_strip <= '0;
    end else begin
      found_pos <= head_end ? -winner_diff : winner_diff;
      found_time_b <= head_end ? head_time : winner_data;
      found_strip <= head_strip;
    end
  end

  // form the pair: h = tB + (d >>> 1)
  logic output_clk;

  ctc_clock_gate u_output_gate (
    .clk         (unit_clk),
    .enable      (found_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_time <= '0;
      pair_pos <= '0;
      pair_strip <= '0;
    end else begin
      pair_time <= found_time_b + {{8{found_pos[9]}}, found_pos[9:1]};
      pair_pos <= found_pos;
      pair_strip <= {STRIP_HIGH, found_strip};
    end
  end

  // keep the entry times in the memory
  logic [31:0] unused_port_a_data;

  ctc_sram_dp256x32 u_ram (
    .clk          (unit_clk),
    .rst_n        (rst_core_n),
    .a_enable     (store_enable),
    .a_write      (1'b1),
    .a_addr       (store_addr),
    .a_wdata      ({15'd0, store_time}),
    .a_rdata      (unused_port_a_data),
    .b_enable     (read_enable),
    .b_write      (1'b0),
    .b_addr       (read_addr),
    .b_wdata      ('0),
    .b_rdata      (ram_read_data),
    .bist_en      (bist_en),
    .bist_start_a (bist_start_a),
    .bist_done_a  (bist_done_a),
    .bist_fail_a  (bist_fail_a),
    .bist_start_b (bist_start_b),
    .bist_done_b  (bist_done_b),
    .bist_fail_b  (bist_fail_b)
  );

endmodule
