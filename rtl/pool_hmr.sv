// Pool-HMR top: four head paths, merge, walker, interpolation, line buffer and stream output in clk_core,
// register file in pclk
module pool_hmr #(
  parameter int SORT_WINDOW_DEPTH = 8
) (
  // Each raw reset pin also reaches the other domain through a two-flop synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [47:0] head0_tdata,
  input  logic        head0_tvalid,
  input  logic        head0_tlast,
  output logic        head0_tready,

  input  logic [47:0] head1_tdata,
  input  logic        head1_tvalid,
  input  logic        head1_tlast,
  output logic        head1_tready,

  input  logic [47:0] head2_tdata,
  input  logic        head2_tvalid,
  input  logic        head2_tlast,
  output logic        head2_tready,

  input  logic [47:0] head3_tdata,
  input  logic        head3_tvalid,
  input  logic        head3_tlast,
  output logic        head3_tready,

  output logic [63:0] line_tdata,
  output logic        line_tvalid,
  output logic        line_tlast,
  input  logic        line_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic presetn_sync_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync_n)
  );

  // configuration and events
  logic [3:0]   cfg_head_enable;
  logic [19:0]  cfg_gap_limit;
  logic [7:0]   cfg_quality_threshold;
  logic [7:0]   cfg_priority;
  logic [71:0]  cfg_gain;
  logic [63:0]  cfg_offset;
  logic         cfg_loaded;
  logic         copy_pending;
  logic         core_idle;
  logic [3:0]   ev_drop_displaced;
  logic [3:0]   ev_drop_overflow;
  logic         ev_line_started;
  logic         ev_line_sent;
  logic         ev_nodata_column;

  // head paths
  logic [3:0]   ingress_valid;
  logic [44:0]  ingress_beat [4];
  logic [3:0]   ingress_last;
  logic [3:0]   ingress_ready;
  logic [3:0]   window_wr_valid;
  logic [43:0]  window_wr_point [4];
  logic [3:0]   window_wr_ready;
  logic [3:0]   window_close_valid;
  logic [3:0]   window_close_ready;
  logic [3:0]   half_ready;
  logic [3:0]   rd_remaining;
  logic [3:0]   rd_req;
  logic [3:0]   release_half;
  logic [3:0]   rd_valid;
  logic [175:0] rd_point;
  logic [3:0]   ingress_busy;
  logic [3:0]   window_busy;
  logic [3:0]   buffer_busy;

  // memory test broadcast and results
  logic         hold_heads;
  logic         bist_active;
  logic         bist_clk;
  logic         bist_en;
  logic         bist_clear;
  logic         bist_op_first;
  logic         bist_op_second;
  logic         bist_op_write;
  logic         bist_op_read;
  logic [8:0]   bist_op_address;
  logic         bist_op_even;
  logic         bist_op_odd;
  logic         bist_check_first;
  logic         bist_check_second;
  logic         bist_check_even;
  logic         bist_check_odd;
  logic [2:0]   bist_tag_element;
  logic         bist_tag_background;
  logic [8:0]   bist_tag_address;
  logic         bist_line;
  logic         bist_capture;
  logic [63:0]  bist_word;
  logic [5:0]   bist_fail_pulse;
  logic [5:0]   bist_fail;
  logic [17:0]  bist_element;
  logic [5:0]   bist_background;
  logic [53:0]  bist_address;

  head_ingress u_ingress0 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .enable    (cfg_head_enable[0]),
    .hold      (hold_heads),
    .s_tdata   (head0_tdata),
    .s_tvalid  (head0_tvalid),
    .s_tlast   (head0_tlast),
    .s_tready  (head0_tready),
    .out_valid (ingress_valid[0]),
    .out_beat  (ingress_beat[0]),
    .out_last  (ingress_last[0]),
    .out_ready (ingress_ready[0]),
    .busy      (ingress_busy[0])
  );

  sort_window #(
    .DEPTH (SORT_WINDOW_DEPTH)
  ) u_window0 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .enable         (cfg_head_enable[0]),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid[0]),
    .in_beat        (ingress_beat[0]),
    .in_last        (ingress_last[0]),
    .in_ready       (ingress_ready[0]),
    .wr_valid       (window_wr_valid[0]),
    .wr_point       (window_wr_point[0]),
    .wr_ready       (window_wr_ready[0]),
    .close_valid    (window_close_valid[0]),
    .close_ready    (window_close_ready[0]),
    .drop_displaced (ev_drop_displaced[0]),
    .drop_overflow  (ev_drop_overflow[0]),
    .busy           (window_busy[0])
  );

  sort_buffer u_buffer0 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .enable              (cfg_head_enable[0]),
    .wr_valid            (window_wr_valid[0]),
    .wr_point            (window_wr_point[0]),
    .wr_ready            (window_wr_ready[0]),
    .close_valid         (window_close_valid[0]),
    .close_ready         (window_close_ready[0]),
    .half_ready          (half_ready[0]),
    .rd_remaining        (rd_remaining[0]),
    .rd_req              (rd_req[0]),
    .release_half        (release_half[0]),
    .rd_valid            (rd_valid[0]),
    .rd_point            (rd_point[43:0]),
    .busy                (buffer_busy[0]),
    .test_mode           (test_mode),
    .bist_clk            (bist_clk),
    .bist_en             (bist_en),
    .bist_clear          (bist_clear),
    .bist_op_enable      (bist_op_first),
    .bist_op_write       (bist_op_write),
    .bist_op_read        (bist_op_read),
    .bist_op_address     (bist_op_address),
    .bist_op_even        (bist_op_even),
    .bist_op_odd         (bist_op_odd),
    .bist_check_enable   (bist_check_first),
    .bist_check_even     (bist_check_even),
    .bist_check_odd      (bist_check_odd),
    .bist_tag_element    (bist_tag_element),
    .bist_tag_background (bist_tag_background),
    .bist_tag_address    (bist_tag_address),
    .bist_fail_pulse     (bist_fail_pulse[0]),
    .result_fail         (bist_fail[0]),
    .result_element      (bist_element[2:0]),
    .result_background   (bist_background[0]),
    .result_address      (bist_address[8:0])
  );

  head_ingress u_ingress1 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .enable    (cfg_head_enable[1]),
    .hold      (hold_heads),
    .s_tdata   (head1_tdata),
    .s_tvalid  (head1_tvalid),
    .s_tlast   (head1_tlast),
    .s_tready  (head1_tready),
    .out_valid (ingress_valid[1]),
    .out_beat  (ingress_beat[1]),
    .out_last  (ingress_last[1]),
    .out_ready (ingress_ready[1]),
    .busy      (ingress_busy[1])
  );

  sort_window #(
    .DEPTH (SORT_WINDOW_DEPTH)
  ) u_window1 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .enable         (cfg_head_enable[1]),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid[1]),
    .in_beat        (ingress_beat[1]),
    .in_last        (ingress_last[1]),
    .in_ready       (ingress_ready[1]),
    .wr_valid       (window_wr_valid[1]),
    .wr_point       (window_wr_point[1]),
    .wr_ready       (window_wr_ready[1]),
    .close_valid    (window_close_valid[1]),
    .close_ready    (window_close_ready[1]),
    .drop_displaced (ev_drop_displaced[1]),
    .drop_overflow  (ev_drop_overflow[1]),
    .busy           (window_busy[1])
  );

  sort_buffer u_buffer1 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .enable              (cfg_head_enable[1]),
    .wr_valid            (window_wr_valid[1]),
    .wr_point            (window_wr_point[1]),
    .wr_ready            (window_wr_ready[1]),
    .close_valid         (window_close_valid[1]),
    .close_ready         (window_close_ready[1]),
    .half_ready          (half_ready[1]),
    .rd_remaining        (rd_remaining[1]),
    .rd_req              (rd_req[1]),
    .release_half        (release_half[1]),
    .rd_valid            (rd_valid[1]),
    .rd_point            (rd_point[87:44]),
    .busy                (buffer_busy[1]),
    .test_mode           (test_mode),
    .bist_clk            (bist_clk),
    .bist_en             (bist_en),
    .bist_clear          (bist_clear),
    .bist_op_enable      (bist_op_first),
    .bist_op_write       (bist_op_write),
    .bist_op_read        (bist_op_read),
    .bist_op_address     (bist_op_address),
    .bist_op_even        (bist_op_even),
    .bist_op_odd         (bist_op_odd),
    .bist_check_enable   (bist_check_first),
    .bist_check_even     (bist_check_even),
    .bist_check_odd      (bist_check_odd),
    .bist_tag_element    (bist_tag_element),
    .bist_tag_background (bist_tag_background),
    .bist_tag_address    (bist_tag_address),
    .bist_fail_pulse     (bist_fail_pulse[1]),
    .result_fail         (bist_fail[1]),
    .result_element      (bist_element[5:3]),
    .result_background   (bist_background[1]),
    .result_address      (bist_address[17:9])
  );

  head_ingress u_ingress2 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .enable    (cfg_head_enable[2]),
    .hold      (hold_heads),
    .s_tdata   (head2_tdata),
    .s_tvalid  (head2_tvalid),
    .s_tlast   (head2_tlast),
    .s_tready  (head2_tready),
    .out_valid (ingress_valid[2]),
    .out_beat  (ingress_beat[2]),
    .out_last  (ingress_last[2]),
    .out_ready (ingress_ready[2]),
    .busy      (ingress_busy[2])
  );

  sort_window #(
    .DEPTH (SORT_WINDOW_DEPTH)
  ) u_window2 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .enable         (cfg_head_enable[2]),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid[2]),
    .in_beat        (ingress_beat[2]),
    .in_last        (ingress_last[2]),
    .in_ready       (ingress_ready[2]),
    .wr_valid       (window_wr_valid[2]),
    .wr_point       (window_wr_point[2]),
    .wr_ready       (window_wr_ready[2]),
    .close_valid    (window_close_valid[2]),
    .close_ready    (window_close_ready[2]),
    .drop_displaced (ev_drop_displaced[2]),
    .drop_overflow  (ev_drop_overflow[2]),
    .busy           (window_busy[2])
  );

  sort_buffer u_buffer2 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .enable              (cfg_head_enable[2]),
    .wr_valid            (window_wr_valid[2]),
    .wr_point            (window_wr_point[2]),
    .wr_ready            (window_wr_ready[2]),
    .close_valid         (window_close_valid[2]),
    .close_ready         (window_close_ready[2]),
    .half_ready          (half_ready[2]),
    .rd_remaining        (rd_remaining[2]),
    .rd_req              (rd_req[2]),
    .release_half        (release_half[2]),
    .rd_valid            (rd_valid[2]),
    .rd_point            (rd_point[131:88]),
    .busy                (buffer_busy[2]),
    .test_mode           (test_mode),
    .bist_clk            (bist_clk),
    .bist_en             (bist_en),
    .bist_clear          (bist_clear),
    .bist_op_enable      (bist_op_first),
    .bist_op_write       (bist_op_write),
    .bist_op_read        (bist_op_read),
    .bist_op_address     (bist_op_address),
    .bist_op_even        (bist_op_even),
    .bist_op_odd         (bist_op_odd),
    .bist_check_enable   (bist_check_first),
    .bist_check_even     (bist_check_even),
    .bist_check_odd      (bist_check_odd),
    .bist_tag_element    (bist_tag_element),
    .bist_tag_background (bist_tag_background),
    .bist_tag_address    (bist_tag_address),
    .bist_fail_pulse     (bist_fail_pulse[2]),
    .result_fail         (bist_fail[2]),
    .result_element      (bist_element[8:6]),
    .result_background   (bist_background[2]),
    .result_address      (bist_address[26:18])
  );

  head_ingress u_ingress3 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .enable    (cfg_head_enable[3]),
    .hold      (hold_heads),
    .s_tdata   (head3_tdata),
    .s_tvalid  (head3_tvalid),
    .s_tlast   (head3_tlast),
    .s_tready  (head3_tready),
    .out_valid (ingress_valid[3]),
    .out_beat  (ingress_beat[3]),
    .out_last  (ingress_last[3]),
    .out_ready (ingress_ready[3]),
    .busy      (ingress_busy[3])
  );

  sort_window #(
    .DEPTH (SORT_WINDOW_DEPTH)
  ) u_window3 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .enable         (cfg_head_enable[3]),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid[3]),
    .in_beat        (ingress_beat[3]),
    .in_last        (ingress_last[3]),
    .in_ready       (ingress_ready[3]),
    .wr_valid       (window_wr_valid[3]),
    .wr_point       (window_wr_point[3]),
    .wr_ready       (window_wr_ready[3]),
    .close_valid    (window_close_valid[3]),
    .close_ready    (window_close_ready[3]),
    .drop_displaced (ev_drop_displaced[3]),
    .drop_overflow  (ev_drop_overflow[3]),
    .busy           (window_busy[3])
  );

  sort_buffer u_buffer3 (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .enable              (cfg_head_enable[3]),
    .wr_valid            (window_wr_valid[3]),
    .wr_point            (window_wr_point[3]),
    .wr_ready            (window_wr_ready[3]),
    .close_valid         (window_close_valid[3]),
    .close_ready         (window_close_ready[3]),
    .half_ready          (half_ready[3]),
    .rd_remaining        (rd_remaining[3]),
    .rd_req              (rd_req[3]),
    .release_half        (release_half[3]),
    .rd_valid            (rd_valid[3]),
    .rd_point            (rd_point[175:132]),
    .busy                (buffer_busy[3]),
    .test_mode           (test_mode),
    .bist_clk            (bist_clk),
    .bist_en             (bist_en),
    .bist_clear          (bist_clear),
    .bist_op_enable      (bist_op_first),
    .bist_op_write       (bist_op_write),
    .bist_op_read        (bist_op_read),
    .bist_op_address     (bist_op_address),
    .bist_op_even        (bist_op_even),
    .bist_op_odd         (bist_op_odd),
    .bist_check_enable   (bist_check_first),
    .bist_check_even     (bist_check_even),
    .bist_check_odd      (bist_check_odd),
    .bist_tag_element    (bist_tag_element),
    .bist_tag_background (bist_tag_background),
    .bist_tag_address    (bist_tag_address),
    .bist_fail_pulse     (bist_fail_pulse[3]),
    .result_fail         (bist_fail[3]),
    .result_element      (bist_element[11:9]),
    .result_background   (bist_background[3]),
    .result_address      (bist_address[35:27])
  );

  // merge and walker
  logic         reading;
  logic         flush;
  logic [3:0]   pop;
  logic [3:0]   front_known;
  logic [3:0]   front_present;
  logic [3:0]   front_quality_ok;
  logic [79:0]  front_x;
  logic [63:0]  front_z;
  logic         reads_idle;

  merge_network u_merge (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .cfg_head_enable       (cfg_head_enable),
    .cfg_quality_threshold (cfg_quality_threshold),
    .reading               (reading),
    .flush                 (flush),
    .pop                   (pop),
    .half_ready            (half_ready),
    .rd_remaining          (rd_remaining),
    .rd_req                (rd_req),
    .rd_valid              (rd_valid),
    .rd_point              (rd_point),
    .front_known           (front_known),
    .front_present         (front_present),
    .front_quality_ok      (front_quality_ok),
    .front_x               (front_x),
    .front_z               (front_z),
    .reads_idle            (reads_idle)
  );

  logic         line_start;
  logic         line_select;
  logic [1:0]   line_free;
  logic         column_valid;
  logic [10:0]  column;
  logic [3:0]   left_valid;
  logic [3:0]   left_quality_ok;
  logic [79:0]  left_x;
  logic [83:0]  left_limit;
  logic [63:0]  left_z;
  logic         pipeline_busy;

  column_walker u_walker (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .cfg_head_enable  (cfg_head_enable),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_loaded       (cfg_loaded),
    .copy_pending     (copy_pending),
    .half_ready       (half_ready),
    .release_half     (release_half),
    .reading          (reading),
    .flush            (flush),
    .pop              (pop),
    .front_known      (front_known),
    .front_present    (front_present),
    .front_quality_ok (front_quality_ok),
    .front_x          (front_x),
    .front_z          (front_z),
    .reads_idle       (reads_idle),
    .line_free        (line_free),
    .line_start       (line_start),
    .line_select      (line_select),
    .column_valid     (column_valid),
    .column           (column),
    .left_valid       (left_valid),
    .left_quality_ok  (left_quality_ok),
    .left_x           (left_x),
    .left_limit       (left_limit),
    .left_z           (left_z),
    .pipeline_busy    (pipeline_busy),
    .core_idle        (core_idle),
    .ev_line_started  (ev_line_started)
  );

  // interpolation
  logic [1:0]   write_line;
  logic [8:0]   write_address;
  logic [63:0]  write_mask;
  logic [63:0]  write_data;
  logic         write_last;

  interp_pipeline u_interp (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .column_valid     (column_valid),
    .column           (column),
    .left_valid       (left_valid),
    .left_quality_ok  (left_quality_ok),
    .left_x           (left_x),
    .left_limit       (left_limit),
    .left_z           (left_z),
    .front_present    (front_present),
    .front_quality_ok (front_quality_ok),
    .front_x          (front_x),
    .front_z          (front_z),
    .cfg_head_enable  (cfg_head_enable),
    .cfg_priority     (cfg_priority),
    .cfg_gain         (cfg_gain),
    .cfg_offset       (cfg_offset),
    .busy             (pipeline_busy),
    .nodata_column    (ev_nodata_column),
    .write_line       (write_line),
    .write_address    (write_address),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .write_last       (write_last)
  );

  // line SRAMs and output
  logic         read_ready;
  logic         read_req;
  logic [8:0]   read_address;
  logic [63:0]  read_data;
  logic         output_busy;

  line_buffer u_lines (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .line_start          (line_start),
    .line_select         (line_select),
    .line_free           (line_free),
    .write_line          (write_line),
    .write_address       (write_address),
    .write_mask          (write_mask),
    .write_data          (write_data),
    .write_last          (write_last),
    .read_ready          (read_ready),
    .read_req            (read_req),
    .read_address        (read_address),
    .read_data           (read_data),
    .test_mode           (test_mode),
    .bist_clk            (bist_clk),
    .bist_en             (bist_en),
    .bist_clear          (bist_clear),
    .bist_line           (bist_line),
    .bist_op_enable      ({bist_op_second, bist_op_first}),
    .bist_op_write       (bist_op_write),
    .bist_op_read        (bist_op_read),
    .bist_op_address     (bist_op_address),
    .bist_op_even        (bist_op_even),
    .bist_op_odd         (bist_op_odd),
    .bist_word           (bist_word),
    .bist_check_enable   ({bist_check_second, bist_check_first}),
    .bist_check_even     (bist_check_even),
    .bist_check_odd      (bist_check_odd),
    .bist_tag_element    (bist_tag_element),
    .bist_tag_background (bist_tag_background),
    .bist_tag_address    (bist_tag_address),
    .bist_fail_pulse     (bist_fail_pulse[5:4]),
    .result_fail         (bist_fail[5:4]),
    .result_element      (bist_element[17:12]),
    .result_background   (bist_background[5:4]),
    .result_address      (bist_address[53:36])
  );

  line_stream_out u_out (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .read_ready   (read_ready),
    .read_req     (read_req),
    .read_address (read_address),
    .read_data    (read_data),
    .line_tdata   (line_tdata),
    .line_tvalid  (line_tvalid),
    .line_tlast   (line_tlast),
    .line_tready  (line_tready),
    .ev_line_sent (ev_line_sent),
    .bist_capture (bist_capture),
    .bist_word    (bist_word),
    .busy         (output_busy)
  );

  // register crossing
  logic         cfg_req;
  logic [175:0] cfg_word;
  logic         cfg_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [191:0] snap_bank;
  logic         status_loaded;
  logic         status_idle;
  logic         apb_running;
  logic         bist_req;
  logic         bist_check;
  logic         bist_ack;
  logic         bist_done;
  logic         bist_refused;
  logic         bist_checked;
  logic         bist_first_valid;
  logic [2:0]   bist_first_sram;
  logic [2:0]   bist_first_element;
  logic         bist_first_background;
  logic [8:0]   bist_first_address;

  core_regs u_core_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .presetn_pin           (presetn),
    .cfg_req               (cfg_req),
    .cfg_word              (cfg_word),
    .cfg_ack               (cfg_ack),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .snap_bank             (snap_bank),
    .core_idle             (core_idle),
    .bist_active           (bist_active),
    .apb_running           (apb_running),
    .status_loaded         (status_loaded),
    .status_idle           (status_idle),
    .cfg_head_enable       (cfg_head_enable),
    .cfg_gap_limit         (cfg_gap_limit),
    .cfg_quality_threshold (cfg_quality_threshold),
    .cfg_priority          (cfg_priority),
    .cfg_gain              (cfg_gain),
    .cfg_offset            (cfg_offset),
    .cfg_loaded            (cfg_loaded),
    .copy_pending          (copy_pending),
    .ev_drop_displaced     (ev_drop_displaced),
    .ev_drop_overflow      (ev_drop_overflow),
    .ev_line_started       (ev_line_started),
    .ev_line_sent          (ev_line_sent),
    .ev_nodata_column      (ev_nodata_column)
  );

  apb_regs #(
    .WINDOW_DEPTH (SORT_WINDOW_DEPTH)
  ) u_apb_regs (
    .pclk                  (pclk),
    .presetn_n             (presetn_sync_n),
    .scan_en               (scan_en),
    .rst_core_pin          (rst_core_n),
    .paddr                 (apb_paddr),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .cfg_req               (cfg_req),
    .cfg_word              (cfg_word),
    .cfg_ack               (cfg_ack),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .snap_bank             (snap_bank),
    .status_loaded         (status_loaded),
    .status_idle           (status_idle),
    .bist_req              (bist_req),
    .bist_check            (bist_check),
    .bist_ack              (bist_ack),
    .bist_done             (bist_done),
    .bist_refused          (bist_refused),
    .bist_checked          (bist_checked),
    .bist_fail             (bist_fail),
    .bist_element          (bist_element),
    .bist_background       (bist_background),
    .bist_address          (bist_address),
    .bist_first_valid      (bist_first_valid),
    .bist_first_sram       (bist_first_sram),
    .bist_first_element    (bist_first_element),
    .bist_first_background (bist_first_background),
    .bist_first_address    (bist_first_address)
  );

  // memory test
  // Idle for the test means nothing held anywhere that could reach an SRAM, and no line beat on the port.
  logic core_quiet;

  assign core_quiet = !(|ingress_busy) && !(|window_busy) && !(|buffer_busy) && reads_idle && core_idle
                   && (&line_free) && !output_busy && !line_tvalid;

  mem_bist u_mem_bist (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .scan_en                 (scan_en),
    .apb_running             (apb_running),
    .bist_req                (bist_req),
    .bist_check              (bist_check),
    .bist_ack                (bist_ack),
    .core_quiet              (core_quiet),
    .hold_heads              (hold_heads),
    .bist_active             (bist_active),
    .bist_clk                (bist_clk),
    .bist_en                 (bist_en),
    .clear_request           (bist_clear),
    .op_first                (bist_op_first),
    .op_second               (bist_op_second),
    .op_write                (bist_op_write),
    .op_read                 (bist_op_read),
    .op_address              (bist_op_address),
    .op_even                 (bist_op_even),
    .op_odd                  (bist_op_odd),
    .check_first             (bist_check_first),
    .check_second            (bist_check_second),
    .check_even              (bist_check_even),
    .check_odd               (bist_check_odd),
    .tag_element             (bist_tag_element),
    .tag_background          (bist_tag_background),
    .tag_address             (bist_tag_address),
    .line_pick               (bist_line),
    .line_capture            (bist_capture),
    .fail_pulse              (bist_fail_pulse),
    .result_done             (bist_done),
    .result_refused          (bist_refused),
    .result_check            (bist_checked),
    .result_first_valid      (bist_first_valid),
    .result_first_sram       (bist_first_sram),
    .result_first_element    (bist_first_element),
    .result_first_background (bist_first_background),
    .result_first_address    (bist_first_address)
  );

  // configuration stability
  // The shadow bank must hold while a column is anywhere between the walker and the last stage. The
  // terms are taken from each unit's own registers rather than from core_idle, so this also checks
  // the idle rule. Left points are left out: they stay valid after a line until the next start clears
  // them, and no column reads them before then.
  a_shadow_stable: assert property (
    @(posedge clk_core) disable iff (!rst_core_sync_n)
      !($past(u_walker.state != u_walker.IDLE || flush || column_valid || (|front_present)
              || u_interp.stage0_valid || u_interp.stage1_valid || u_interp.stage2_valid
              || u_interp.stage3_valid || u_interp.stage4_valid || u_interp.stage5_valid
              || u_interp.stage6_valid || u_interp.stage7_valid || u_interp.stage8_valid
              || u_interp.stage9_valid || u_interp.stage10_valid)
        && !$stable(u_core_regs.shadow))
  ) else $error("shadow configuration changed with a column in flight");

endmodule
