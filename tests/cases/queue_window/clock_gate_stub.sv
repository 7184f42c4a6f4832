// =============================================================================
// clock_gate_stub.sv: clock gate left open for the proof
// =============================================================================

// The entries' data play no part in the queue's assertions, so their clock
// gates are cut out.
(* blackbox *)
module rcfl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
endmodule
