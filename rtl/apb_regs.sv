// APB register file in pclk: configuration, commands, status and the counter window.
// Each access is answered from registers at the edge after psel is first seen, and a counter read
// waits three more cycles so that a core reset during the read reaches us through the synchronizer.
// The configuration goes to clk_core by a four-phase request with cfg_word held still, and the
// counters come back the same way through the snapshot request.
module apb_regs #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic         pclk,
  input  logic         presetn_n,
  input  logic         scan_en,
  input  logic         rst_core_pin,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         cfg_req,
  output logic [175:0] cfg_word,
  input  logic         cfg_ack,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [191:0] snap_bank,
  input  logic         status_loaded,
  input  logic         status_idle,

  // memory test
  output logic         bist_req,
  output logic         bist_check,
  input  logic         bist_ack,
  input  logic         bist_done,
  input  logic         bist_refused,
  input  logic         bist_checked,
  input  logic [5:0]   bist_fail,
  input  logic [17:0]  bist_element,
  input  logic [5:0]   bist_background,
  input  logic [53:0]  bist_address,
  input  logic         bist_first_valid,
  input  logic [2:0]   bist_first_sram,
  input  logic [2:0]   bist_first_element,
  input  logic         bist_first_background,
  input  logic [8:0]   bist_first_address
);

  localparam logic [31:0] ID_VALUE = {24'h484D52, 8'(WINDOW_DEPTH)};

  // configuration register index, address 0x010 + 4 index
  localparam int HEAD_ENABLE = 0;
  localparam int GAP_LIMIT = 1;
  localparam int QUALITY_THRESHOLD = 2;
  localparam int PRIORITY = 3;
  localparam int GAIN0 = 4;
  localparam int OFFSET0 = 5;

  // synchronizers
  // The core reset synchronizer starts in "core in reset", so nothing is requested before the
  // pin has really been seen high.
  logic core_running;
  logic cfg_ack_seen;
  logic snap_ack_seen;
  logic loaded_seen;
  logic idle_seen;
  logic bist_ack_seen;

  // Resets to "running", so an automatic copy after presetn is owed from the first cycle and a
  // configuration write cannot slip in ahead of it. A core that really is in reset shows two cycles later.
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (rst_core_pin),
    .q     (core_running)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_loaded_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (status_loaded),
    .q     (loaded_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_idle_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (status_idle),
    .q     (idle_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_bist_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_n),
    .d     (bist_ack),
    .q     (bist_ack_seen)
  );

  // address decode
  logic [3:0]  word;
  logic        low_page;
  logic        counter_page;
  logic        id_hit;
  logic        ctrl_hit;
  logic        status_hit;
  logic        cfg_hit;
  logic        counter_hit;
  logic        bist_page;
  logic        bist_ctrl_hit;
  logic        bist_status_hit;
  logic        bist_result_hit;
  logic        bist_hit;
  logic [11:0] cfg_select;

  assign word = paddr[5:2];
  assign low_page = paddr[11:6] == 6'd0;
  assign counter_page = paddr[11:6] == 6'b000100;
  assign id_hit = low_page && word == 4'd0;
  assign ctrl_hit = low_page && word == 4'd1;
  assign status_hit = low_page && word == 4'd2;
  assign cfg_hit = low_page && word[3:2] != 2'd0;
  assign counter_hit = counter_page && word <= 4'd10;
  assign bist_page = paddr[11:6] == 6'b001000;
  assign bist_ctrl_hit = bist_page && word == 4'd0;
  assign bist_status_hit = bist_page && word == 4'd1;
  assign bist_result_hit = bist_page && word >= 4'd2 && word <= 4'd8;
  assign bist_hit = bist_ctrl_hit || bist_status_hit || bist_result_hit;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      cfg_select[i] = cfg_hit && word == 4'(i + 4);
    end
  end

  // transfer state
  logic        active;
  logic [1:0]  wait_count;
  logic        read_failed;
  logic [11:0] cfg_strobe;
  logic        update_strobe;
  logic        snapshot_strobe;
  logic        bist_strobe;
  logic        start;
  logic        complete;

  assign start = !active && psel;
  assign complete = active && pready && psel && penable;

  // handshake state
  logic dirty;
  logic copy_needed;
  logic update_pending;
  logic update_requested;
  logic snap_pending;
  logic snap_valid;
  logic copy_owed;
  logic bist_busy;
  logic bist_answered;

  // access checks
  logic counter_readable;
  logic access_error;
  logic read_ok;

  assign counter_readable = core_running && !snap_pending;

  assign access_error = !(id_hit || ctrl_hit || status_hit || cfg_hit || counter_hit || bist_hit)
                     || (pwrite && (id_hit || status_hit || counter_hit || bist_status_hit || bist_result_hit))
                     || (pwrite && cfg_hit && copy_owed)
                     || (pwrite && ctrl_hit && pwdata[1] && !core_running)
                     || (pwrite && bist_ctrl_hit && pwdata[0] && (bist_busy || !core_running))
                     || (!pwrite && bist_result_hit && bist_busy);

  assign read_ok = !pwrite && !access_error && (!counter_hit || counter_readable);

  // configuration registers
  logic [3:0]  head_enable;
  logic [19:0] gap_limit;
  logic [7:0]  quality_threshold;
  logic [7:0]  head_priority;
  logic [11:0] cfg_write;
  logic [31:0] register_view [16];

  assign cfg_write = complete ? cfg_strobe : 12'd0;

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      head_enable <= 4'h0;
      quality_threshold <= 8'h00;
      head_priority <= 8'hE4;
    end else begin
      if (cfg_write[HEAD_ENABLE]) begin
        head_enable <= pwdata[3:0];
      end
      if (cfg_write[QUALITY_THRESHOLD]) begin
        quality_threshold <= pwdata[7:0];
      end
      if (cfg_write[PRIORITY]) begin
        head_priority <= pwdata[7:0];
      end
    end
  end

  logic gap_clk;

  clock_gate u_gap_gate (
    .clk         (pclk),
    .enable      (cfg_write[GAP_LIMIT]),
    .test_enable (scan_en),
    .gclk        (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge presetn_n) begin
    if (!presetn_n) begin
      gap_limit <= 20'h00200;
    end else begin
      gap_limit <= pwdata[19:0];
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_head
    logic        gain_clk;
    logic        offset_clk;
    logic [17:0] gain;
    logic [15:0] offset;

    clock_gate u_gain_gate (
      .clk         (pclk),
      .enable      (cfg_write[GAIN0 + 2 * h]),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge presetn_n) begin
      if (!presetn_n) begin
        gain <= 18'h10000;
      end else begin
        gain <= pwdata[17:0];
      end
    end

    clock_gate u_offset_gate (
      .clk         (pclk),
      .enable      (cfg_write[OFFSET0 + 2 * h]),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge presetn_n) begin
      if (!presetn_n) begin
        offset <= 16'h0000;
      end else begin
        offset <= pwdata[15:0];
      end
    end

    assign cfg_word[40 + 18 * h +: 18] = gain;
    assign cfg_word[112 + 16 * h +: 16] = offset;
    assign register_view[8 + 2 * h] = {14'd0, gain};
    assign register_view[9 + 2 * h] = {16'd0, offset};
  end

  assign cfg_word[3:0] = head_enable;
  assign cfg_word[23:4] = gap_limit;
  assign cfg_word[31:24] = quality_threshold;
  assign cfg_word[39:32] = head_priority;

  // read data
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [31:0] counter_view [16];
  logic [31:0] bist_value;
  logic [31:0] bist_view [16];
  logic        bist_shown;

  assign status_value = {25'd0, snap_valid, idle_seen, loaded_seen, dirty, !core_running, snap_pending,
                         copy_owed};

  assign register_view[0] = ID_VALUE;
  assign register_view[1] = 32'd0;
  assign register_view[2] = status_value;
  assign register_view[3] = 32'd0;
  assign register_view[4] = {28'd0, head_enable};
  assign register_view[5] = {12'd0, gap_limit};
  assign register_view[6] = {24'd0, quality_threshold};
  assign register_view[7] = {24'd0, head_priority};

  for (genvar k = 0; k < 16; k++) begin : g_counter_view
    if (k < 10) begin : g_short
      assign counter_view[k] = {16'd0, snap_bank[16 * k +: 16]};
    end else if (k == 10) begin : g_nodata
      assign counter_view[k] = snap_bank[191:160];
    end else begin : g_none
      assign counter_view[k] = 32'd0;
    end
  end

  // The results come straight from clk_core registers, which hold still while BUSY is low.
  assign bist_shown = !bist_busy && bist_answered;

  assign bist_view[0] = 32'd0;
  assign bist_view[1] = {18'd0, bist_fail, 3'd0, bist_checked, bist_done && !(|bist_fail), bist_refused,
                         bist_done, 1'b0} & {32{bist_shown}} | {31'd0, bist_busy};
  assign bist_view[2] = {bist_first_valid, 4'd0, bist_first_sram, 5'd0, bist_first_element, 3'd0,
                         bist_first_background, 3'd0, bist_first_address} & {32{bist_shown}};

  for (genvar k = 0; k < 16; k++) begin : g_bist_view
    if (k >= 3 && k < 9) begin : g_sram
      assign bist_view[k] = {bist_fail[k-3], 12'd0, bist_element[3*(k-3) +: 3], 3'd0, bist_background[k-3],
                             3'd0, bist_address[9*(k-3) +: 9]} & {32{bist_shown}};
    end else if (k >= 9) begin : g_none
      assign bist_view[k] = 32'd0;
    end
  end

  assign register_value = register_view[word];
  assign counter_value = counter_view[word];
  assign bist_value = bist_view[word];

  // response
  // A counter read fails if the core reset is seen at the start or in any wait state; the
  // bank is sampled at the start, so three wait states cover the two synchronizer stages.
  logic        counter_final;
  logic        counter_fail;
  logic        prdata_load;
  logic        prdata_clk;
  logic [31:0] prdata_next;

  assign counter_final = active && wait_count == 2'd1;
  assign counter_fail = read_failed || !core_running;

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      active <= 1'b0;
      wait_count <= 2'd0;
      read_failed <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      cfg_strobe <= 12'd0;
      update_strobe <= 1'b0;
      snapshot_strobe <= 1'b0;
      bist_strobe <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      if (!pwrite && counter_hit) begin
        wait_count <= 2'd3;
        read_failed <= !counter_readable;
      end else begin
        pready <= 1'b1;
        pslverr <= access_error;
        if (pwrite && !access_error) begin
          cfg_strobe <= cfg_select;
          update_strobe <= ctrl_hit && pwdata[0] && !copy_owed;
          snapshot_strobe <= ctrl_hit && pwdata[1] && !snap_pending;
          bist_strobe <= bist_ctrl_hit && pwdata[0];
        end
      end
    end else if (active && wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
      read_failed <= counter_fail;
      if (counter_final) begin
        pready <= 1'b1;
        pslverr <= counter_fail;
      end
    end else if (complete) begin
      active <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      cfg_strobe <= 12'd0;
      update_strobe <= 1'b0;
      snapshot_strobe <= 1'b0;
      bist_strobe <= 1'b0;
    end
  end

  assign prdata_load = start || (counter_final && counter_fail);
  assign prdata_next = (start && read_ok) ? (counter_hit ? counter_value : bist_page ? bist_value : register_value)
                                          : 32'd0;

  clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (prdata_load),
    .test_enable (scan_en),
    .gclk        (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge presetn_n) begin
    if (!presetn_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= prdata_next;
    end
  end

  // configuration handshake
  // The automatic copy waits while a configuration write is being answered, so it never starts
  // between the check of UPDATE_PENDING and the write itself.
  logic cfg_write_busy;
  logic auto_copy;
  logic cfg_done;

  assign cfg_write_busy = (|cfg_strobe) || (start && pwrite && cfg_hit);
  assign auto_copy = copy_needed && !dirty && !cfg_write_busy;
  assign cfg_done = cfg_req && cfg_ack_seen;

  // a copy is owed once it is requested, or automatically while the core runs
  assign copy_owed = update_pending || (copy_needed && !dirty && core_running);

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      dirty <= 1'b0;
    end else if (|cfg_write) begin
      dirty <= 1'b1;
    end else if (complete && update_strobe) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      copy_needed <= 1'b1;
      update_pending <= 1'b0;
      update_requested <= 1'b0;
      cfg_req <= 1'b0;
    end else if (!core_running) begin
      // Only a copy requested by UPDATE stays owed through a core reset, including an UPDATE taken
      // during it; it is requested again once the core runs. An automatic copy is dropped and owed
      // again once the core runs, unless the dirty flag holds it back.
      copy_needed <= 1'b1;
      cfg_req <= 1'b0;
      if (complete && update_strobe) begin
        update_pending <= 1'b1;
        update_requested <= 1'b1;
      end else if (!update_requested) begin
        update_pending <= 1'b0;
      end
    end else if (cfg_done) begin
      copy_needed <= 1'b0;
      update_pending <= 1'b0;
      update_requested <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      if (complete && update_strobe) begin
        update_pending <= 1'b1;
        update_requested <= 1'b1;
      end else if (auto_copy) begin
        update_pending <= 1'b1;
      end
      if (update_pending && !cfg_req && !cfg_ack_seen) begin
        cfg_req <= 1'b1;
      end
    end
  end

  // snapshot handshake
  logic snap_done;

  assign snap_done = snap_req && snap_ack_seen;

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
      snap_valid <= 1'b0;
    end else if (!core_running) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snap_done) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
      snap_valid <= 1'b1;
    end else begin
      if (complete && snapshot_strobe) begin
        snap_pending <= 1'b1;
      end
      if (snap_pending && !snap_req && !snap_ack_seen) begin
        snap_req <= 1'b1;
      end
    end
  end

  // memory test handshake
  // BUSY covers the whole four-phase cycle, so a new start cannot meet the previous acknowledge.
  logic bist_waiting;

  always_ff @(posedge pclk or negedge presetn_n) begin
    if (!presetn_n) begin
      bist_busy <= 1'b0;
      bist_req <= 1'b0;
      bist_check <= 1'b0;
      bist_waiting <= 1'b0;
      bist_answered <= 1'b0;
    end else if (!core_running) begin
      bist_busy <= 1'b0;
      bist_req <= 1'b0;
      bist_waiting <= 1'b0;
      bist_answered <= 1'b0;
    end else if (complete && bist_strobe) begin
      bist_busy <= 1'b1;
      bist_check <= pwdata[1];
      bist_answered <= 1'b0;
    end else if (bist_req) begin
      if (bist_ack_seen) begin
        bist_req <= 1'b0;
        bist_waiting <= 1'b1;
        bist_answered <= 1'b1;
      end
    end else if (bist_waiting) begin
      if (!bist_ack_seen) begin
        bist_busy <= 1'b0;
        bist_waiting <= 1'b0;
      end
    end else if (bist_busy && !bist_ack_seen) begin
      bist_req <= 1'b1;
    end
  end

endmodule
