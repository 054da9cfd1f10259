// March C- memory test of pool_hmr against faults planted in the SRAM models
`timescale 1ns/1ps
module bist_faults_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h200;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h204;
  localparam logic [11:0] ADDR_BIST_FIRST = 12'h208;
  localparam logic [11:0] ADDR_BIST_SRAM = 12'h20C;

  `include "bist_expect.svh"

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic [11:0] apb_paddr = 12'h0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire  [3:0]  head_tready;
  wire  [63:0] line_tdata;
  wire         line_tvalid;
  wire         line_tlast;
  wire  [7:0]  scan_out;

  integer errors = 0;

  always #4.165 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // Heads idle, line sink always ready
  pool_hmr dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .head0_tdata  (48'd0),
    .head0_tvalid (1'b0),
    .head0_tlast  (1'b0),
    .head0_tready (head_tready[0]),
    .head1_tdata  (48'd0),
    .head1_tvalid (1'b0),
    .head1_tlast  (1'b0),
    .head1_tready (head_tready[1]),
    .head2_tdata  (48'd0),
    .head2_tvalid (1'b0),
    .head2_tlast  (1'b0),
    .head2_tready (head_tready[2]),
    .head3_tdata  (48'd0),
    .head3_tvalid (1'b0),
    .head3_tlast  (1'b0),
    .head3_tready (head_tready[3]),
    .line_tdata   (line_tdata),
    .line_tvalid  (line_tvalid),
    .line_tlast   (line_tlast),
    .line_tready  (1'b1),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    integer waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("BIST RUN FAIL: access to %h ends with pready %b pslverr %b", address, apb_pready, apb_pslverr);
      errors = errors + 1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_access(0, address, 32'h0, value);
    $display("%-12s %h  expected %h", name, value, expected);
    if (value !== expected) begin
      $display("BIST RUN FAIL: %s reads %h, expected %h", name, value, expected);
      errors = errors + 1;
    end
  endtask

  initial begin
    logic [31:0] value;
    integer polls;

    // kit models start unknown; the march writes every word before reading it
    #71.3;
    @(posedge pclk);
    #113.3;
    presetn = 1'b1;
    #37.9;
    rst_core_n = 1'b1;

    // automatic copy landed and the core idle
    polls = 0;
    value = 32'h1;
    while (value[0] !== 1'b0 && polls < 200) begin
      apb_access(0, ADDR_STATUS, 32'h0, value);
      polls = polls + 1;
    end

    plant_faults();
    apb_access(1, ADDR_BIST_CTRL, 32'h1, value);
    #170000;
    polls = 0;
    value = 32'h1;
    while (value[0] !== 1'b0 && polls < 400) begin
      apb_access(0, ADDR_BIST_STATUS, 32'h0, value);
      polls = polls + 1;
    end
    if (value[0] !== 1'b0) begin
      $display("BIST RUN FAIL: BUSY still high at %0t", $realtime);
      errors = errors + 1;
    end

    expect_register("BIST_STATUS", ADDR_BIST_STATUS, EXPECT_STATUS);
    expect_register("BIST_FIRST", ADDR_BIST_FIRST, EXPECT_FIRST);
    for (int k = 0; k < 6; k++)
      expect_register($sformatf("BIST_SRAM%0d", k), 12'(ADDR_BIST_SRAM + 4 * k), expect_sram(k));

    if (errors == 0)
      $display("BIST RUN PASS at %0t", $realtime);
    else
      $display("BIST RUN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BIST RUN FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
