// Memory BIST sequencer

module mbist_ctrl (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       clear_core,
  input  logic       start_tck,
  input  logic [6:0] select_tck,
  output logic [3:0] ring_bist_en,
  output logic [3:0] ring_bist_start,
  input  logic [3:0] ring_bist_done,
  input  logic [3:0] ring_bist_fail,
  output logic [1:0] pair_bist_en,
  output logic [1:0] pair_bist_start_a,
  output logic [1:0] pair_bist_start_b,
  input  logic [1:0] pair_bist_done_a,
  input  logic [1:0] pair_bist_fail_a,
  input  logic [1:0] pair_bist_done_b,
  input  logic [1:0] pair_bist_fail_b,
  output logic       derand_bist_en_a,
  output logic       derand_bist_en_b,
  output logic       derand_bist_start_a,
  output logic       derand_bist_start_b,
  input  logic       derand_bist_done_a,
  input  logic       derand_bist_fail_a,
  input  logic       derand_bist_done_b,
  input  logic       derand_bist_fail_b,
  output logic       bist_active,
  output logic       done,
  output logic       busy,
  output logic [9:0] fail
);

  // always-open gate for the free-running registers on clk_core
  logic free_clk_core;

  ctc_clock_gate u_free_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_core)
  );

  // bring the start bit of the TAP control register into the core domain
  logic start_core;

  ctc_sync #(
    .WIDTH (1)
  ) u_control_sync (
    .clk   (free_clk_core),
    .rst_n (rst_core_n),
    .d     (start_tck),
    .q     (start_core)
  );

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENABLE,
    PORT_A,
    PORT_B,
    DONE,
    SELECT
  } state_t;

  state_t state;

  // gate the sequencer while no test is asked for
  logic enable;
  logic gclk;

  assign enable = start_core || (state != IDLE);

  ctc_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Bring the macro select and the derandomizer port B flags in on the gated
  // clock, which runs from the cycle after start_core rises until the sequencer
  // is back in IDLE. The TAP writes select together with start, so select is
  // still by the first gated edge. Both are read only two gated edges or more
  // after the gate opens: select in SETTLE, port B from PORT_B on.
  logic [6:0] select_core;
  logic [1:0] port_b_sync;

  ctc_sync #(
    .WIDTH (7)
  ) u_select_sync (
    .clk   (gclk),
    .rst_n (rst_core_n),
    .d     (select_tck),
    .q     (select_core)
  );

  ctc_sync #(
    .WIDTH (2)
  ) u_port_b_sync (
    .clk   (gclk),
    .rst_n (rst_core_n),
    .d     ({derand_bist_fail_b, derand_bist_done_b}),
    .q     (port_b_sync)
  );

  // Port order of the status flags: ring banks 0 to 3, then port A and port B of
  // pairing memory 0, pairing memory 1 and the derandomizer.
  logic [9:0] port_done;
  logic [9:0] port_fail;

  assign port_done = {port_b_sync[0], derand_bist_done_a,
                      pair_bist_done_b[1], pair_bist_done_a[1],
                      pair_bist_done_b[0], pair_bist_done_a[0],
                      ring_bist_done};
  assign port_fail = {port_b_sync[1], derand_bist_fail_a,
                      pair_bist_fail_b[1], pair_bist_fail_a[1],
                      pair_bist_fail_b[0], pair_bist_fail_a[0],
                      ring_bist_fail};

  logic [1:0] wait_count;
  logic [6:0] selected;
  logic [9:0] ports_a;
  logic [9:0] ports_b;

  // The A set holds every single-port macro and port A of the two-port ones.
  assign ports_a = {1'b0, selected[6], 1'b0, selected[5], 1'b0, selected[4], selected[3:0]};
  assign ports_b = {selected[6], 1'b0, selected[5], 1'b0, selected[4], 1'b0, 4'b0000};

  // Pass through SELECT while the select synchronizer fills, and wait in SETTLE
  // until the datapath clear has reached the core, so that no BIST read data
  // reach a live datapath. Then hold the macro enables for four cycles before
  // the collars start, so that the unit clock gates are open and every collar
  // has returned to idle.
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      wait_count <= '0;
      selected <= '0;
    end else if (!start_core) begin
      state <= IDLE;
      selected <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (clear_core) begin
            state <= ENABLE;
            selected <= select_core;
            wait_count <= '0;
          end
        end
        ENABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= PORT_A;
          end
        end
        PORT_A: begin
          if ((port_done & ports_a) == ports_a) begin
            state <= PORT_B;
          end
        end
        PORT_B: begin
          if ((port_done & ports_b) == ports_b) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // drive the macro enables and collar starts from flops
  logic [9:0] port_start;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_start <= '0;
    end else if (!start_core) begin
      port_start <= '0;
    end else if (state == PORT_A) begin
      port_start <= ports_a;
    end else if (state == PORT_B) begin
      port_start <= ports_a | ports_b;
    end
  end

  assign ring_bist_en = selected[3:0];
  assign pair_bist_en = selected[5:4];
  assign derand_bist_en_a = selected[6];
  assign derand_bist_en_b = selected[6];

  assign ring_bist_start = port_start[3:0];
  assign pair_bist_start_a = {port_start[6], port_start[4]};
  assign pair_bist_start_b = {port_start[7], port_start[5]};
  assign derand_bist_start_a = port_start[8];
  assign derand_bist_start_b = port_start[9];

  // report to the TAP
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_active <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (!start_core) begin
      bist_active <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      bist_active <= 1'b1;
      busy <= (state != DONE);
      done <= (state == DONE);
      fail <= port_fail & port_done & port_start;
    end
  end

`ifndef SYNTHESIS
  // The TAP holds select still while start is 1, so the select taken in SETTLE
  // must be the TAP's own once it has passed both stages of u_select_sync.
  select_taken_early: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (start_tck & start_core & (state == ENABLE) & (wait_count == 2'd0)) |-> (selected == select_tck)
  ) else $error("mbist_ctrl: select taken before it passed its synchronizer");
`endif

endmodule
