// Column walker against its mutant: equal outputs and equal state in every cycle, and the original's
// column index held at zero outside a line. Scan enable is held low, as in functional operation.
module column_walker_miter (
  input logic        rst_n,
  input logic [3:0]  cfg_head_enable,
  input logic [19:0] cfg_gap_limit,
  input logic        cfg_loaded,
  input logic        copy_pending,
  input logic [3:0]  half_ready,
  input logic [3:0]  front_known,
  input logic [3:0]  front_present,
  input logic [3:0]  front_quality_ok,
  input logic [79:0] front_x,
  input logic [63:0] front_z,
  input logic        reads_idle,
  input logic [1:0]  line_free,
  input logic        pipeline_busy
);

  localparam logic [1:0] RUN = 2'd1;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // copies
  logic [3:0]  original_release_half;
  logic        original_reading;
  logic        original_flush;
  logic [3:0]  original_pop;
  logic        original_line_start;
  logic        original_line_select;
  logic        original_column_valid;
  logic [10:0] original_column;
  logic [3:0]  original_left_valid;
  logic [3:0]  original_left_quality_ok;
  logic [79:0] original_left_x;
  logic [83:0] original_left_limit;
  logic [63:0] original_left_z;
  logic        original_core_idle;
  logic        original_ev_line_started;

  logic [3:0]  mutant_release_half;
  logic        mutant_reading;
  logic        mutant_flush;
  logic [3:0]  mutant_pop;
  logic        mutant_line_start;
  logic        mutant_line_select;
  logic        mutant_column_valid;
  logic [10:0] mutant_column;
  logic [3:0]  mutant_left_valid;
  logic [3:0]  mutant_left_quality_ok;
  logic [79:0] mutant_left_x;
  logic [83:0] mutant_left_limit;
  logic [63:0] mutant_left_z;
  logic        mutant_core_idle;
  logic        mutant_ev_line_started;

  column_walker u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_head_enable  (cfg_head_enable),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_loaded       (cfg_loaded),
    .copy_pending     (copy_pending),
    .half_ready       (half_ready),
    .release_half     (original_release_half),
    .reading          (original_reading),
    .flush            (original_flush),
    .pop              (original_pop),
    .front_known      (front_known),
    .front_present    (front_present),
    .front_quality_ok (front_quality_ok),
    .front_x          (front_x),
    .front_z          (front_z),
    .reads_idle       (reads_idle),
    .line_free        (line_free),
    .line_start       (original_line_start),
    .line_select      (original_line_select),
    .column_valid     (original_column_valid),
    .column           (original_column),
    .left_valid       (original_left_valid),
    .left_quality_ok  (original_left_quality_ok),
    .left_x           (original_left_x),
    .left_limit       (original_left_limit),
    .left_z           (original_left_z),
    .pipeline_busy    (pipeline_busy),
    .core_idle        (original_core_idle),
    .ev_line_started  (original_ev_line_started)
  );

  column_walker_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_head_enable  (cfg_head_enable),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_loaded       (cfg_loaded),
    .copy_pending     (copy_pending),
    .half_ready       (half_ready),
    .release_half     (mutant_release_half),
    .reading          (mutant_reading),
    .flush            (mutant_flush),
    .pop              (mutant_pop),
    .front_known      (front_known),
    .front_present    (front_present),
    .front_quality_ok (front_quality_ok),
    .front_x          (front_x),
    .front_z          (front_z),
    .reads_idle       (reads_idle),
    .line_free        (line_free),
    .line_start       (mutant_line_start),
    .line_select      (mutant_line_select),
    .column_valid     (mutant_column_valid),
    .column           (mutant_column),
    .left_valid       (mutant_left_valid),
    .left_quality_ok  (mutant_left_quality_ok),
    .left_x           (mutant_left_x),
    .left_limit       (mutant_left_limit),
    .left_z           (mutant_left_z),
    .pipeline_busy    (pipeline_busy),
    .core_idle        (mutant_core_idle),
    .ev_line_started  (mutant_ev_line_started)
  );

  // outputs
  always_comb begin
    assert (mutant_release_half == original_release_half);
    assert (mutant_reading == original_reading);
    assert (mutant_flush == original_flush);
    assert (mutant_pop == original_pop);
    assert (mutant_line_start == original_line_start);
    assert (mutant_line_select == original_line_select);
    assert (mutant_column_valid == original_column_valid);
    assert (mutant_column == original_column);
    assert (mutant_left_valid == original_left_valid);
    assert (mutant_left_quality_ok == original_left_quality_ok);
    assert (mutant_left_x == original_left_x);
    assert (mutant_left_limit == original_left_limit);
    assert (mutant_left_z == original_left_z);
    assert (mutant_core_idle == original_core_idle);
    assert (mutant_ev_line_started == original_ev_line_started);
  end

  // state
  always_comb begin
    assert (u_mutant.state == u_original.state);
    assert (u_mutant.column_index == u_original.column_index);
  end

  for (genvar h = 0; h < 4; h++) begin : g_head
    always_comb begin
      assert (u_mutant.g_left[h].u_gate.enable_latched == u_original.g_left[h].u_gate.enable_latched);
    end
  end

  // invariant: a line ends by wrapping column 2,047 to 0, so the index is 0 whenever no line runs
  always_comb begin
    assert (u_original.state == RUN || u_original.column_index == 11'd0);
  end

endmodule
