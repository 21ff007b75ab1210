// Memory BIST collar for one macro port

module mbist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic [DATA_BITS-1:0] bist_bm,
  input  logic [DATA_BITS-1:0] dout
);

  localparam int GROUPS = DATA_BITS / 4;

  // Column pattern of the background: odd bits hold the inverse of even bits.
  localparam logic [DATA_BITS-1:0] COLUMNS = {(DATA_BITS / 2){2'b10}};

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t               state;
  logic [2:0]           element;
  logic                 write_phase;
  logic [ADDR_BITS-1:0] addr;
  logic                 check_valid;
  logic                 check_value;
  logic                 group_valid;
  logic [GROUPS-1:0]    group_mismatch;

  // decode the March C- element
  logic down;
  logic two_ops;
  logic element_end;
  logic last_element;
  logic addr_hold;
  logic data_value;
  logic cell_value;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign element_end = down ? (addr == '0) : (addr == LAST_ADDR);
  assign last_element = (element == 3'd5);

  // Elements 3 and 5 start at the address where elements 2 and 4 end.
  assign addr_hold = (element == 3'd2) || (element == 3'd4);

  // Elements write their own index parity and read the inverse: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0.
  assign data_value = write_phase ? element[0] : ~element[0];
  assign cell_value = data_value ^ addr[0];

  // drive the macro BIST pins
  assign bist_men = (state == RUN);
  assign bist_wen = (state == RUN) && write_phase;
  assign bist_ren = (state == RUN) && !write_phase;
  assign bist_addr = addr;
  assign bist_din = COLUMNS ^ {DATA_BITS{cell_value}};
  assign bist_bm = '1;

  assign done = (state == DONE);

  // step through the elements
  logic addr_last_op;

  assign addr_last_op = !two_ops || write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      write_phase <= 1'b1;
      addr <= '0;
    end else if (!start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state <= RUN;
          element <= 3'd0;
          write_phase <= 1'b1;
          addr <= '0;
        end
        RUN: begin
          if (!addr_last_op) begin
            write_phase <= 1'b1;
          end else if (element_end && last_element) begin
            state <= DRAIN;
          end else begin
            if (element_end) begin
              element <= element + 3'd1;
              write_phase <= 1'b0;
            end else begin
              write_phase <= (element == 3'd0);
            end
            if (!(element_end && addr_hold)) begin
              addr <= down ? addr - 1'b1 : addr + 1'b1;
            end
          end
        end
        DRAIN: begin
          if (!check_valid && !group_valid) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // note each read and the value it must return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= start && (state == RUN) && !write_phase;
      if (state == RUN) begin
        check_value <= cell_value;
      end
    end
  end

  // The read data are compared in groups of four bits at the edge after the read,
  // so only an XOR and a 4-input OR follow the macro's clock-to-output, which
  // leaves about 1.1 ns of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_mismatch <= '0;
    end else begin
      group_valid <= start && check_valid;
      if (check_valid) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_mismatch[g] <= |(dout[4*g +: 4] ^ COLUMNS[4*g +: 4] ^ {4{check_value}});
        end
      end
    end
  end

  // keep a sticky fail flag for the whole test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start && (state == IDLE)) begin
      fail <= 1'b0;
    end else if (group_valid && (|group_mismatch)) begin
      fail <= 1'b1;
    end
  end

endmodule
