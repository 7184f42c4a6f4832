// =============================================================================
// rcfl_counter.sv: 32-bit event counter cleared by a write
// =============================================================================

module rcfl_counter #(
  parameter int INC_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic [INC_W-1:0] increment,
  output logic [31:0]      value
);

  // An event in the cycle of the clearing write is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else if (clear) begin
      value <= 32'(increment);
    end else begin
      value <= value + 32'(increment);
    end
  end

endmodule
