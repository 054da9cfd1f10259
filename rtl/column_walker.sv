// Column walker: steps one line of 2,048 columns through the merged X order of the enabled heads.
// In a cycle where every enabled front is known it either consumes the smallest front at or below
// 256 g, which becomes that head's left point, or emits column g to the pipeline. After column 2,047
// it stops the reads, waits until none is in flight, then flushes the FIFOs and releases each enabled
// head's read half. A line starts only when every enabled head has a closed half, its line SRAM is
// free and a configuration is loaded with no copy pending.
module column_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  cfg_head_enable,
  input  logic [19:0] cfg_gap_limit,
  input  logic        cfg_loaded,
  input  logic        copy_pending,

  input  logic [3:0]  half_ready,
  output logic [3:0]  release_half,

  output logic        reading,
  output logic        flush,
  output logic [3:0]  pop,
  input  logic [3:0]  front_known,
  input  logic [3:0]  front_present,
  input  logic [3:0]  front_quality_ok,
  input  logic [79:0] front_x,
  input  logic [63:0] front_z,
  input  logic        reads_idle,

  input  logic [1:0]  line_free,
  output logic        line_start,
  output logic        line_select,

  output logic        column_valid,
  output logic [10:0] column,
  output logic [3:0]  left_valid,
  output logic [3:0]  left_quality_ok,
  output logic [79:0] left_x,
  output logic [83:0] left_limit,
  output logic [63:0] left_z,
  input  logic        pipeline_busy,

  output logic        core_idle,
  output logic        ev_line_started
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } walker_state_t;

  walker_state_t state;
  logic [10:0]   column_index;
  logic          start;
  logic          all_known;
  logic [3:0]    eligible;
  logic [3:0]    winner;
  logic          emit;
  logic          line_end;

  // start rule
  assign start = state == IDLE && !flush && cfg_loaded && !copy_pending && (|cfg_head_enable)
              && ((half_ready & cfg_head_enable) == cfg_head_enable) && line_free[line_select];

  // consume or emit
  // Head h wins over a lower head only with a strictly smaller X, so equal fronts go to the lower head.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      eligible[h] = front_present[h] && front_x[20*h +: 20] <= {1'b0, column_index, 8'h00};
    end

    for (int h = 0; h < 4; h++) begin
      winner[h] = eligible[h];
      for (int j = 0; j < 4; j++) begin
        if (j < h) begin
          winner[h] = winner[h] && (!front_present[j] || front_x[20*h +: 20] < front_x[20*j +: 20]);
        end else if (j > h) begin
          winner[h] = winner[h] && (!front_present[j] || front_x[20*h +: 20] <= front_x[20*j +: 20]);
        end
      end
    end
  end

  assign all_known = &front_known;
  assign pop = (state == RUN && all_known) ? winner : 4'b0000;
  assign emit = state == RUN && all_known && !(|eligible);
  assign line_end = emit && &column_index;
  assign reading = state == RUN;

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      column_index <= '0;
      line_select <= 1'b0;
      line_start <= 1'b0;
      flush <= 1'b0;
      release_half <= '0;
    end else begin
      line_start <= start;
      flush <= 1'b0;
      release_half <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            column_index <= '0;
          end
        end
        RUN: begin
          if (emit) begin
            column_index <= column_index + 11'd1;
          end
          if (line_end) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (reads_idle) begin
            state <= IDLE;
            flush <= 1'b1;
            release_half <= cfg_head_enable;
            line_select <= !line_select;
          end
        end
      endcase
    end
  end

  assign ev_line_started = line_start;

  // emitted column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column <= '0;
    end else begin
      column_valid <= emit;
      column <= column_index;
    end
  end

  // left points, one gated bank per head
  for (genvar h = 0; h < 4; h++) begin : g_left
    logic left_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_valid[h] <= 1'b0;
      end else if (start) begin
        left_valid[h] <= 1'b0;
      end else if (pop[h]) begin
        left_valid[h] <= 1'b1;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pop[h]),
      .test_enable (scan_en),
      .gclk        (left_clock)
    );

    // the gap check needs only x1 <= x0 + GAP_LIMIT, so the sum is formed once per consumed point
    logic [19:0] point_x;
    logic [20:0] point_limit;
    logic [15:0] point_z;
    logic        point_quality_ok;

    always_ff @(posedge left_clock) begin
      point_x <= front_x[20*h +: 20];
      point_limit <= {1'b0, front_x[20*h +: 20]} + {1'b0, cfg_gap_limit};
      point_z <= front_z[16*h +: 16];
      point_quality_ok <= front_quality_ok[h];
    end

    assign left_x[20*h +: 20] = point_x;
    assign left_limit[21*h +: 21] = point_limit;
    assign left_z[16*h +: 16] = point_z;
    assign left_quality_ok[h] = point_quality_ok;
  end

  assign core_idle = state == IDLE && !flush && !column_valid && !pipeline_busy;

endmodule
