// Memory BIST controller: runs a March C- over the six SRAMs through their BIST ports. A start request
// holds the heads, waits two cycles and judges the core idle; an idle core is tested with the heads held,
// a busy one is refused at once. Each operation is broadcast from central registers to the compare units,
// which register it again at the SRAM pins and report failing reads back; we keep the first of the test.
module mem_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_running,

  // start handshake
  input  logic        bist_req,
  input  logic        bist_check,
  output logic        bist_ack,

  // core interlock
  input  logic        core_quiet,
  output logic        hold_heads,
  output logic        bist_active,

  // broadcast to the compare units
  output logic        bist_clk,
  output logic        bist_en,
  output logic        clear_request,
  output logic        op_first,
  output logic        op_second,
  output logic        op_write,
  output logic        op_read,
  output logic [8:0]  op_address,
  output logic        op_even,
  output logic        op_odd,
  output logic        check_first,
  output logic        check_second,
  output logic        check_even,
  output logic        check_odd,
  output logic [2:0]  tag_element,
  output logic        tag_background,
  output logic [8:0]  tag_address,
  output logic        line_pick,
  output logic        line_capture,
  input  logic [5:0]  fail_pulse,

  // results
  output logic        result_done,
  output logic        result_refused,
  output logic        result_check,
  output logic        result_first_valid,
  output logic [2:0]  result_first_sram,
  output logic [2:0]  result_first_element,
  output logic        result_first_background,
  output logic [8:0]  result_first_address
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SETTLE,
    JUDGE,
    RUN,
    DRAIN,
    ANSWER
  } bist_state_t;

  bist_state_t state;
  logic        req_seen;

  sync_2ff #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_seen)
  );

  // clock gate
  assign bist_active = req_seen || state != IDLE;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // control
  logic       start_seen;
  logic       abort;
  logic       quiet;
  logic       hold;
  logic       aborting;
  logic [2:0] drain_count;
  logic       last_op;

  assign start_seen = state == IDLE && req_seen && !bist_ack && apb_running;
  assign abort = state != IDLE && !apb_running && !(state == DRAIN && aborting);

  // The heads see the request combinationally, so their ready flops fall at the first edge after it.
  assign hold_heads = hold || start_seen;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= core_quiet;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold <= 1'b0;
      aborting <= 1'b0;
      drain_count <= 3'd0;
      bist_en <= 1'b0;
      bist_ack <= 1'b0;
    end else if (abort) begin
      state <= DRAIN;
      aborting <= 1'b1;
      drain_count <= 3'd5;
      bist_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_seen) begin
            state <= HOLD;
            hold <= 1'b1;
          end
        end
        HOLD: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= JUDGE;
        end
        JUDGE: begin
          if (quiet) begin
            state <= RUN;
            bist_en <= 1'b1;
          end else begin
            state <= ANSWER;
            hold <= 1'b0;
            bist_ack <= 1'b1;
          end
        end
        RUN: begin
          if (last_op) begin
            state <= DRAIN;
            drain_count <= 3'd5;
          end
        end
        DRAIN: begin
          // the last operation reaches the pins two cycles after it leaves the central registers
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd3) begin
            bist_en <= 1'b0;
          end
          if (drain_count == 3'd0) begin
            if (aborting) begin
              state <= IDLE;
            end else begin
              state <= ANSWER;
              bist_ack <= 1'b1;
            end
            hold <= 1'b0;
            aborting <= 1'b0;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            bist_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The compare units register this once more, so it leads the judging edge by a cycle. After an
  // abort it stays up until the reads in flight have been compared.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= (state == SETTLE && !abort) || abort || (aborting && drain_count >= 3'd4);
    end
  end

  // march sequence
  logic       group;
  logic       background;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;
  logic       down;
  logic       two_ops;
  logic       step_read;
  logic       step_value;
  logic       element_end;

  assign down = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign step_read = element != 3'd0 && !phase;
  assign step_value = step_read ^ element[0];
  assign element_end = (!two_ops || phase) && address == (down ? 9'd0 : 9'd511);
  assign last_op = element_end && element == 3'd5 && background && group;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
    end else if (state != RUN || abort) begin
      group <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
    end else if (two_ops && !phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (!element_end) begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else begin
        element <= 3'd0;
        address <= 9'd0;
        background <= !background;
        group <= group ^ background;
      end
    end
  end

  // central operation registers
  // Checkerboard bit i at address a is i[0] XOR a[0], so the even and odd bits each take one value.
  logic issue;

  assign issue = state == RUN && !abort;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_first <= 1'b0;
      op_second <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_address <= 9'd0;
      op_even <= 1'b0;
      op_odd <= 1'b0;
    end else begin
      op_first <= issue && !group;
      op_second <= issue && group;
      op_write <= issue && !step_read;
      op_read <= issue && step_read;
      op_address <= address;
      op_even <= step_value ^ (background && address[0]);
      op_odd <= step_value ^ (background && !address[0]);
    end
  end

  // read tags, one stage per cycle from the central registers to the compare
  logic       read_stage [1:4];
  logic       group_stage [1:4];
  logic [2:0] element_stage [0:4];
  logic       background_stage [0:4];
  logic [8:0] address_stage [1:4];
  logic       even_stage [1:2];
  logic       odd_stage [1:2];

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_stage[0] <= 3'd0;
      background_stage[0] <= 1'b0;
    end else begin
      element_stage[0] <= element;
      background_stage[0] <= background;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        read_stage[s] <= 1'b0;
        group_stage[s] <= 1'b0;
        element_stage[s] <= 3'd0;
        background_stage[s] <= 1'b0;
        address_stage[s] <= 9'd0;
      end
      for (int s = 1; s <= 2; s++) begin
        even_stage[s] <= 1'b0;
        odd_stage[s] <= 1'b0;
      end
    end else begin
      read_stage[1] <= op_read && !abort;
      group_stage[1] <= op_second;
      element_stage[1] <= element_stage[0];
      background_stage[1] <= background_stage[0];
      address_stage[1] <= op_address;
      even_stage[1] <= op_even;
      odd_stage[1] <= op_odd;
      for (int s = 2; s <= 4; s++) begin
        read_stage[s] <= read_stage[s-1] && !abort;
        group_stage[s] <= group_stage[s-1];
        element_stage[s] <= element_stage[s-1];
        background_stage[s] <= background_stage[s-1];
        address_stage[s] <= address_stage[s-1];
      end
      even_stage[2] <= even_stage[1];
      odd_stage[2] <= odd_stage[1];
    end
  end

  // stage 2: the read word is on the pins and is captured at the end of the cycle
  assign line_pick = group_stage[1];
  assign line_capture = read_stage[2];
  assign check_first = read_stage[2] && !group_stage[2];
  assign check_second = read_stage[2] && group_stage[2];
  assign check_even = even_stage[2] ^ result_check;
  assign check_odd = odd_stage[2] ^ result_check;

  // stage 3: compare in the units, stage 4: their fail pulses
  assign tag_element = element_stage[3];
  assign tag_background = background_stage[3];
  assign tag_address = address_stage[3];

  // results
  logic       judge;
  logic       clear;
  logic [2:0] lowest;

  assign judge = state == JUDGE && !abort;
  assign clear = judge || abort || (state == DRAIN && aborting);

  always_comb begin
    lowest = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (fail_pulse[k]) begin
        lowest = 3'(k);
      end
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_refused <= 1'b0;
      result_check <= 1'b0;
    end else if (clear) begin
      result_done <= 1'b0;
      result_refused <= judge && !quiet;
      result_check <= judge && quiet && bist_check;
    end else if (state == DRAIN && drain_count == 3'd0) begin
      result_done <= 1'b1;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_first_valid <= 1'b0;
      result_first_sram <= 3'd0;
      result_first_element <= 3'd0;
      result_first_background <= 1'b0;
      result_first_address <= 9'd0;
    end else if (clear) begin
      result_first_valid <= 1'b0;
      result_first_sram <= 3'd0;
      result_first_element <= 3'd0;
      result_first_background <= 1'b0;
      result_first_address <= 9'd0;
    end else if (!result_first_valid && (|fail_pulse)) begin
      result_first_valid <= 1'b1;
      result_first_sram <= lowest;
      result_first_element <= element_stage[4];
      result_first_background <= background_stage[4];
      result_first_address <= address_stage[4];
    end
  end

endmodule
