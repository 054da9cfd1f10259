// Memory BIST compare unit beside one SRAM or a pair sharing a read capture register. It registers the
// broadcast operation once more in front of each SRAM's BIST pins, compares every read word against the
// expected pattern and keeps each SRAM's first failing read. The word comes from a capture register
// outside, except for the bits in LOCAL_CAPTURE, which we capture here from the otherwise unused pins.
module mem_bist_cmp #(
  parameter int          SRAMS = 1,
  parameter logic [63:0] LOCAL_CAPTURE = 64'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear_request,

  // operation broadcast
  input  logic [SRAMS-1:0]     op_enable,
  input  logic                 op_write,
  input  logic                 op_read,
  input  logic [8:0]           op_address,
  input  logic                 op_even,
  input  logic                 op_odd,

  // SRAM BIST pins
  output logic [SRAMS-1:0]     pin_men,
  output logic [SRAMS-1:0]     pin_wen,
  output logic [SRAMS-1:0]     pin_ren,
  output logic [9*SRAMS-1:0]   pin_address,
  output logic [64*SRAMS-1:0]  pin_data,

  // read word
  input  logic [63:0]          sram_data_out,
  input  logic [63:0]          captured_word,

  // compare broadcast
  input  logic [SRAMS-1:0]     check_enable,
  input  logic                 check_even,
  input  logic                 check_odd,
  input  logic [2:0]           tag_element,
  input  logic                 tag_background,
  input  logic [8:0]           tag_address,
  output logic [SRAMS-1:0]     fail_pulse,

  // results
  output logic [SRAMS-1:0]     result_fail,
  output logic [3*SRAMS-1:0]   result_element,
  output logic [SRAMS-1:0]     result_background,
  output logic [9*SRAMS-1:0]   result_address
);

  // pin registers
  // Every unit registers the same broadcast, and synthesis would merge the copies into one register
  // driving all six SRAMs across the die, so these and the compare's input registers are kept.
  for (genvar k = 0; k < SRAMS; k++) begin : g_pins
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] address;
    logic       even;
    logic       odd;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        address <= 9'd0;
        even <= 1'b0;
        odd <= 1'b0;
      end else begin
        men <= op_enable[k];
        wen <= op_enable[k] && op_write;
        ren <= op_enable[k] && op_read;
        address <= op_address;
        even <= op_even;
        odd <= op_odd;
      end
    end

    assign pin_men[k] = men;
    assign pin_wen[k] = wen;
    assign pin_ren[k] = ren;
    assign pin_address[9*k +: 9] = address;
    assign pin_data[64*k +: 64] = {32{odd, even}};
  end

  // read word
  logic [63:0] word;

  for (genvar i = 0; i < 64; i++) begin : g_bit
    if (LOCAL_CAPTURE[i]) begin : g_local
      logic captured;

      always_ff @(posedge clk) begin
        captured <= sram_data_out[i];
      end

      assign word[i] = captured;
    end else begin : g_outside
      assign word[i] = captured_word[i];
    end
  end

  // compare
  logic [SRAMS-1:0] check;
  logic             expected_even;
  logic             expected_odd;
  logic             clear;
  logic             mismatch;
  logic [SRAMS-1:0] fail_now;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
      clear <= 1'b0;
    end else begin
      check <= check_enable;
      expected_even <= check_even;
      expected_odd <= check_odd;
      clear <= clear_request;
    end
  end

  assign mismatch = |(word ^ {32{expected_odd, expected_even}});
  assign fail_now = check & {SRAMS{mismatch}};

  // results
  for (genvar k = 0; k < SRAMS; k++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_fail[k] <= 1'b0;
        result_element[3*k +: 3] <= 3'd0;
        result_background[k] <= 1'b0;
        result_address[9*k +: 9] <= 9'd0;
        fail_pulse[k] <= 1'b0;
      end else if (clear) begin
        result_fail[k] <= 1'b0;
        result_element[3*k +: 3] <= 3'd0;
        result_background[k] <= 1'b0;
        result_address[9*k +: 9] <= 9'd0;
        fail_pulse[k] <= 1'b0;
      end else begin
        fail_pulse[k] <= fail_now[k];
        if (fail_now[k] && !result_fail[k]) begin
          result_fail[k] <= 1'b1;
          result_element[3*k +: 3] <= tag_element;
          result_background[k] <= tag_background;
          result_address[9*k +: 9] <= tag_address;
        end
      end
    end
  end

endmodule
