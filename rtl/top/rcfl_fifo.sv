// =============================================================================
// rcfl_fifo.sv: small register FIFO with a thermometer level
// =============================================================================

module rcfl_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 2,
  parameter int EARLY_W = 0,
  parameter bit GATED   = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] level,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [DEPTH-1:0]            kept;

  // Pop only moves a pointer, so a late pop decision has a small load
  assign kept = pop ? (level >> 1) : level;

  always_ff @(posedge clk) begin
    if (rst) begin
      level     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      level <= push ? ((kept << 1) | DEPTH'(1)) : kept;
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  // Entries
  if (!GATED) begin : g_ungated
    logic scan_en_unused;

    assign scan_en_unused = scan_en;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             load;
    logic [WIDTH-1:0] entry;

    assign load    = push && write_ptr == PTR_W'(i);
    assign slot[i] = entry;

    if (GATED) begin : g_gated
      logic slot_clk;

      rcfl_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          entry <= push_data;
        end
      end
    end
  end

  // The low bits of the head can be held in a register of their own, so
  // that logic reading them starts from a flop instead of the read mux.
  if (EARLY_W > 0) begin : g_early
    logic [EARLY_W-1:0] early;
    logic [EARLY_W-1:0] following;
    logic [EARLY_W-1:0] early_kept;
    logic [EARLY_W-1:0] early_popped;

    always_comb begin
      following = slot[0][EARLY_W-1:0];
      for (int i = 1; i < DEPTH; i++) begin
        if (next_ptr(read_ptr) == PTR_W'(i)) begin
          following = slot[i][EARLY_W-1:0];
        end
      end
    end

    // Both outcomes are ready before the pop, which picks one last
    assign early_kept   = level[0] ? early : push_data[EARLY_W-1:0];
    assign early_popped = level[1] ? following : push_data[EARLY_W-1:0];

    always_ff @(posedge clk) begin
      early <= pop ? early_popped : early_kept;
    end

    if (EARLY_W < WIDTH) begin : g_late
      logic [WIDTH-1:EARLY_W] current;

      always_comb begin
        current = slot[0][WIDTH-1:EARLY_W];
        for (int i = 1; i < DEPTH; i++) begin
          if (read_ptr == PTR_W'(i)) begin
            current = slot[i][WIDTH-1:EARLY_W];
          end
        end
      end

      assign head = {current, early};
    end else begin : g_all
      assign head = early;
    end
  end else begin : g_none
    logic [WIDTH-1:0] current;

    always_comb begin
      current = slot[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (read_ptr == PTR_W'(i)) begin
          current = slot[i];
        end
      end
    end

    assign head = current;
  end

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

endmodule
