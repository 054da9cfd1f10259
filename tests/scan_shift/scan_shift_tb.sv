// Scan shift on the gate-level netlist: pattern in on scan_in, every scan_out sample logged
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;

  logic       clock;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic [7:0] pattern [0:4095];
  int         cycles;
  int         log;
  string      pattern_file;
  string      log_file;

  // shift mode: both clocks at 40 ns, resets held inactive
  pool_hmr dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .pclk         (clock),
    .presetn      (1'b1),
    .head0_tdata  (48'd0),
    .head0_tvalid (1'b0),
    .head0_tlast  (1'b0),
    .head0_tready (),
    .head1_tdata  (48'd0),
    .head1_tvalid (1'b0),
    .head1_tlast  (1'b0),
    .head1_tready (),
    .head2_tdata  (48'd0),
    .head2_tvalid (1'b0),
    .head2_tlast  (1'b0),
    .head2_tready (),
    .head3_tdata  (48'd0),
    .head3_tvalid (1'b0),
    .head3_tlast  (1'b0),
    .head3_tready (),
    .line_tdata   (),
    .line_tvalid  (),
    .line_tlast   (),
    .line_tready  (1'b0),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // scan_in changes on the falling edge; scan_out is sampled 1 ns before the rising edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("log=%s", log_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > $size(pattern)) begin
      $display("SCAN-SHIFT ERROR: +pattern, +log and +cycles (at most %0d) are needed", $size(pattern));
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    log = $fopen(log_file, "w");
    clock = 1'b0;
    scan_in = 8'd0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      $fdisplay(log, "%b", scan_out);
      #1.0;
      clock = 1'b1;
      #HALF_PERIOD;
      clock = 1'b0;
    end
    $fclose(log);
    $display("SCAN-SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
