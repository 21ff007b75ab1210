// JTAG driver and TDO release check

module ctc_tb_jtag_driver (
  input  logic tck,
  input  logic rst_n,
  input  logic tdo,
  output logic tms,
  output logic tdi,
  output logic tdo_pull
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  tap_state_t probed_state = TEST_LOGIC_RESET;
  int errors = 0;
  int checks = 0;
  int released_count = 0;
  int driven_count = 0;
  bit check_enable = 0;
  bit probe_valid = 0;
  bit released = 0;
  bit reset_seen = 0;
  int edges_after_reset = 2;

  // rising edges after rst_n rises that the TAP still spends in reset: its reset synchronizer lets go
  // on the second, so the state first moves on the third
  int reset_hold_edges = 2;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    tdo_pull = 1'b0;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%9.3f us ERROR jtag driver: %s", $realtime / 1000.0, message);
  endtask

  function automatic tap_state_t next_state(input tap_state_t current, input logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // follow the TAP state; the chip reset holds it in Test-Logic-Reset
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
      edges_after_reset <= 0;
      reset_seen <= 1;
    end else if (edges_after_reset < reset_hold_edges) begin
      state <= TEST_LOGIC_RESET;
      edges_after_reset <= edges_after_reset + 1;
    end else begin
      state <= next_state(state, tms);
    end
  end

  // probe TDO with a weak pull both ways in the low half of TCK, only while checking because each probe
  // adds time steps to the simulation
  always @(negedge tck) begin
    if (!check_enable) begin
      probe_valid = 0;
    end else begin
      #(20.0);
      probed_state = state;
      tdo_pull = 1'b0;
      #(1.0);
      released = (tdo === 1'b0);
      tdo_pull = 1'b1;
      #(1.0);
      released = released && (tdo === 1'b1);
      tdo_pull = 1'b0;
      probe_valid = !reset_seen && rst_n;
      reset_seen = 0;
    end
  end

  // TDO is driven in Shift-IR and Shift-DR only
  always @(posedge tck) begin
    if (check_enable && probe_valid) begin
      checks = checks + 1;
      if (probed_state == SHIFT_DR || probed_state == SHIFT_IR) begin
        driven_count = driven_count + 1;
        if (released)
          fail($sformatf("TDO released in %s", probed_state.name()));
        else if ($isunknown(tdo))
          fail($sformatf("TDO unknown in %s", probed_state.name()));
      end else begin
        released_count = released_count + 1;
        if (!released)
          fail($sformatf("TDO driven (%b) in %s", tdo, probed_state.name()));
      end
    end
  end

  // bit sequences wait here and are clocked one at a time: TMS and TDI change on the falling edge of
  // TCK and TDO is sampled on the rising edge
  logic [127:0] request_select[$];
  logic [127:0] request_data[$];
  int request_length[$];
  int issued = 0;
  int completed = 0;
  logic [127:0] reply[16];
  event bits_requested;
  event bits_done;

  task automatic run_bits(input logic [127:0] select, input logic [127:0] data_in, input int length,
                          output logic [127:0] data_out);
    int ticket;
    ticket = issued;
    issued = issued + 1;
    request_select.push_back(select);
    request_data.push_back(data_in);
    request_length.push_back(length);
    -> bits_requested;
    while (completed <= ticket)
      @(bits_done);
    data_out = reply[ticket % 16];
  endtask

  initial begin
    logic [127:0] select;
    logic [127:0] data_in;
    logic [127:0] data_out;
    int length;
    forever begin
      while (request_select.size() == 0)
        @(bits_requested);
      select = request_select.pop_front();
      data_in = request_data.pop_front();
      length = request_length.pop_front();
      data_out = '0;
      for (int index = 0; index < length; index++) begin
        @(negedge tck);
        tms = select[index];
        tdi = data_in[index];
        @(posedge tck);
        data_out[index] = tdo;
      end
      #(1.0);
      reply[completed % 16] = data_out;
      completed = completed + 1;
      -> bits_done;
    end
  end

  task automatic step(input logic select);
    logic [127:0] unused;
    run_bits({127'b0, select}, '0, 1, unused);
  endtask

  // hold TMS high while the chip reset is applied
  task automatic park();
    tms = 1'b1;
    tdi = 1'b0;
  endtask

  task automatic reset_tap();
    logic [127:0] unused;
    run_bits(128'h1F, '0, 5, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] data_out;
    if (state != RUN_TEST_IDLE)
      fail($sformatf("shift_ir from %s", state.name()));
    run_bits(128'b01_1000_0011, {118'b0, 2'b00, instruction, 4'b0000}, 10, data_out);
    captured = data_out[7:4];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] select;
    logic [127:0] shifted;
    if (state != RUN_TEST_IDLE)
      fail($sformatf("shift_dr from %s", state.name()));
    select = 128'b001;
    select[3 + length - 1] = 1'b1;
    select[3 + length] = 1'b1;
    run_bits(select, {61'b0, data_in, 3'b000}, length + 5, shifted);
    data_out = shifted[66:3];
    if (length < 64)
      data_out = data_out & ((64'd1 << length) - 64'd1);
  endtask

  // every state that the shift tasks do not visit, from Run-Test/Idle back to it: a pause and a one-bit
  // shift in each of the DR and IR columns
  task automatic walk_pause_states();
    logic [127:0] unused;
    run_bits(128'b0110_1001_0111_1010_0101, '0, 20, unused);
  endtask

  task automatic random_walk(input int cycles);
    logic [127:0] unused;
    run_bits({$urandom, $urandom, $urandom, $urandom}, '0, cycles, unused);
  endtask

endmodule
