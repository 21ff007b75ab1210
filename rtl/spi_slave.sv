// SPI slave

module spi_slave (
  input  logic        clk_bunch,
  input  logic        rst_bunch_n,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic        write_strobe,
  output logic        command_strobe,
  output logic [7:0]  address,
  output logic [15:0] write_data
);

  // always-open gate for the free-running registers on clk_bunch
  logic free_clk_bunch;

  ctc_clock_gate u_free_bunch_gate (
    .clk         (clk_bunch),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (free_clk_bunch)
  );

  // synchronize the pads
  logic [2:0] pads;
  logic       sck;
  logic       cs_n;
  logic       mosi;

  ctc_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_sync (
    .clk   (free_clk_bunch),
    .rst_n (rst_bunch_n),
    .d     ({spi_mosi, spi_cs_n, spi_sck}),
    .q     (pads)
  );

  assign sck = pads[0];
  assign cs_n = pads[1];
  assign mosi = pads[2];

  // find the rising edges of SCK
  logic sck_last;
  logic [5:0] edges;
  logic take;

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      sck_last <= 1'b0;
    end else begin
      sck_last <= sck;
    end
  end

  // Edges after the 32nd are ignored until CS_N rises.
  assign take = sck && !sck_last && !cs_n && (edges != 6'd32);

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      edges <= '0;
    end else if (cs_n) begin
      edges <= '0;
    end else if (take) begin
      edges <= edges + 6'd1;
    end
  end

  // shift the frame in
  logic [30:0] frame;
  logic        frame_clk;

  ctc_clock_gate u_frame_gate (
    .clk         (clk_bunch),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      frame <= '0;
    end else begin
      frame <= {frame[29:0], mosi};
    end
  end

  // Read at the 16th edge, while its bit is still on the synchronizer output.
  logic read_edge;
  logic read_frame;

  assign read_edge = take && (edges == 6'd15);
  assign read_frame = (frame[14:13] == 2'b00);
  assign read_address = {frame[6:0], mosi};

  // shift the read data out
  logic [14:0] data_out;
  logic        data_clk;
  logic        data_enable;

  assign data_enable = take && (edges >= 6'd15);

  ctc_clock_gate u_data_gate (
    .clk         (clk_bunch),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      data_out <= '0;
    end else if (read_edge) begin
      data_out <= read_frame ? read_data[14:0] : '0;
    end else begin
      data_out <= {data_out[13:0], 1'b0};
    end
  end

  // MISO drives the pad from its own flop and is 0 outside read data.
  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      spi_miso <= 1'b0;
    end else if (cs_n) begin
      spi_miso <= 1'b0;
    end else if (read_edge) begin
      spi_miso <= read_frame && read_data[15];
    end else if (data_enable) begin
      spi_miso <= data_out[14];
    end
  end

  // issue writes and commands after the 32nd edge
  logic last_edge;

  assign last_edge = take && (edges == 6'd31);

  always_ff @(posedge free_clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      write_strobe <= 1'b0;
      command_strobe <= 1'b0;
    end else begin
      write_strobe <= last_edge && (frame[30:29] == 2'b01);
      command_strobe <= last_edge && (frame[30:29] == 2'b10);
    end
  end

  assign address = frame[23:16];
  assign write_data = frame[15:0];

endmodule
