// TDC port driver

module ctc_tb_tdc_driver (
  input  logic        clk_bunch,
  input  logic [11:0] crossing,
  input  logic [63:0] core_count,
  output logic [5:0]  tdc_d,
  output logic        tdc_frame
);

  typedef struct {
    logic [11:0] n_send;
    logic [17:0] hit;
    int          beats;
  } entry_t;

  entry_t queue[$];
  int remaining = 0;
  logic [17:0] current = '0;
  bit stamp_pending = 0;
  bit idle_noise = 0;
  int sent = 0;
  longint first_core = 0;
  longint last_core = 0;

  initial begin
    tdc_d = '0;
    tdc_frame = 1'b0;
  end

  // queue a hit whose first beat is sampled at crossing n_send
  task automatic send(input logic [11:0] n_send, input logic [17:0] hit, input int beats = 3);
    entry_t entry;
    entry.n_send = n_send;
    entry.hit = hit;
    entry.beats = beats;
    queue.push_back(entry);
  endtask

  // drop queued hits; a hit already started still sends all its beats
  task automatic flush();
    queue.delete();
  endtask

  function automatic bit busy();
    return (queue.size() != 0) || (remaining != 0);
  endfunction

  function automatic void restart_count();
    sent = 0;
    first_core = 0;
    last_core = 0;
  endfunction

  // drive beats between rising edges
  always @(negedge clk_bunch) begin
    if (queue.size() != 0 && queue[0].n_send == 12'(crossing + 1)) begin
      current = queue[0].hit;
      remaining = queue[0].beats - 1;
      void'(queue.pop_front());
      tdc_frame = 1'b1;
      tdc_d = current[17:12];
      stamp_pending = 1;
    end else if (remaining == 2) begin
      tdc_frame = 1'b0;
      tdc_d = current[11:6];
      remaining = 1;
    end else if (remaining == 1) begin
      tdc_frame = 1'b0;
      tdc_d = current[5:0];
      remaining = 0;
    end else begin
      tdc_frame = 1'b0;
      tdc_d = idle_noise ? 6'($urandom) : 6'd0;
    end
  end

  // note the core cycle of each first beat
  always @(posedge clk_bunch) begin
    if (stamp_pending) begin
      stamp_pending = 0;
      if (sent == 0)
        first_core = longint'(core_count);
      last_core = longint'(core_count);
      sent = sent + 1;
    end
  end

endmodule
