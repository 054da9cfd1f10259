// Memory BIST controller against its clear_request mutant, each copy with its compare units as in the top
module mem_bist_system #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_running,
  input  logic         bist_req,
  input  logic         bist_check,
  input  logic         core_quiet,
  input  logic [255:0] sram_data_out,
  input  logic [175:0] read_capture,
  input  logic [63:0]  line_word,

  // controller
  output logic         bist_ack,
  output logic         hold_heads,
  output logic         bist_active,
  output logic         bist_clk,
  output logic         bist_en,
  output logic         clear_request,
  output logic         op_first,
  output logic         op_second,
  output logic         op_write,
  output logic         op_read,
  output logic [8:0]   op_address,
  output logic         op_even,
  output logic         op_odd,
  output logic         check_first,
  output logic         check_second,
  output logic         check_even,
  output logic         check_odd,
  output logic [2:0]   tag_element,
  output logic         tag_background,
  output logic [8:0]   tag_address,
  output logic         line_pick,
  output logic         line_capture,
  output logic         result_done,
  output logic         result_refused,
  output logic         result_check,
  output logic         result_first_valid,
  output logic [2:0]   result_first_sram,
  output logic [2:0]   result_first_element,
  output logic         result_first_background,
  output logic [8:0]   result_first_address,

  // compare units
  output logic [5:0]   pin_men,
  output logic [5:0]   pin_wen,
  output logic [5:0]   pin_ren,
  output logic [53:0]  pin_address,
  output logic [383:0] pin_data,
  output logic [5:0]   fail_pulse,
  output logic [5:0]   result_fail,
  output logic [17:0]  result_element,
  output logic [5:0]   result_background,
  output logic [53:0]  result_address
);

  // controller
  // Both branches carry the same block name, so the miter reaches either copy by one path.
  if (MUTANT) begin : g_control
    mem_bist_mutant u_bist (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (1'b0),
      .apb_running             (apb_running),
      .bist_req                (bist_req),
      .bist_check              (bist_check),
      .bist_ack                (bist_ack),
      .core_quiet              (core_quiet),
      .hold_heads              (hold_heads),
      .bist_active             (bist_active),
      .bist_clk                (bist_clk),
      .bist_en                 (bist_en),
      .clear_request           (clear_request),
      .op_first                (op_first),
      .op_second               (op_second),
      .op_write                (op_write),
      .op_read                 (op_read),
      .op_address              (op_address),
      .op_even                 (op_even),
      .op_odd                  (op_odd),
      .check_first             (check_first),
      .check_second            (check_second),
      .check_even              (check_even),
      .check_odd               (check_odd),
      .tag_element             (tag_element),
      .tag_background          (tag_background),
      .tag_address             (tag_address),
      .line_pick               (line_pick),
      .line_capture            (line_capture),
      .fail_pulse              (fail_pulse),
      .result_done             (result_done),
      .result_refused          (result_refused),
      .result_check            (result_check),
      .result_first_valid      (result_first_valid),
      .result_first_sram       (result_first_sram),
      .result_first_element    (result_first_element),
      .result_first_background (result_first_background),
      .result_first_address    (result_first_address)
    );
  end else begin : g_control
    mem_bist u_bist (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (1'b0),
      .apb_running             (apb_running),
      .bist_req                (bist_req),
      .bist_check              (bist_check),
      .bist_ack                (bist_ack),
      .core_quiet              (core_quiet),
      .hold_heads              (hold_heads),
      .bist_active             (bist_active),
      .bist_clk                (bist_clk),
      .bist_en                 (bist_en),
      .clear_request           (clear_request),
      .op_first                (op_first),
      .op_second               (op_second),
      .op_write                (op_write),
      .op_read                 (op_read),
      .op_address              (op_address),
      .op_even                 (op_even),
      .op_odd                  (op_odd),
      .check_first             (check_first),
      .check_second            (check_second),
      .check_even              (check_even),
      .check_odd               (check_odd),
      .tag_element             (tag_element),
      .tag_background          (tag_background),
      .tag_address             (tag_address),
      .line_pick               (line_pick),
      .line_capture            (line_capture),
      .fail_pulse              (fail_pulse),
      .result_done             (result_done),
      .result_refused          (result_refused),
      .result_check            (result_check),
      .result_first_valid      (result_first_valid),
      .result_first_sram       (result_first_sram),
      .result_first_element    (result_first_element),
      .result_first_background (result_first_background),
      .result_first_address    (result_first_address)
    );
  end

  // sort buffer units
  for (genvar k = 0; k < 4; k++) begin : g_sort
    logic [63:0] sram_word;
    logic [43:0] captured;

    assign sram_word = sram_data_out[64*k +: 64];
    assign captured = read_capture[44*k +: 44];

    mem_bist_cmp #(
      .SRAMS         (1),
      .LOCAL_CAPTURE ({{10{1'b1}}, 44'd0, {10{1'b1}}})
    ) u_cmp (
      .clk               (bist_clk),
      .rst_n             (rst_n),
      .clear_request     (clear_request),
      .op_enable         (op_first),
      .op_write          (op_write),
      .op_read           (op_read),
      .op_address        (op_address),
      .op_even           (op_even),
      .op_odd            (op_odd),
      .pin_men           (pin_men[k]),
      .pin_wen           (pin_wen[k]),
      .pin_ren           (pin_ren[k]),
      .pin_address       (pin_address[9*k +: 9]),
      .pin_data          (pin_data[64*k +: 64]),
      .sram_data_out     ({sram_word[63:54], 44'd0, sram_word[9:0]}),
      .captured_word     ({10'd0, captured, 10'd0}),
      .check_enable      (check_first),
      .check_even        (check_even),
      .check_odd         (check_odd),
      .tag_element       (tag_element),
      .tag_background    (tag_background),
      .tag_address       (tag_address),
      .fail_pulse        (fail_pulse[k]),
      .result_fail       (result_fail[k]),
      .result_element    (result_element[3*k +: 3]),
      .result_background (result_background[k]),
      .result_address    (result_address[9*k +: 9])
    );
  end

  // line buffer pair
  mem_bist_cmp #(
    .SRAMS (2)
  ) u_line_cmp (
    .clk               (bist_clk),
    .rst_n             (rst_n),
    .clear_request     (clear_request),
    .op_enable         ({op_second, op_first}),
    .op_write          (op_write),
    .op_read           (op_read),
    .op_address        (op_address),
    .op_even           (op_even),
    .op_odd            (op_odd),
    .pin_men           (pin_men[5:4]),
    .pin_wen           (pin_wen[5:4]),
    .pin_ren           (pin_ren[5:4]),
    .pin_address       (pin_address[53:36]),
    .pin_data          (pin_data[383:256]),
    .sram_data_out     (64'd0),
    .captured_word     (line_word),
    .check_enable      ({check_second, check_first}),
    .check_even        (check_even),
    .check_odd         (check_odd),
    .tag_element       (tag_element),
    .tag_background    (tag_background),
    .tag_address       (tag_address),
    .fail_pulse        (fail_pulse[5:4]),
    .result_fail       (result_fail[5:4]),
    .result_element    (result_element[17:12]),
    .result_background (result_background[5:4]),
    .result_address    (result_address[53:36])
  );

endmodule

// Equal outputs, except the mutated clear request, and equal state in every cycle. The two clear
// requests, and the compare units' clear flops a cycle later, may differ only in the two cycles of an
// abort's drain that the mutant no longer clears.
module mem_bist_miter (
  input logic         rst_n,
  input logic         apb_running,
  input logic         bist_req,
  input logic         bist_check,
  input logic         core_quiet,
  input logic [255:0] sram_data_out,
  input logic [175:0] read_capture,
  input logic [63:0]  line_word
);

  localparam logic [2:0] DRAIN = 3'd5;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // copies
  logic         original_bist_ack;
  logic         original_hold_heads;
  logic         original_bist_active;
  logic         original_bist_clk;
  logic         original_bist_en;
  logic         original_clear_request;
  logic         original_op_first;
  logic         original_op_second;
  logic         original_op_write;
  logic         original_op_read;
  logic [8:0]   original_op_address;
  logic         original_op_even;
  logic         original_op_odd;
  logic         original_check_first;
  logic         original_check_second;
  logic         original_check_even;
  logic         original_check_odd;
  logic [2:0]   original_tag_element;
  logic         original_tag_background;
  logic [8:0]   original_tag_address;
  logic         original_line_pick;
  logic         original_line_capture;
  logic         original_result_done;
  logic         original_result_refused;
  logic         original_result_check;
  logic         original_result_first_valid;
  logic [2:0]   original_result_first_sram;
  logic [2:0]   original_result_first_element;
  logic         original_result_first_background;
  logic [8:0]   original_result_first_address;
  logic [5:0]   original_pin_men;
  logic [5:0]   original_pin_wen;
  logic [5:0]   original_pin_ren;
  logic [53:0]  original_pin_address;
  logic [383:0] original_pin_data;
  logic [5:0]   original_fail_pulse;
  logic [5:0]   original_result_fail;
  logic [17:0]  original_result_element;
  logic [5:0]   original_result_background;
  logic [53:0]  original_result_address;

  logic         mutant_bist_ack;
  logic         mutant_hold_heads;
  logic         mutant_bist_active;
  logic         mutant_bist_clk;
  logic         mutant_bist_en;
  logic         mutant_clear_request;
  logic         mutant_op_first;
  logic         mutant_op_second;
  logic         mutant_op_write;
  logic         mutant_op_read;
  logic [8:0]   mutant_op_address;
  logic         mutant_op_even;
  logic         mutant_op_odd;
  logic         mutant_check_first;
  logic         mutant_check_second;
  logic         mutant_check_even;
  logic         mutant_check_odd;
  logic [2:0]   mutant_tag_element;
  logic         mutant_tag_background;
  logic [8:0]   mutant_tag_address;
  logic         mutant_line_pick;
  logic         mutant_line_capture;
  logic         mutant_result_done;
  logic         mutant_result_refused;
  logic         mutant_result_check;
  logic         mutant_result_first_valid;
  logic [2:0]   mutant_result_first_sram;
  logic [2:0]   mutant_result_first_element;
  logic         mutant_result_first_background;
  logic [8:0]   mutant_result_first_address;
  logic [5:0]   mutant_pin_men;
  logic [5:0]   mutant_pin_wen;
  logic [5:0]   mutant_pin_ren;
  logic [53:0]  mutant_pin_address;
  logic [383:0] mutant_pin_data;
  logic [5:0]   mutant_fail_pulse;
  logic [5:0]   mutant_result_fail;
  logic [17:0]  mutant_result_element;
  logic [5:0]   mutant_result_background;
  logic [53:0]  mutant_result_address;

  mem_bist_system #(
    .MUTANT (1'b0)
  ) u_original (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .apb_running             (apb_running),
    .bist_req                (bist_req),
    .bist_check              (bist_check),
    .core_quiet              (core_quiet),
    .sram_data_out           (sram_data_out),
    .read_capture            (read_capture),
    .line_word               (line_word),
    .bist_ack                (original_bist_ack),
    .hold_heads              (original_hold_heads),
    .bist_active             (original_bist_active),
    .bist_clk                (original_bist_clk),
    .bist_en                 (original_bist_en),
    .clear_request           (original_clear_request),
    .op_first                (original_op_first),
    .op_second               (original_op_second),
    .op_write                (original_op_write),
    .op_read                 (original_op_read),
    .op_address              (original_op_address),
    .op_even                 (original_op_even),
    .op_odd                  (original_op_odd),
    .check_first             (original_check_first),
    .check_second            (original_check_second),
    .check_even              (original_check_even),
    .check_odd               (original_check_odd),
    .tag_element             (original_tag_element),
    .tag_background          (original_tag_background),
    .tag_address             (original_tag_address),
    .line_pick               (original_line_pick),
    .line_capture            (original_line_capture),
    .result_done             (original_result_done),
    .result_refused          (original_result_refused),
    .result_check            (original_result_check),
    .result_first_valid      (original_result_first_valid),
    .result_first_sram       (original_result_first_sram),
    .result_first_element    (original_result_first_element),
    .result_first_background (original_result_first_background),
    .result_first_address    (original_result_first_address),
    .pin_men                 (original_pin_men),
    .pin_wen                 (original_pin_wen),
    .pin_ren                 (original_pin_ren),
    .pin_address             (original_pin_address),
    .pin_data                (original_pin_data),
    .fail_pulse              (original_fail_pulse),
    .result_fail             (original_result_fail),
    .result_element          (original_result_element),
    .result_background       (original_result_background),
    .result_address          (original_result_address)
  );

  mem_bist_system #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .apb_running             (apb_running),
    .bist_req                (bist_req),
    .bist_check              (bist_check),
    .core_quiet              (core_quiet),
    .sram_data_out           (sram_data_out),
    .read_capture            (read_capture),
    .line_word               (line_word),
    .bist_ack                (mutant_bist_ack),
    .hold_heads              (mutant_hold_heads),
    .bist_active             (mutant_bist_active),
    .bist_clk                (mutant_bist_clk),
    .bist_en                 (mutant_bist_en),
    .clear_request           (mutant_clear_request),
    .op_first                (mutant_op_first),
    .op_second               (mutant_op_second),
    .op_write                (mutant_op_write),
    .op_read                 (mutant_op_read),
    .op_address              (mutant_op_address),
    .op_even                 (mutant_op_even),
    .op_odd                  (mutant_op_odd),
    .check_first             (mutant_check_first),
    .check_second            (mutant_check_second),
    .check_even              (mutant_check_even),
    .check_odd               (mutant_check_odd),
    .tag_element             (mutant_tag_element),
    .tag_background          (mutant_tag_background),
    .tag_address             (mutant_tag_address),
    .line_pick               (mutant_line_pick),
    .line_capture            (mutant_line_capture),
    .result_done             (mutant_result_done),
    .result_refused          (mutant_result_refused),
    .result_check            (mutant_result_check),
    .result_first_valid      (mutant_result_first_valid),
    .result_first_sram       (mutant_result_first_sram),
    .result_first_element    (mutant_result_first_element),
    .result_first_background (mutant_result_first_background),
    .result_first_address    (mutant_result_first_address),
    .pin_men                 (mutant_pin_men),
    .pin_wen                 (mutant_pin_wen),
    .pin_ren                 (mutant_pin_ren),
    .pin_address             (mutant_pin_address),
    .pin_data                (mutant_pin_data),
    .fail_pulse              (mutant_fail_pulse),
    .result_fail             (mutant_result_fail),
    .result_element          (mutant_result_element),
    .result_background       (mutant_result_background),
    .result_address          (mutant_result_address)
  );

  // controller outputs
  always_comb begin
    assert (mutant_bist_ack == original_bist_ack);
    assert (mutant_hold_heads == original_hold_heads);
    assert (mutant_bist_active == original_bist_active);
    assert (mutant_bist_clk == original_bist_clk);
    assert (mutant_bist_en == original_bist_en);
    assert (mutant_op_first == original_op_first);
    assert (mutant_op_second == original_op_second);
    assert (mutant_op_write == original_op_write);
    assert (mutant_op_read == original_op_read);
    assert (mutant_op_address == original_op_address);
    assert (mutant_op_even == original_op_even);
    assert (mutant_op_odd == original_op_odd);
    assert (mutant_check_first == original_check_first);
    assert (mutant_check_second == original_check_second);
    assert (mutant_check_even == original_check_even);
    assert (mutant_check_odd == original_check_odd);
    assert (mutant_tag_element == original_tag_element);
    assert (mutant_tag_background == original_tag_background);
    assert (mutant_tag_address == original_tag_address);
    assert (mutant_line_pick == original_line_pick);
    assert (mutant_line_capture == original_line_capture);
    assert (mutant_result_done == original_result_done);
    assert (mutant_result_refused == original_result_refused);
    assert (mutant_result_check == original_result_check);
    assert (mutant_result_first_valid == original_result_first_valid);
    assert (mutant_result_first_sram == original_result_first_sram);
    assert (mutant_result_first_element == original_result_first_element);
    assert (mutant_result_first_background == original_result_first_background);
    assert (mutant_result_first_address == original_result_first_address);
  end

  // compare unit outputs
  always_comb begin
    assert (mutant_pin_men == original_pin_men);
    assert (mutant_pin_wen == original_pin_wen);
    assert (mutant_pin_ren == original_pin_ren);
    assert (mutant_pin_address == original_pin_address);
    assert (mutant_pin_data == original_pin_data);
    assert (mutant_fail_pulse == original_fail_pulse);
    assert (mutant_result_fail == original_result_fail);
    assert (mutant_result_element == original_result_element);
    assert (mutant_result_background == original_result_background);
    assert (mutant_result_address == original_result_address);
  end

  // controller state
  always_comb begin
    assert (u_mutant.g_control.u_bist.state == u_original.g_control.u_bist.state);
    assert (u_mutant.g_control.u_bist.hold == u_original.g_control.u_bist.hold);
    assert (u_mutant.g_control.u_bist.aborting == u_original.g_control.u_bist.aborting);
    assert (u_mutant.g_control.u_bist.drain_count == u_original.g_control.u_bist.drain_count);
    assert (u_mutant.g_control.u_bist.quiet == u_original.g_control.u_bist.quiet);
    assert (u_mutant.g_control.u_bist.u_req_sync.stage1 == u_original.g_control.u_bist.u_req_sync.stage1);
    assert (u_mutant.g_control.u_bist.u_req_sync.stage2 == u_original.g_control.u_bist.u_req_sync.stage2);
    assert (u_mutant.g_control.u_bist.u_bist_gate.enable_latched
            == u_original.g_control.u_bist.u_bist_gate.enable_latched);
    assert (u_mutant.g_control.u_bist.group == u_original.g_control.u_bist.group);
    assert (u_mutant.g_control.u_bist.background == u_original.g_control.u_bist.background);
    assert (u_mutant.g_control.u_bist.element == u_original.g_control.u_bist.element);
    assert (u_mutant.g_control.u_bist.address == u_original.g_control.u_bist.address);
    assert (u_mutant.g_control.u_bist.phase == u_original.g_control.u_bist.phase);
    assert (u_mutant.g_control.u_bist.element_stage[0] == u_original.g_control.u_bist.element_stage[0]);
    assert (u_mutant.g_control.u_bist.background_stage[0] == u_original.g_control.u_bist.background_stage[0]);
    assert (u_mutant.g_control.u_bist.even_stage[1] == u_original.g_control.u_bist.even_stage[1]);
    assert (u_mutant.g_control.u_bist.odd_stage[1] == u_original.g_control.u_bist.odd_stage[1]);
  end

  for (genvar s = 1; s <= 4; s++) begin : g_stage
    always_comb begin
      assert (u_mutant.g_control.u_bist.read_stage[s] == u_original.g_control.u_bist.read_stage[s]);
      assert (u_mutant.g_control.u_bist.group_stage[s] == u_original.g_control.u_bist.group_stage[s]);
      assert (u_mutant.g_control.u_bist.element_stage[s] == u_original.g_control.u_bist.element_stage[s]);
      assert (u_mutant.g_control.u_bist.background_stage[s]
              == u_original.g_control.u_bist.background_stage[s]);
      assert (u_mutant.g_control.u_bist.address_stage[s] == u_original.g_control.u_bist.address_stage[s]);
    end
  end

  // compare unit state, apart from the clear flop
  for (genvar k = 0; k < 4; k++) begin : g_sort_state
    always_comb begin
      assert (u_mutant.g_sort[k].u_cmp.word == u_original.g_sort[k].u_cmp.word);
      assert (u_mutant.g_sort[k].u_cmp.check == u_original.g_sort[k].u_cmp.check);
      assert (u_mutant.g_sort[k].u_cmp.expected_even == u_original.g_sort[k].u_cmp.expected_even);
      assert (u_mutant.g_sort[k].u_cmp.expected_odd == u_original.g_sort[k].u_cmp.expected_odd);
    end
  end

  always_comb begin
    assert (u_mutant.u_line_cmp.check == u_original.u_line_cmp.check);
    assert (u_mutant.u_line_cmp.expected_even == u_original.u_line_cmp.expected_even);
    assert (u_mutant.u_line_cmp.expected_odd == u_original.u_line_cmp.expected_odd);
  end

  // clear request and clear flops
  logic       aborting;
  logic [2:0] drain_count;

  assign aborting = u_original.g_control.u_bist.aborting;
  assign drain_count = u_original.g_control.u_bist.drain_count;

  always_comb begin
    assert (mutant_clear_request == original_clear_request
            || (aborting && (drain_count == 3'd4 || drain_count == 3'd3)));
    assert (!aborting || drain_count < 3'd3 || original_clear_request);
  end

  for (genvar k = 0; k < 4; k++) begin : g_sort_clear
    always_comb begin
      assert (u_mutant.g_sort[k].u_cmp.clear == u_original.g_sort[k].u_cmp.clear
              || (aborting && (drain_count == 3'd3 || drain_count == 3'd2)));
      assert (!aborting || drain_count < 3'd2 || drain_count > 3'd4 || u_original.g_sort[k].u_cmp.clear);
    end
  end

  always_comb begin
    assert (u_mutant.u_line_cmp.clear == u_original.u_line_cmp.clear
            || (aborting && (drain_count == 3'd3 || drain_count == 3'd2)));
    assert (!aborting || drain_count < 3'd2 || drain_count > 3'd4 || u_original.u_line_cmp.clear);
  end

  // invariants of an abort's drain
  // The abort edge clears every read stage, so from the next edge no unit is checking, and once the
  // clear has reached the units their results stay zero.
  always_comb begin
    assert (!aborting || (u_original.g_control.u_bist.state == DRAIN && drain_count <= 3'd5));
    assert (!aborting || !original_op_read);
  end

  for (genvar s = 1; s <= 4; s++) begin : g_stage_idle
    always_comb begin
      assert (!aborting || !u_original.g_control.u_bist.read_stage[s]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sort_idle
    always_comb begin
      assert (!aborting || drain_count > 3'd4 || u_original.g_sort[k].u_cmp.check == '0);
      assert (!aborting || drain_count > 3'd3 || (original_fail_pulse[k] == 1'b0
              && original_result_fail[k] == 1'b0 && original_result_element[3*k +: 3] == 3'd0
              && original_result_background[k] == 1'b0 && original_result_address[9*k +: 9] == 9'd0));
    end
  end

  always_comb begin
    assert (!aborting || drain_count > 3'd4 || u_original.u_line_cmp.check == '0);
    assert (!aborting || drain_count > 3'd3 || (original_fail_pulse[5:4] == 2'b00
            && original_result_fail[5:4] == 2'b00 && original_result_element[17:12] == 6'd0
            && original_result_background[5:4] == 2'b00 && original_result_address[53:36] == 18'd0));
  end

endmodule
