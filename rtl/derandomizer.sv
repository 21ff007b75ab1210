// Derandomizer FIFO

module derandomizer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clear_core,
  input  logic        clk_bunch,
  input  logic        rst_bunch_n,
  input  logic        clear_bunch,
  input  logic        scan_en,
  input  logic        banks_busy,
  input  logic        write,
  input  logic [31:0] data,
  output logic        full,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_pop,
  output logic        derand_dropped,
  input  logic        bist_en_a,
  input  logic        bist_start_a,
  output logic        bist_done_a,
  output logic        bist_fail_a,
  input  logic        bist_en_b,
  input  logic        bist_start_b,
  output logic        bist_done_b,
  output logic        bist_fail_b
);

  // always-open gate for the free-running registers on clk_core
  logic free_clk_core;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  // always-open gate for the free-running registers on clk_bunch
  logic free_clk_bunch;

  ctc_clock_gate u_free_bunch_gate (
    .clk         (clk_bunch),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_bunch)
  );

  // See the read pointer in the core. It can move only while the core has
  // written a record that it has not yet seen read, so its synchronizer is
  // clocked only then. A datapath clear zeroes write_gray, which opens the gate
  // until the cleared read pointer has arrived.
  logic [9:0] read_gray;
  logic [9:0] read_gray_core;
  logic [9:0] read_pointer_core;
  logic [9:0] write_gray;
  logic       read_sync_enable;
  logic       read_sync_clk;

  assign read_sync_enable = (read_gray_core != write_gray);

  ctc_clock_gate u_read_sync_gate (
    .clk         (clk_core),
    .enable      (read_sync_enable),
    .test_enable (scan_en),
    .gclk        (read_sync_clk)
  );

  ctc_sync #(
    .WIDTH (10)
  ) u_read_sync (
    .clk   (read_sync_clk),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_pointer_core[i] = ^(read_gray_core >> i);
    end
  end

  // take a write unless full
  logic [9:0] write_pointer;
  logic       take;

  assign full = (write_pointer[9] != read_pointer_core[9]) &&
                (write_pointer[8:0] == read_pointer_core[8:0]);
  assign take = write && !full && !clear_core;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      derand_dropped <= 1'b0;
    end else begin
      derand_dropped <= write && full && !clear_core;
    end
  end

  // stage the record for the macro inputs
  logic        stage_valid;
  logic [8:0]  stage_address;
  logic [31:0] stage_data;
  logic        stage_clk;

  ctc_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_address <= '0;
      stage_data <= '0;
    end else begin
      stage_address <= write_pointer[8:0];
      stage_data <= data;
    end
  end

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  // Step the write pointer when a record is taken. Its Gray code follows one
  // cycle later, on the edge that writes the record into the macro, so the
  // bunch side never sees an entry before it is written.
  logic       write_pointer_clk;

  ctc_clock_gate u_write_pointer_gate (
    .clk         (clk_core),
    .enable      (take || stage_valid || clear_core),
    .test_enable (scan_en),
    .gclk        (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (clear_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 10'(take);
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // Records come only from flags read out of the ring banks, at least ten core
  // cycles after the cluster finder sees a bank busy. Hold a level from then
  // until the cycle after the last write pointer step.
  logic record_activity;

  always_ff @(posedge free_clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_activity <= 1'b0;
    end else begin
      record_activity <= banks_busy || write || stage_valid;
    end
  end

  // Clock the write pointer synchronizer while the level, passed through its
  // own synchronizer, is 1 and for two bunch cycles after it falls.
  logic       record_activity_bunch;
  logic [1:0] record_activity_hold;
  logic       write_sync_enable;
  logic       write_sync_clk;

  ctc_sync u_activity_sync (
    .clk   (free_clk_bunch),
    .rst_n (rst_bunch_n),
    .d     (record_activity),
    .q     (record_activity_bunch)
  );

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      record_activity_hold <= '0;
    end else begin
      record_activity_hold <= {record_activity_hold[0], record_activity_bunch};
    end
  end

  assign write_sync_enable = record_activity_bunch || (record_activity_hold != 2'd0) || clear_bunch;

  ctc_clock_gate u_write_sync_gate (
    .clk         (clk_bunch),
    .enable      (write_sync_enable),
    .test_enable (scan_en),
    .gclk        (write_sync_clk)
  );

  // see the write pointer in the bunch domain
  logic [9:0] write_gray_bunch;

  ctc_sync #(
    .WIDTH (10)
  ) u_write_sync (
    .clk   (write_sync_clk),
    .rst_n (rst_bunch_n),
    .d     (write_gray),
    .q     (write_gray_bunch)
  );

  // Prefetch one record into the macro output and one into read_data, so that a
  // pop every two cycles never waits for the macro.
  logic       fetched;
  logic       load;
  logic       issue;
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_next;

  assign load = fetched && (!read_valid || read_pop);
  assign issue = (read_gray != write_gray_bunch) && (!fetched || load) && !clear_bunch;
  assign read_pointer_next = read_pointer + 10'd1;

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      fetched <= 1'b0;
      read_valid <= 1'b0;
    end else if (clear_bunch) begin
      fetched <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetched <= issue || (fetched && !load);
      read_valid <= load || (read_valid && !read_pop);
    end
  end

  // step the read pointer at each macro read
  logic read_pointer_clk;

  ctc_clock_gate u_read_pointer_gate (
    .clk         (clk_bunch),
    .enable      (issue || clear_bunch),
    .test_enable (scan_en),
    .gclk        (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (clear_bunch) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // register the macro output
  logic [31:0] macro_data;
  logic        data_clk;

  ctc_clock_gate u_data_gate (
    .clk         (clk_bunch),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // bring the port-B test levels into the bunch domain
  logic bist_en_bunch;
  logic bist_start_bunch;

  ctc_sync #(
    .WIDTH (2)
  ) u_bist_sync (
    .clk   (free_clk_bunch),
    .rst_n (rst_bunch_n),
    .d     ({bist_start_b, bist_en_b}),
    .q     ({bist_start_bunch, bist_en_bunch})
  );

  // Clock each macro port only for an access or a test. A collar's done flag
  // keeps its gate open after the enable falls, so the collar sees start fall
  // and returns to idle.
  logic port_a_clk;
  logic port_b_clk;

  ctc_clock_gate u_port_a_gate (
    .clk         (clk_core),
    .enable      (stage_valid || bist_en_a || bist_done_a),
    .test_enable (scan_en),
    .gclk        (port_a_clk)
  );

  ctc_clock_gate u_port_b_gate (
    .clk         (clk_bunch),
    .enable      (issue || bist_en_bunch || bist_done_b),
    .test_enable (scan_en),
    .gclk        (port_b_clk)
  );

  logic [31:0] unused_port_a_data;

  ctc_sram_dp512x32 u_ram (
    .clk_a        (port_a_clk),
    .rst_a_n      (rst_core_n),
    .clk_b        (port_b_clk),
    .rst_b_n      (rst_bunch_n),
    .a_enable     (stage_valid),
    .a_write      (1'b1),
    .a_addr       (stage_address),
    .a_wdata      (stage_data),
    .a_rdata      (unused_port_a_data),
    .b_enable     (issue),
    .b_write      (1'b0),
    .b_addr       (read_pointer[8:0]),
    .b_wdata      (32'd0),
    .b_rdata      (macro_data),
    .bist_en_a    (bist_en_a),
    .bist_en_b    (bist_en_bunch),
    .bist_start_a (bist_start_a),
    .bist_done_a  (bist_done_a),
    .bist_fail_a  (bist_fail_a),
    .bist_start_b (bist_start_bunch),
    .bist_done_b  (bist_done_b),
    .bist_fail_b  (bist_fail_b)
  );

`ifndef SYNTHESIS
  // A pointer synchronizer behind a closed gate must already hold its input.
  // The read pointer's return to 0 at the start of a datapath clear may come
  // before the cleared write pointer opens the gate. The core takes no record
  // then, so the check pauses while the bunch side is cleared.
  read_sync_closed_behind: assert property (
    @(posedge clk_core) disable iff (!rst_core_n || clear_bunch)
    !(read_sync_enable || scan_en) |-> (read_gray_core == read_gray)
  ) else $error("derandomizer: read pointer %h not in its synchronizer (%h) while the gate is closed",
                read_gray, read_gray_core);

  write_sync_closed_behind: assert property (
    @(posedge clk_bunch) disable iff (!rst_bunch_n)
    !(write_sync_enable || scan_en) |-> (write_gray_bunch == write_gray)
  ) else $error("derandomizer: write pointer %h not in its synchronizer (%h) while the gate is closed",
                write_gray, write_gray_bunch);
`endif

endmodule
