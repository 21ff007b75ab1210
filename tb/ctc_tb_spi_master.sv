// SPI master, mode 0

module ctc_tb_spi_master (
  input  logic        clk_bunch,
  input  logic [63:0] bunch_count,
  input  logic        miso,
  output logic        sck,
  output logic        cs_n,
  output logic        mosi
);

  import ctc_tb_pkg::*;

  // delay of every SCK, CS_N and MOSI change after a rising clk_bunch edge; a negative value moves
  // them to the falling edge, which adds no time steps to the simulation
  real phase_ns = -1.0;
  int half_cycles = 2;
  int setup_cycles = 2;
  int gap_cycles = 3;
  int errors = 0;
  int frames = 0;
  int rising_edges = 0;
  longint edge16_count = 0;
  longint edge32_count = 0;
  longint predicted_edge32 = 0;
  int idle_high = 0;
  bit idle_check = 0;
  logic [1:0] frame_op = OP_IGNORED;

  // frames wait here and are sent one at a time
  logic [31:0] request_frame[$];
  int request_edges[$];
  int issued = 0;
  int completed = 0;
  logic [15:0] reply[64];

  // events rather than wait statements, which the simulator would test at every step
  event frame_requested;
  event frame_done;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%9.3f us ERROR spi master: %s", $realtime / 1000.0, message);
  endfunction

  // one frame; stop_after < 32 raises CS_N early, extra_edges adds SCK pulses
  task automatic transfer(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] read_data, input int stop_after = 32, input int extra_edges = 0);
    int ticket;
    ticket = issued;
    issued = issued + 1;
    request_frame.push_back({op, 6'b000000, address, data});
    request_edges.push_back((stop_after < 32) ? stop_after : 32 + extra_edges);
    -> frame_requested;
    while (completed <= ticket)
      @(frame_done);
    read_data = reply[ticket % 64];
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    transfer(OP_READ, address, 16'h0000, value);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    transfer(OP_WRITE, address, value, unused);
  endtask

  task automatic command(input logic [7:0] code);
    logic [15:0] unused;
    transfer(OP_COMMAND, code, 16'h0000, unused);
  endtask

  task automatic next_edge();
    if (phase_ns < 0.0) begin
      @(negedge clk_bunch);
    end else begin
      @(posedge clk_bunch);
      #(phase_ns);
    end
  endtask

  // send the queued frames
  initial begin
    logic [31:0] frame;
    logic [15:0] read_data;
    int edges;
    forever begin
      while (request_frame.size() == 0)
        @(frame_requested);
      frame = request_frame.pop_front();
      edges = request_edges.pop_front();
      read_data = '0;
      next_edge();
      predicted_edge32 = longint'(bunch_count) + setup_cycles + 62 * half_cycles;
      rising_edges = 0;
      frame_op = frame[31:30];
      cs_n = 1'b0;
      mosi = frame[31];
      repeat (setup_cycles) begin
        next_edge();
      end
      for (int index = 0; index < edges; index++) begin
        if ($isunknown(miso))
          fail($sformatf("MISO unknown at rising edge %0d of frame %h", index + 1, frame));
        else if (index >= 16 && index < 32 && frame[31:30] == OP_READ)
          read_data[31 - index] = miso;
        else if (index < 32 && miso !== 1'b0)
          fail($sformatf("MISO is 1 at rising edge %0d of frame %h", index + 1, frame));
        rising_edges = index + 1;
        if (index == 15)
          edge16_count = longint'(bunch_count);
        if (index == 31)
          edge32_count = longint'(bunch_count);
        sck = 1'b1;
        repeat (half_cycles) begin
          next_edge();
        end
        sck = 1'b0;
        mosi = (index < 31) ? frame[30 - index] : 1'b0;
        repeat (half_cycles) begin
          next_edge();
        end
      end
      cs_n = 1'b1;
      mosi = 1'b0;
      frames = frames + 1;
      repeat (gap_cycles) begin
        next_edge();
      end
      reply[completed % 64] = read_data;
      completed = completed + 1;
      -> frame_done;
    end
  end

  // check MISO in every bunch cycle: it is 0 outside the data of a read, and returns to 0 within
  // three cycles of CS_N rising
  always @(negedge clk_bunch) begin
    if (cs_n === 1'b1)
      idle_high = idle_high + 1;
    else
      idle_high = 0;
    if (idle_check && miso !== 1'b0) begin
      if (cs_n === 1'b1 && idle_high >= 5)
        fail($sformatf("MISO is %b while CS_N is high", miso));
      else if (cs_n === 1'b0 && (frame_op != OP_READ || rising_edges < 16))
        fail($sformatf("MISO is %b after rising edge %0d of a frame with operation %b", miso, rising_edges,
                       frame_op));
    end
  end

endmodule
