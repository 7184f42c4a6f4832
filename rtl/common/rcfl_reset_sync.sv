// =============================================================================
// rcfl_reset_sync.sv: reset synchronizer with registered assertion
// =============================================================================

module rcfl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_n;
  logic released;
  logic release_hold;
  logic rst_q;
  logic scan_mode_n;
  logic pin_reset;

  // The kit's only flop with an asynchronous clear and set is instantiated
  // here, so that synthesis can keep it out of every other use. It has an
  // inverted output only, so the first stage clears and the second presets.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (released)
  );

  // Two plain flops, so that assertion also leaves on a clock edge
  always_ff @(posedge clk) begin
    release_hold <= released;
    rst_q        <= ~release_hold;
  end

  // Scan mode takes the reset from the pin. The selector is built from
  // cells, because a synthesized mux may carry a consensus term that joins
  // rst_n to the functional path while scan_mode is held low.
  INVx1_ASAP7_75t_R u_scan_mode_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_reset (
    .A (rst_n),
    .Y (pin_reset)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (scan_mode_n),
    .B2 (rst_q),
    .Y  (rst)
  );

endmodule
