// Sort window against its mutant: equal outputs and equal state in every cycle, and the original's
// occupancy and order invariants. Scan enable is held low, as in functional operation: with it high
// every entry gate opens and loads whatever its mux shows, and the order no longer holds.
module sort_window_miter (
  input logic        rst_n,
  input logic        enable,
  input logic        in_valid,
  input logic [44:0] in_beat,
  input logic        in_last,
  input logic        wr_ready,
  input logic        close_ready
);

  localparam int DEPTH = 8;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // copies
  logic        original_in_ready;
  logic        original_wr_valid;
  logic [43:0] original_wr_point;
  logic        original_close_valid;
  logic        original_drop_displaced;
  logic        original_drop_overflow;

  logic        mutant_in_ready;
  logic        mutant_wr_valid;
  logic [43:0] mutant_wr_point;
  logic        mutant_close_valid;
  logic        mutant_drop_displaced;
  logic        mutant_drop_overflow;

  sort_window #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_last        (in_last),
    .in_ready       (original_in_ready),
    .wr_valid       (original_wr_valid),
    .wr_point       (original_wr_point),
    .wr_ready       (wr_ready),
    .close_valid    (original_close_valid),
    .close_ready    (close_ready),
    .drop_displaced (original_drop_displaced),
    .drop_overflow  (original_drop_overflow)
  );

  sort_window_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_last        (in_last),
    .in_ready       (mutant_in_ready),
    .wr_valid       (mutant_wr_valid),
    .wr_point       (mutant_wr_point),
    .wr_ready       (wr_ready),
    .close_valid    (mutant_close_valid),
    .close_ready    (close_ready),
    .drop_displaced (mutant_drop_displaced),
    .drop_overflow  (mutant_drop_overflow)
  );

  // outputs
  always_comb begin
    assert (mutant_in_ready == original_in_ready);
    assert (mutant_wr_valid == original_wr_valid);
    assert (mutant_wr_point == original_wr_point);
    assert (mutant_close_valid == original_close_valid);
    assert (mutant_drop_displaced == original_drop_displaced);
    assert (mutant_drop_overflow == original_drop_overflow);
  end

  // state
  always_comb begin
    assert (u_mutant.occupied == u_original.occupied);
    assert (u_mutant.kept == u_original.kept);
    assert (u_mutant.written == u_original.written);
    assert (u_mutant.closing == u_original.closing);
    assert (u_mutant.last_x == u_original.last_x);
    assert (u_mutant.drop_displaced_pulse == u_original.drop_displaced_pulse);
    assert (u_mutant.drop_overflow_pulse == u_original.drop_overflow_pulse);
    assert (u_mutant.u_last_gate.enable_latched == u_original.u_last_gate.enable_latched);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_comb begin
      assert (u_mutant.g_entry[i].stored == u_original.g_entry[i].stored);
      assert (u_mutant.g_entry[i].u_gate.enable_latched == u_original.g_entry[i].u_gate.enable_latched);
    end
  end

  // invariants: occupied entries form a run from entry 0, in ascending X
  // The compare against entry 0 follows from the order, and the thermometer from both; stating them
  // spares the solver the chains of compares.
  for (genvar i = 1; i < DEPTH; i++) begin : g_order
    always_comb begin
      assert (!u_original.occupied[i] || u_original.occupied[i-1]);
      assert (!u_original.occupied[i] || u_original.entry[i-1][19:0] <= u_original.entry[i][19:0]);
      assert (!u_original.occupied[i] || u_original.entry[0][19:0] <= u_original.entry[i][19:0]);
      assert (!u_original.not_above[i] || u_original.not_above[i-1]);
    end
  end

endmodule
