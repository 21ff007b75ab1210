// Record checker

module ctc_tb_checker (
  input  logic        clk_bunch,
  input  logic        record_valid,
  input  logic [31:0] record,
  input  logic [11:0] record_crossing
);

  // what a received record is held to
  typedef enum int {EXACT, SUBSEQUENCE, NONE_ALLOWED, IGNORE} mode_t;

  mode_t mode = IGNORE;
  logic [31:0] expected[$];
  int position = 0;
  int received = 0;
  int errors = 0;
  logic [31:0] history[$];

  // Arrival bound at the pads, in crossings after crossing + LATENCY: the core sees n one crossing
  // late, the readout waits up to a frame, the first record reaches the derandomizer within ten core
  // cycles (four crossings), its write pointer crosses into clk_bunch and the record is read and
  // registered within five more, and the bench knows n within three. A record that waited for the
  // one ahead of it, which takes two crossings on the pads, may start up to three after that one.
  bit bound_check = 0;
  int latency = 100;
  int bound_slack = 14;
  int bound_early = 3;
  int excess_min = 1 << 30;
  int excess_max = -(1 << 30);
  logic [11:0] previous_start = '0;
  bit have_previous = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%9.3f us ERROR checker: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void start(input mode_t new_mode);
    expected.delete();
    position = 0;
    received = 0;
    mode = new_mode;
    history.delete();
    have_previous = 0;
    excess_min = 1 << 30;
    excess_max = -(1 << 30);
  endfunction

  // keep the expected records in leaving order: by crossing, then by first strip
  function automatic void expect_record(input logic [31:0] value);
    int index;
    logic [11:0] difference;
    index = expected.size();
    while (index > position) begin
      difference = value[31:20] - expected[index - 1][31:20];
      if (difference < 12'd2048 && (difference != 12'd0 || value[19:14] >= expected[index - 1][19:14]))
        break;
      index = index - 1;
    end
    expected.insert(index, value);
  endfunction

  function automatic int outstanding();
    return expected.size() - position;
  endfunction

  // signed distance of two crossing numbers
  function automatic int crossing_distance(input logic [11:0] later, input logic [11:0] earlier);
    logic [11:0] difference;
    difference = later - earlier;
    return difference >= 12'd2048 ? int'(difference) - 4096 : int'(difference);
  endfunction

  function automatic void check_bound(input logic [31:0] value, input logic [11:0] start_crossing);
    int excess;
    int allowed;
    excess = crossing_distance(start_crossing, value[31:20]) - latency;
    allowed = bound_slack;
    if (have_previous)
      allowed = (crossing_distance(previous_start, value[31:20]) - latency + 3 > allowed) ?
                crossing_distance(previous_start, value[31:20]) - latency + 3 : allowed;
    if (excess < excess_min)
      excess_min = excess;
    if (excess > excess_max)
      excess_max = excess;
    if (excess < -bound_early)
      fail($sformatf("record %h left at crossing %0d, %0d crossings before its readout time",
                     value, start_crossing, -excess));
    if (excess > allowed)
      fail($sformatf("record %h left at crossing %0d, %0d crossings after its readout time (bound %0d)",
                     value, start_crossing, excess, allowed));
    previous_start = start_crossing;
    have_previous = 1;
  endfunction

  // compare each record as it arrives
  always @(posedge clk_bunch) begin
    if (record_valid) begin
      received = received + 1;
      history.push_back(record);
      case (mode)
        EXACT: begin
          if (position >= expected.size())
            fail($sformatf("record %h (crossing %0d, strip %0d) not expected, %0d received",
                           record, record[31:20], record[19:14], received));
          else if (record !== expected[position])
            fail($sformatf("record %0d is %h, expected %h", position, record, expected[position]));
          position = position + 1;
          if (bound_check)
            check_bound(record, record_crossing);
        end
        SUBSEQUENCE: begin
          int found;
          found = -1;
          for (int index = position; index < expected.size(); index++)
            if (expected[index] === record) begin
              found = index;
              break;
            end
          if (found < 0) begin
            fail($sformatf("record %h (crossing %0d, strip %0d) is not among the %0d remaining expected",
                           record, record[31:20], record[19:14], expected.size() - position));
          end else begin
            position = found + 1;
          end
        end
        NONE_ALLOWED:
          fail($sformatf("record %h (crossing %0d) where none may appear", record, record[31:20]));
        default:
          ;
      endcase
    end
  end

endmodule
