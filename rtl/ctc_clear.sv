// Datapath clear handshake

module ctc_clear (
  input  logic clk_bunch,
  input  logic rst_bunch_n,
  input  logic start,
  input  logic hold,
  output logic clear_bunch,
  input  logic clk_core,
  input  logic rst_core_n,
  output logic clear_core
);

  // see the core's acknowledge in the bunch domain
  logic request;
  logic acknowledge;

  ctc_sync u_acknowledge_sync (
    .clk   (clk_bunch),
    .rst_n (rst_bunch_n),
    .d     (clear_core),
    .q     (acknowledge)
  );

  // Idle (0, 0), request (1, 1) and release (1, 0) as {clear_bunch, request}.
  // A hold that arrives during the release asks again, so that the bunch side
  // stays cleared until the core has let go of its last clear.
  // With clk_core near three times clk_bunch, a started clear keeps clear_bunch
  // high for 6 to 8 bunch cycles and clear_core for 8 to 13 core cycles.
  // clear_core rises within about one bunch cycle of clear_bunch and falls at
  // least two bunch cycles before it, so the core side always starts and ends
  // inside the bunch side.
  always_ff @(posedge clk_bunch or negedge rst_bunch_n) begin
    if (!rst_bunch_n) begin
      clear_bunch <= 1'b0;
      request <= 1'b0;
    end else if (!clear_bunch) begin
      if (start || hold) begin
        clear_bunch <= 1'b1;
        request <= 1'b1;
      end
    end else if (request) begin
      if (acknowledge && !hold) begin
        request <= 1'b0;
      end
    end else if (hold) begin
      request <= 1'b1;
    end else if (!acknowledge) begin
      clear_bunch <= 1'b0;
    end
  end

  // acknowledge in the core by clearing
  logic request_core;

  ctc_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_core <= 1'b0;
    end else begin
      clear_core <= request_core;
    end
  end

endmodule
