// =============================================================================
// rcfl_deq_port.sv: dequeue port with skid buffer and read count
// =============================================================================

module rcfl_deq_port
  import rcfl_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic            open,

  // Pins
  input  logic            deq_valid,
  output logic            deq_ready,
  input  logic [ID_W-1:0] deq_id,
  input  logic            cmp_valid,

  // Skid head towards the merge
  input  logic            pop,
  output logic            head_valid,
  output logic [ID_W-1:0] head_id,

  // Fence pulses and events
  output logic            issue,
  output logic            cmp_taken,
  output logic            cmp_dropped
);

  localparam int OUT_W = $clog2(OUTSTANDING_MAX + 1);

  logic             transfer;
  logic             take;
  logic [1:0]       level;
  logic             full_next;
  logic [OUT_W-1:0] outstanding;
  logic [OUT_W-1:0] outstanding_up;
  logic [OUT_W-1:0] outstanding_down;
  logic             outstanding_nonzero;
  logic             at_limit;
  logic             below_limit;
  logic             limit_next;

  assign transfer = deq_valid & deq_ready;

  // Skid buffer, on the ungated clock as it holds the port registers
  rcfl_fifo #(
    .WIDTH (ID_W),
    .DEPTH (2),
    .GATED (1'b0)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .push      (transfer),
    .push_data (deq_id),
    .pop       (pop),
    .level     (level),
    .head      (head_id)
  );

  assign head_valid = level[0];
  assign full_next  = ~pop & (level[1] | (level[0] & transfer));

  // Reads outstanding, counted after the edge of the transfer or completion
  assign outstanding_nonzero = outstanding != '0;
  assign at_limit            = outstanding == OUT_W'(OUTSTANDING_MAX);
  assign below_limit         = outstanding == OUT_W'(OUTSTANDING_MAX - 1);
  assign take                = cmp_valid & outstanding_nonzero & open;
  assign limit_next          = ~take & (at_limit | (below_limit & transfer));

  // The count plus and minus one come from the register, so the pins only select
  assign outstanding_up   = outstanding + 1'b1;
  assign outstanding_down = outstanding - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (transfer && !take) begin
      outstanding <= outstanding_up;
    end else if (take && !transfer) begin
      outstanding <= outstanding_down;
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_ready <= 1'b0;
    end else begin
      deq_ready <= enable & ~full_next & ~limit_next;
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      issue       <= 1'b0;
      cmp_taken   <= 1'b0;
      cmp_dropped <= 1'b0;
    end else begin
      issue       <= transfer;
      cmp_taken   <= take;
      cmp_dropped <= cmp_valid & ~take;
    end
  end

endmodule
