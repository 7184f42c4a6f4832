// =============================================================================
// rcfl_middle.sv: middle-channel registers between north and south
// =============================================================================

module rcfl_middle
  import rcfl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Sets northwards
  input  logic [SET_PORTS-1:0]              set_valid_in,
  input  logic [SET_PORTS-1:0][ID_W-1:0]    set_id_in,
  input  logic [SET_PORTS-1:0][COUNT_W-1:0] set_count_in,
  output logic [SET_PORTS-1:0]              set_valid_out,
  output logic [SET_PORTS-1:0][ID_W-1:0]    set_id_out,
  output logic [SET_PORTS-1:0][COUNT_W-1:0] set_count_out,

  // Set FIFO credits southwards
  input  logic [SET_PORTS-1:0]              set_credit_in,
  output logic [SET_PORTS-1:0]              set_credit_out,

  // Issue and completion pulses to the fence
  input  logic [DEQ_PORTS-1:0]              issue_in,
  input  logic [DEQ_PORTS-1:0]              cmp_in,
  output logic [DEQ_PORTS-1:0]              issue_out,
  output logic [DEQ_PORTS-1:0]              cmp_out
);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid_out  <= '0;
      set_credit_out <= '0;
      issue_out      <= '0;
      cmp_out        <= '0;
    end else begin
      set_valid_out  <= set_valid_in;
      set_credit_out <= set_credit_in;
      issue_out      <= issue_in;
      cmp_out        <= cmp_in;
    end
  end

  always_ff @(posedge clk) begin
    set_id_out    <= set_id_in;
    set_count_out <= set_count_in;
  end

endmodule
