// Four-state reset check: no control output is unknown after reset
`timescale 1ns/1ps
module four_state_tb;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic [47:0] head_tdata [4];
  logic [3:0]  head_tvalid = 4'b0;
  logic [3:0]  head_tlast = 4'b0;
  logic [3:0]  head_tready;

  logic [63:0] line_tdata;
  logic        line_tvalid;
  logic        line_tlast;
  logic        line_tready = 1'b0;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  integer unknown = 0;
  integer cycle;

  always #4.165 clk_core = ~clk_core;
  always #10.0 pclk = ~pclk;

  initial begin
    for (int h = 0; h < 4; h++) begin
      head_tdata[h] = 48'd0;
    end
  end

  pool_hmr dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .head0_tdata    (head_tdata[0]),
    .head0_tvalid   (head_tvalid[0]),
    .head0_tlast    (head_tlast[0]),
    .head0_tready   (head_tready[0]),
    .head1_tdata    (head_tdata[1]),
    .head1_tvalid   (head_tvalid[1]),
    .head1_tlast    (head_tlast[1]),
    .head1_tready   (head_tready[1]),
    .head2_tdata    (head_tdata[2]),
    .head2_tvalid   (head_tvalid[2]),
    .head2_tlast    (head_tlast[2]),
    .head2_tready   (head_tready[2]),
    .head3_tdata    (head_tdata[3]),
    .head3_tvalid   (head_tvalid[3]),
    .head3_tlast    (head_tlast[3]),
    .head3_tready   (head_tready[3]),
    .line_tdata     (line_tdata),
    .line_tvalid    (line_tvalid),
    .line_tlast     (line_tlast),
    .line_tready    (line_tready),
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // outputs that steer a neighbour
  logic [16:0] control;
  assign control = {head_tready, line_tvalid, line_tlast, apb_pready, apb_pslverr, scan_out};

  // held in reset: outputs must settle within a few cycles of each clock
  initial begin
    #100;
    for (cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        $display("unknown control output in reset at %0t: tready=%b line_tvalid=%b line_tlast=%b pready=%b pslverr=%b",
                 $time, head_tready, line_tvalid, line_tlast, apb_pready, apb_pslverr);
      end
    end
    rst_core_n = 1'b1;
    presetn = 1'b1;

    for (cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown control output at %0t: tready=%b line_tvalid=%b line_tlast=%b pready=%b pslverr=%b scan_out=%b",
                   $time, head_tready, line_tvalid, line_tlast, apb_pready, apb_pslverr, scan_out);
        end
      end
    end

    if (unknown == 0) begin
      $display("FOUR-STATE PASS: control outputs known in reset and for 400 cycles after it");
    end else begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
