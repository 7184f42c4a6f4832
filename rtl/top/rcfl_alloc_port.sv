// =============================================================================
// rcfl_alloc_port.sv: allocation port with credits to the free list
// =============================================================================

module rcfl_alloc_port
  import rcfl_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic            load_credits,

  // Pins
  input  logic            alloc_valid,
  output logic            alloc_ready,
  output logic            alloc_rsp_valid,
  output logic [ID_W-1:0] alloc_rsp_id,

  // Free-list partition
  output logic            request,
  input  logic            response_valid,
  input  logic [ID_W-1:0] response_id
);

  localparam int CREDIT_W = $clog2(ALLOC_CREDITS + 1);

  logic                transfer;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_held;
  logic [CREDIT_W-1:0] credit_spent;
  logic                spare_many;
  logic                spare_one;

  assign transfer = alloc_valid & alloc_ready;

  // Request pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= transfer;
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_rsp_valid <= 1'b0;
    end else begin
      alloc_rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      alloc_rsp_id <= response_id;
    end
  end

  // A credit comes back with the response as it enters the pin register
  assign credit_held  = credit + CREDIT_W'(response_valid);
  assign credit_spent = credit_held - 1'b1;
  assign spare_many   = credit_held > CREDIT_W'(1);
  assign spare_one    = credit_held == CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (rst || load_credits) begin
      credit <= CREDIT_W'(ALLOC_CREDITS);
    end else begin
      credit <= transfer ? credit_spent : credit_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= enable & (spare_many | (spare_one & ~transfer));
    end
  end

endmodule
