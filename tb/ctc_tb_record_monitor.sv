// Record output monitor

module ctc_tb_record_monitor (
  input  logic        clk_bunch,
  input  logic        rst_n,
  input  logic [15:0] rec_d,
  input  logic        rec_frame,
  input  logic [11:0] crossing,
  output logic        record_valid,
  output logic [31:0] record,
  output logic [11:0] record_crossing
);

  bit enabled = 0;
  bit cut_allowed = 0;
  int errors = 0;
  int cut_records = 0;
  int frames_seen = 0;
  bit second_beat = 0;
  logic [15:0] high_half = '0;
  logic [11:0] start_crossing = '0;

  initial begin
    record_valid = 1'b0;
    record = '0;
    record_crossing = '0;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%9.3f us ERROR record monitor: %s", $realtime / 1000.0, message);
  endtask

  // sample the pads in the middle of each bunch cycle
  always @(negedge clk_bunch) begin
    record_valid = 1'b0;
    if (!enabled || !rst_n) begin
      second_beat = 0;
    end else if ($isunknown({rec_d, rec_frame})) begin
      fail($sformatf("rec_d/rec_frame unknown: %b %h", rec_frame, rec_d));
      second_beat = 0;
    end else if (second_beat) begin
      second_beat = 0;
      // A reset that cuts a record drops rec_frame with rec_d, so the frame bit is never high twice in a row.
      if (rec_frame)
        fail($sformatf("rec_frame high on the second beat after %h", high_half));
      if (rec_d == 16'h0000 && !rec_frame && cut_allowed) begin
        cut_records = cut_records + 1;
        $display("%9.3f us record monitor: record %h.... cut by a reset", $realtime / 1000.0, high_half);
      end else if (!rec_frame) begin
        record = {high_half, rec_d};
        record_crossing = start_crossing;
        record_valid = 1'b1;
      end
      if (rec_frame) begin
        high_half = rec_d;
        start_crossing = crossing;
        second_beat = 1;
        frames_seen = frames_seen + 1;
      end
    end else if (rec_frame) begin
      high_half = rec_d;
      start_crossing = crossing;
      second_beat = 1;
      frames_seen = frames_seen + 1;
    end else if (rec_d != 16'h0000 && !cut_allowed) begin
      fail($sformatf("rec_d is %h while no record is sent", rec_d));
    end
  end

endmodule
