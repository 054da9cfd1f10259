// Two line SRAMs: the pipeline fills one with lane-masked writes while the output drains the other.
// Each SRAM is free, filling, full or draining. The walker marks it filling at a line start, the write of
// column 2,047 makes it full, the first output read makes it draining and the read of word 511 frees it.
module line_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_start,
  input  logic        line_select,
  output logic [1:0]  line_free,

  input  logic [1:0]  write_line,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        write_last,

  output logic        read_ready,
  input  logic        read_req,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,

  // memory test
  input  logic        test_mode,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_line,
  input  logic [1:0]  bist_op_enable,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_op_address,
  input  logic        bist_op_even,
  input  logic        bist_op_odd,
  input  logic [63:0] bist_word,
  input  logic [1:0]  bist_check_enable,
  input  logic        bist_check_even,
  input  logic        bist_check_odd,
  input  logic [2:0]  bist_tag_element,
  input  logic        bist_tag_background,
  input  logic [8:0]  bist_tag_address,
  output logic [1:0]  bist_fail_pulse,
  output logic [1:0]  result_fail,
  output logic [5:0]  result_element,
  output logic [1:0]  result_background,
  output logic [17:0] result_address
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    DRAINING
  } line_state_t;

  line_state_t state [2];
  logic        drain_line;
  logic        read_line;
  logic [63:0] sram_data [2];
  logic [1:0]  bist_men;
  logic [1:0]  bist_wen;
  logic [1:0]  bist_ren;
  logic [17:0] bist_address;
  logic [127:0] bist_data;

  for (genvar k = 0; k < 2; k++) begin : g_line
    logic       read_here;
    logic [8:0] address;

    assign read_here = read_req && drain_line == k;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[k] <= FREE;
      end else begin
        case (state[k])
          FREE: begin
            if (line_start && line_select == k) begin
              state[k] <= FILLING;
            end
          end
          FILLING: begin
            if (write_line[k] && write_last) begin
              state[k] <= FULL;
            end
          end
          FULL: begin
            if (read_here) begin
              state[k] <= DRAINING;
            end
          end
          default: begin
            if (read_here && &read_address) begin
              state[k] <= FREE;
            end
          end
        endcase
      end
    end

    assign line_free[k] = state[k] == FREE;

    // a line SRAM is never written and read in one cycle: one fills while the other drains
    assign address = write_line[k] ? write_address : read_address;

    sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (write_line[k] || read_here),
      .wen       (write_line[k]),
      .ren       (read_here),
      .addr      (address),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (sram_data[k]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[k]),
      .bist_wen  (bist_wen[k]),
      .bist_ren  (bist_ren[k]),
      .bist_addr (bist_address[9*k +: 9]),
      .bist_din  (bist_data[64*k +: 64])
    );

    // The macro moves its pins and clock to the other port as soon as A_BIST_EN changes, so it must only
    // change with both enables low in the cycles before and after the edge.
    a_bist_handover: assert property (
      @(posedge clk) disable iff (!rst_n)
        !($past(bist_en && !test_mode) != (bist_en && !test_mode)
          && ($past(write_line[k] || read_here || bist_men[k]) || write_line[k] || read_here || bist_men[k]))
    ) else $error("A_BIST_EN switched with an SRAM enable high");
  end

  // output side
  // During a test the BIST picks the line SRAM whose word reaches the capture register. Every output read
  // sets read_line again before its word arrives, so the value left behind does no harm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_line <= 1'b0;
      read_line <= 1'b0;
    end else begin
      if (read_req && &read_address) begin
        drain_line <= !drain_line;
      end
      if (bist_en) begin
        read_line <= bist_line;
      end else if (read_req) begin
        read_line <= drain_line;
      end
    end
  end

  assign read_ready = state[drain_line] == FULL || state[drain_line] == DRAINING;
  assign read_data = read_line ? sram_data[1] : sram_data[0];

  // memory test, one compare for both SRAMs on the shared capture register
  mem_bist_cmp #(
    .SRAMS (2)
  ) u_bist_cmp (
    .clk               (bist_clk),
    .rst_n             (rst_n),
    .clear_request     (bist_clear),
    .op_enable         (bist_op_enable),
    .op_write          (bist_op_write),
    .op_read           (bist_op_read),
    .op_address        (bist_op_address),
    .op_even           (bist_op_even),
    .op_odd            (bist_op_odd),
    .pin_men           (bist_men),
    .pin_wen           (bist_wen),
    .pin_ren           (bist_ren),
    .pin_address       (bist_address),
    .pin_data          (bist_data),
    .sram_data_out     (64'd0),
    .captured_word     (bist_word),
    .check_enable      (bist_check_enable),
    .check_even        (bist_check_even),
    .check_odd         (bist_check_odd),
    .tag_element       (bist_tag_element),
    .tag_background    (bist_tag_background),
    .tag_address       (bist_tag_address),
    .fail_pulse        (bist_fail_pulse),
    .result_fail       (result_fail),
    .result_element    (result_element),
    .result_background (result_background),
    .result_address    (result_address)
  );

endmodule
