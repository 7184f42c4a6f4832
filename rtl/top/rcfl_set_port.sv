// =============================================================================
// rcfl_set_port.sv: set port with credits for its set FIFO
// =============================================================================

module rcfl_set_port
  import rcfl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,
  input  logic               load_credits,

  // Pins
  input  logic               set_valid,
  output logic               set_ready,
  input  logic [ID_W-1:0]    set_id,
  input  logic [COUNT_W-1:0] set_count,

  // Towards the middle channel
  output logic               fwd_valid,
  output logic [ID_W-1:0]    fwd_id,
  output logic [COUNT_W-1:0] fwd_count,
  input  logic               credit_return,

  // Events
  output logic               good_set,
  output logic               bad_set
);

  localparam int CREDIT_W = $clog2(SET_FIFO_DEPTH + 1);

  logic                transfer;
  logic                taken;
  logic                count_ok;
  logic                bad_return;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_held;
  logic [CREDIT_W-1:0] credit_spent;
  logic                spare_many;
  logic                spare_one;

  assign transfer = set_valid & set_ready;

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    fwd_id    <= set_id;
    fwd_count <= set_count;
  end

  // A count outside 2 to 127 is dropped here and its credit comes back at once
  assign count_ok   = fwd_count[COUNT_W-1:1] != '0;
  assign fwd_valid  = taken & count_ok;
  assign bad_return = taken & ~count_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      good_set <= 1'b0;
      bad_set  <= 1'b0;
    end else begin
      good_set <= fwd_valid;
      bad_set  <= bad_return;
    end
  end

  // Credits for the set FIFO, counting every set in flight towards it
  assign credit_held  = credit + CREDIT_W'(credit_return) + CREDIT_W'(bad_return);
  assign credit_spent = credit_held - 1'b1;
  assign spare_many   = credit_held > CREDIT_W'(1);
  assign spare_one    = credit_held == CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (rst || load_credits) begin
      credit <= CREDIT_W'(SET_FIFO_DEPTH);
    end else begin
      credit <= transfer ? credit_spent : credit_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= enable & (spare_many | (spare_one & ~transfer));
    end
  end

endmodule
