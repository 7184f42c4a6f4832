// =============================================================================
// idle_window.sv: bench window between opening and first request
// =============================================================================

module idle_window;

  realtime open_ns  = -1.0;
  realtime first_ns = -1.0;

  // ports open once the bench has seen a reset end and the ready outputs rise
  always @(posedge rcfl_tb.clk) begin
    if (open_ns < 0 && rcfl_tb.reset_seen && !rcfl_tb.waiting_open && !rcfl_tb.in_core_reset)
      open_ns = $realtime;
    if (first_ns < 0 && open_ns >= 0 &&
        (|rcfl_tb.deq_valid || |rcfl_tb.cmp_valid || |rcfl_tb.set_valid || |rcfl_tb.alloc_valid)) begin
      first_ns = $realtime;
      $display("IDLE_WINDOW open_ns %0.3f first_request_ns %0.3f", open_ns, first_ns);
    end
  end

endmodule

bind rcfl_tb idle_window u_idle_window ();
