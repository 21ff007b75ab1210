// Channel-mask patch on the release 1.1 netlist

// One TDC port: its mask, the lookup of the held hit's channel, the patched
// enables of the gates that the mask closes, and the port's read-back half
module ctc_mask_port (
  input  logic        free_clk_bunch,
  input  logic        rst_bunch_n,
  input  logic        scan_en,
  input  logic [1:0]  mask_write,
  input  logic [15:0] write_data,
  input  logic        read_half,
  input  logic [4:0]  channel,
  input  logic        clear_bunch,
  input  logic        count_reset_bunch,
  input  logic [7:0]  entry_enable,
  input  logic        write_ptr_enable,
  input  logic        overflow_enable,
  input  logic        skew_enable,
  output logic [7:0]  entry_gate,
  output logic        write_ptr_gate,
  output logic        overflow_gate,
  output logic        skew_gate,
  output logic [15:0] read_data
);

  // hold the mask, one gate per half
  logic [1:0]  mask_clk;
  logic [31:0] mask;

  sg13g2_slgcp_1 mask_gate_0 (
    .CLK  (free_clk_bunch),
    .GATE (mask_write[0]),
    .SCE  (scan_en),
    .GCLK (mask_clk[0])
  );

  sg13g2_slgcp_1 mask_gate_1 (
    .CLK  (free_clk_bunch),
    .GATE (mask_write[1]),
    .SCE  (scan_en),
    .GCLK (mask_clk[1])
  );

  always_ff @(posedge mask_clk[0] or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      mask[15:0] <= '0;
    end else begin
      mask[15:0] <= write_data;
    end
  end

  always_ff @(posedge mask_clk[1] or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      mask[31:16] <= '0;
    end else begin
      mask[31:16] <= write_data;
    end
  end

  // look up the held channel
  logic masked;

  assign masked = mask[channel];

  // Close each gate's present enable for a masked hit. A clear or a counter
  // reset still opens the write pointer and TDC_OVERFLOW gates.
  assign entry_gate = entry_enable & {8{~masked}};
  assign write_ptr_gate = write_ptr_enable & ~(masked & ~clear_bunch);
  assign overflow_gate = overflow_enable & ~(masked & ~count_reset_bunch);
  assign skew_gate = skew_enable & ~masked;

  // read back one half
  assign read_data = read_half ? mask[31:16] : mask[15:0];

endmodule

// Register file and SPI: the mask write decode, the refused flag's gate and
// the read-back onto the read-data flops
module ctc_mask_spi (
  input  logic        write_strobe,
  input  logic        run,
  input  logic [7:0]  address,
  input  logic [7:0]  read_address,
  input  logic        sck,
  input  logic        sck_last,
  input  logic        selected,
  input  logic [5:0]  edges,
  input  logic [1:0]  frame_type,
  input  logic [3:0][15:0] port_read_data,
  input  logic        ctrl_enable,
  input  logic [14:0] data_out_next,
  input  logic        miso_next,
  output logic [3:0][1:0] mask_write,
  output logic        ctrl_gate,
  output logic [14:0] data_out_d,
  output logic        miso_d
);

  // decode the mask writes, which are refused while running
  logic mask_address;

  assign mask_address = (address[7:3] == 5'b11001);

  for (genvar k = 0; k < 4; k++) begin : g_port
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign mask_write[k][h] = write_strobe && !run && mask_address && (address[2:0] == 3'(2 * k + h));
    end
  end

  assign ctrl_gate = ctrl_enable || (run && write_strobe && mask_address);

  // The release's read multiplexer gives 0 for 0xC8 to 0xCF, so the mask
  // read-back is ORed onto the read-data flops' present D inputs at the read edge.
  logic        read_edge;
  logic        mask_read;
  logic [15:0] mask_data;

  assign read_edge = sck && !sck_last && selected && (edges == 6'd15);
  assign mask_read = read_edge && (frame_type == 2'b00) && (read_address[7:3] == 5'b11001);
  assign mask_data = port_read_data[read_address[2:1]] & {16{mask_read}};
  assign data_out_d = data_out_next | mask_data[14:0];
  assign miso_d = miso_next | mask_data[15];

endmodule

// Whole patch
module ctc_mask_patch (
  input  logic [3:0]       free_clk_bunch,
  input  logic [3:0]       rst_bunch_n,
  input  logic             scan_en,
  input  logic [15:0]      write_data,
  input  logic [3:0][4:0]  channel,
  input  logic             clear_bunch,
  input  logic             count_reset_bunch,
  input  logic [3:0][7:0]  entry_enable,
  input  logic [3:0]       write_ptr_enable,
  input  logic [3:0]       overflow_enable,
  input  logic [3:0]       skew_enable,
  output logic [3:0][7:0]  entry_gate,
  output logic [3:0]       write_ptr_gate,
  output logic [3:0]       overflow_gate,
  output logic [3:0]       skew_gate,
  input  logic             write_strobe,
  input  logic             run,
  input  logic [7:0]       address,
  input  logic [7:0]       read_address,
  input  logic             sck,
  input  logic             sck_last,
  input  logic             selected,
  input  logic [5:0]       edges,
  input  logic [1:0]       frame_type,
  input  logic             ctrl_enable,
  input  logic [14:0]      data_out_next,
  input  logic             miso_next,
  output logic             ctrl_gate,
  output logic [14:0]      data_out_d,
  output logic             miso_d
);

  logic [3:0][1:0]  mask_write;
  logic [3:0][15:0] port_read_data;

  ctc_mask_spi spi (
    .write_strobe   (write_strobe),
    .run            (run),
    .address        (address),
    .read_address   (read_address),
    .sck            (sck),
    .sck_last       (sck_last),
    .selected       (selected),
    .edges          (edges),
    .frame_type     (frame_type),
    .port_read_data (port_read_data),
    .ctrl_enable    (ctrl_enable),
    .data_out_next  (data_out_next),
    .miso_next      (miso_next),
    .mask_write     (mask_write),
    .ctrl_gate      (ctrl_gate),
    .data_out_d     (data_out_d),
    .miso_d         (miso_d)
  );

  for (genvar k = 0; k < 4; k++) begin : g_port
    ctc_mask_port port (
      .free_clk_bunch    (free_clk_bunch[k]),
      .rst_bunch_n       (rst_bunch_n[k]),
      .scan_en           (scan_en),
      .mask_write        (mask_write[k]),
      .write_data        (write_data),
      .read_half         (read_address[0]),
      .channel           (channel[k]),
      .clear_bunch       (clear_bunch),
      .count_reset_bunch (count_reset_bunch),
      .entry_enable      (entry_enable[k]),
      .write_ptr_enable  (write_ptr_enable[k]),
      .overflow_enable   (overflow_enable[k]),
      .skew_enable       (skew_enable[k]),
      .entry_gate        (entry_gate[k]),
      .write_ptr_gate    (write_ptr_gate[k]),
      .overflow_gate     (overflow_gate[k]),
      .skew_gate         (skew_gate[k]),
      .read_data         (port_read_data[k])
    );
  end

endmodule
