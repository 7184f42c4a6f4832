// =============================================================================
// rcfl_reg_frontend.sv: register port front end on reg_clk
// =============================================================================

module rcfl_reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,

  // Pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Towards the core
  output logic        request,
  output logic        write,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] read_data
);

  logic rst;
  logic req_q;
  logic capture;
  logic done_sync;
  logic finish;

  rcfl_reset_sync u_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // Pin registers
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The fields are taken on the edge whose reg_req sample starts the access,
  // and held while the request is high and through a reset of this domain.
  // A reset drops the request with no done, and the core may still be taking
  // it: the reset lasts at least five reg_clk cycles from then, far longer
  // than the core's synchronizer takes to see the request fall.
  assign capture = ~rst & ~req_q & ~request;

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      write      <= reg_wr;
      address    <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Done from the core
  rcfl_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // Four-phase handshake with the core, then with the requester
  assign finish = request & done_sync;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= request ? ~done_sync : req_q & ~reg_ack & ~done_sync;
      reg_ack <= reg_ack ? req_q : finish;
    end
  end

  // Read data is stable in the core while done is high
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

endmodule
