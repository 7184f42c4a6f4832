// =============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v: behavioural model of the set-clear flop
// =============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output reg  QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
