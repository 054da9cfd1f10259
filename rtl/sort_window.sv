// Sort window of one head. The window is a shift register of DEPTH points in
// ascending X: each incoming point is compared against every entry in the same
// cycle and inserted after every entry whose X is not greater. Once the window
// is full, the smaller of entry 0 and the new point goes to the sort buffer.
// The closing beat starts a flush that writes the entries out in order, one a
// cycle, and then closes the write half.
module sort_window #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [44:0] in_beat,
  input  logic        in_last,
  output logic        in_ready,
  output logic        wr_valid,
  output logic [43:0] wr_point,
  input  logic        wr_ready,
  output logic        close_valid,
  input  logic        close_ready,
  output logic        drop_displaced,
  output logic        drop_overflow,
  output logic        busy
);

  logic [43:0]      entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [8:0]       kept;
  logic             written;
  logic [19:0]      last_x;
  logic             closing;
  logic             drop_displaced_pulse;
  logic             drop_overflow_pulse;

  // incoming point
  logic [43:0] point;
  logic [19:0] point_x;
  logic        has_point;

  assign point = in_beat[43:0];
  assign point_x = in_beat[19:0];
  assign has_point = in_valid && !in_beat[44];

  // one compare per entry, a thermometer because the entries are sorted
  logic [DEPTH-1:0] not_above;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign not_above[i] = occupied[i] && (entry[i][19:0] <= point_x);
  end

  // rule select
  logic full;
  logic overflow;
  logic displaced;
  logic keep_point;
  logic write_needed;
  logic mode_insert;
  logic mode_evict;

  assign full = occupied[DEPTH-1];
  assign overflow = kept[8];
  assign displaced = written && (point_x < last_x);
  assign keep_point = has_point && !overflow && !displaced;
  assign write_needed = keep_point && full;
  assign mode_insert = !closing && keep_point && !full;
  assign mode_evict = !closing && write_needed && not_above[0];

  // handshakes
  logic take;
  logic write_done;
  logic close_done;

  assign in_ready = !closing && (!write_needed || wr_ready);
  assign take = in_valid && in_ready;

  assign wr_valid = closing ? occupied[0] : write_needed;
  assign wr_point = (closing || not_above[0]) ? entry[0] : point;
  assign write_done = wr_valid && wr_ready;

  assign close_valid = closing && !occupied[0];
  assign close_done = close_valid && close_ready;

  // entry moves
  logic             step_evict;
  logic             step_flush;
  logic [DEPTH-1:0] lower_not_above;
  logic [DEPTH-1:0] upper_not_above;
  logic [DEPTH-1:0] lower_occupied;
  logic [DEPTH-1:0] upper_occupied;

  assign step_evict = mode_evict && wr_ready;
  assign step_flush = closing && occupied[0] && wr_ready;

  assign lower_not_above = {not_above[DEPTH-2:0], 1'b1};
  assign upper_not_above = {1'b0, not_above[DEPTH-1:1]};
  assign lower_occupied = {occupied[DEPTH-2:0], 1'b1};
  assign upper_occupied = {1'b0, occupied[DEPTH-1:1]};

  // We gate the entries one by one, so an entry that keeps its point needs no
  // hold input on its mux. Insert moves the entries above the new point up,
  // evict moves the ones below it down, and flush moves every entry down.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        load;
    logic        pick_point;
    logic        pick_lower;
    logic [43:0] neighbour;
    logic [43:0] next_point;
    logic [43:0] stored;
    logic        entry_clock;

    assign load = (mode_insert && !not_above[i] && lower_occupied[i])
                || (step_evict && not_above[i])
                || (step_flush && upper_occupied[i]);
    assign pick_point = mode_insert ? lower_not_above[i] : (mode_evict && !upper_not_above[i]);
    assign pick_lower = mode_insert && !lower_not_above[i];

    if (i == 0) begin : g_bottom
      assign neighbour = entry[1];
    end else if (i == DEPTH - 1) begin : g_top
      assign neighbour = entry[i-1];
    end else begin : g_middle
      assign neighbour = pick_lower ? entry[i-1] : entry[i+1];
    end

    assign next_point = pick_point ? point : neighbour;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= next_point;
    end

    assign entry[i] = stored;
  end

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (!enable) begin
      occupied <= '0;
    end else if (mode_insert) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (step_flush) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  // per-profile state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
      written <= 1'b0;
      closing <= 1'b0;
    end else if (!enable || close_done) begin
      kept <= '0;
      written <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (take && keep_point) begin
        kept <= kept + 9'd1;
      end
      if (write_done) begin
        written <= 1'b1;
      end
      if (take && in_last) begin
        closing <= 1'b1;
      end
    end
  end

  // last written X
  logic last_clock;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_done),
    .test_enable (scan_en),
    .gclk        (last_clock)
  );

  always_ff @(posedge last_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_x <= '0;
    end else begin
      last_x <= wr_point[19:0];
    end
  end

  // drop events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_displaced_pulse <= 1'b0;
      drop_overflow_pulse <= 1'b0;
    end else begin
      drop_displaced_pulse <= enable && !closing && has_point && !overflow && displaced;
      drop_overflow_pulse <= enable && !closing && has_point && overflow;
    end
  end

  assign drop_displaced = drop_displaced_pulse;
  assign drop_overflow = drop_overflow_pulse;
  assign busy = (|occupied) || closing;

endmodule
