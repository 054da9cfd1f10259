// Sort buffer of one head. The head's SRAM is split into two halves of 256
// words: the window fills the write half while the merge reads the closed read
// half. Writes pass through a one-point register so the SRAM data pins come
// from flops; a read takes the port first and the write waits there. Read data
// is captured unchanged at the SRAM pins and handed on one cycle later.
module sort_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        wr_valid,
  input  logic [43:0] wr_point,
  output logic        wr_ready,
  input  logic        close_valid,
  output logic        close_ready,
  output logic        half_ready,
  output logic        rd_remaining,
  input  logic        rd_req,
  input  logic        release_half,
  output logic        rd_valid,
  output logic [43:0] rd_point,
  output logic        busy,

  // memory test
  input  logic        test_mode,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_op_enable,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_op_address,
  input  logic        bist_op_even,
  input  logic        bist_op_odd,
  input  logic        bist_check_enable,
  input  logic        bist_check_even,
  input  logic        bist_check_odd,
  input  logic [2:0]  bist_tag_element,
  input  logic        bist_tag_background,
  input  logic [8:0]  bist_tag_address,
  output logic        bist_fail_pulse,
  output logic        result_fail,
  output logic [2:0]  result_element,
  output logic        result_background,
  output logic [8:0]  result_address
);

  // half state
  logic       write_half;
  logic       read_half;
  logic [1:0] closed;
  logic [8:0] count [2];
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;

  // write register
  logic        write_pending;
  logic [8:0]  write_address;
  logic [43:0] write_data;

  // handshakes
  logic write_open;
  logic write_take;
  logic close_take;
  logic sram_write;

  assign write_open = !closed[write_half];
  assign wr_ready = enable && write_open && (!write_pending || !rd_req);
  assign close_ready = enable && write_open && !write_pending;
  assign write_take = wr_valid && wr_ready;
  assign close_take = close_valid && close_ready;
  assign sram_write = write_pending && !rd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (!enable) begin
      write_pending <= 1'b0;
    end else if (write_take) begin
      write_pending <= 1'b1;
    end else if (sram_write) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else if (write_take) begin
      write_address <= {write_half, write_pointer[7:0]};
      write_data <= wr_point;
    end
  end

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_pointer <= '0;
    end else if (!enable) begin
      write_half <= 1'b0;
      write_pointer <= '0;
    end else if (close_take) begin
      write_half <= !write_half;
      write_pointer <= '0;
    end else if (write_take) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[h] <= '0;
      end else if (!enable) begin
        count[h] <= '0;
      end else if (close_take && write_half == h) begin
        count[h] <= write_pointer;
      end
    end

    // A close needs the half open and a release needs it closed, so they never
    // meet on one half.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed[h] <= 1'b0;
      end else if (!enable) begin
        closed[h] <= 1'b0;
      end else if (close_take && write_half == h) begin
        closed[h] <= 1'b1;
      end else if (release_half && read_half == h) begin
        closed[h] <= 1'b0;
      end
    end
  end

  // read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_pointer <= '0;
    end else if (!enable) begin
      read_half <= 1'b0;
      read_pointer <= '0;
    end else if (release_half) begin
      read_half <= !read_half;
      read_pointer <= '0;
    end else if (rd_req) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // We count a read requested in this cycle as done, so the merge can decide
  // its next registered request from rd_remaining without overrunning the half.
  logic [8:0] read_count;
  logic       left_now;
  logic       left_after;

  assign read_count = count[read_half];
  assign left_now = read_pointer < read_count;
  assign left_after = read_pointer + 9'd1 < read_count;

  assign half_ready = closed[read_half];
  assign busy = (|closed) || write_pending || write_pointer != 9'd0;
  assign rd_remaining = half_ready && (rd_req ? left_after : left_now);

  // SRAM port, reads first
  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [63:0] sram_data_in;
  logic [63:0] sram_mask;
  logic [63:0] sram_data_out;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_address;
  logic [63:0] bist_data;

  assign sram_enable = rd_req || write_pending;
  assign sram_address = rd_req ? {read_half, read_pointer[7:0]} : write_address;
  assign sram_data_in = {10'b0, write_data, 10'b0};
  assign sram_mask = {10'b0, {44{1'b1}}, 10'b0};

  sram_512x64 u_sram (
    .clk       (clk),
    .men       (sram_enable),
    .wen       (sram_write),
    .ren       (rd_req),
    .addr      (sram_address),
    .din       (sram_data_in),
    .bm        (sram_mask),
    .dout      (sram_data_out),
    .test_mode (test_mode),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_address),
    .bist_din  (bist_data)
  );

  // read capture
  logic        read_issued;
  logic        read_returned;
  logic [43:0] read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= rd_req;
      read_returned <= read_issued;
    end
  end

  // The data pins settle 6.4 ns after the clock at the slow corner, so we
  // capture them every cycle with no load enable in front.
  always_ff @(posedge clk) begin
    read_capture <= sram_data_out[53:10];
  end

  assign rd_valid = read_returned;
  assign rd_point = read_capture;

  // memory test
  // Bits 53:10 come from read_capture, so the data pins that already drive it get no further load.
  mem_bist_cmp #(
    .SRAMS         (1),
    .LOCAL_CAPTURE ({{10{1'b1}}, 44'd0, {10{1'b1}}})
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
    .sram_data_out     ({sram_data_out[63:54], 44'd0, sram_data_out[9:0]}),
    .captured_word     ({10'd0, read_capture, 10'd0}),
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

  // BIST port handover
  // The macro moves its pins and clock to the other port as soon as A_BIST_EN changes, so it must only
  // change with both enables low in the cycles before and after the edge.
  a_bist_handover: assert property (
    @(posedge clk) disable iff (!rst_n)
      !($past(bist_en && !test_mode) != (bist_en && !test_mode)
        && ($past(sram_enable || bist_men) || sram_enable || bist_men))
  ) else $error("A_BIST_EN switched with an SRAM enable high");

endmodule
