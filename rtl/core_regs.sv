// Core side of the register crossing: shadow configuration, event counters and the snapshot bank.
// A synchronized copy request is served in one edge while the walker is idle, and the new
// configuration counts as loaded only after a four-cycle guard window without an APB reset.
// A snapshot request copies every counter into the bank at one edge; both requests are four-phase.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         presetn_pin,
  input  logic         cfg_req,
  input  logic [175:0] cfg_word,
  output logic         cfg_ack,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [191:0] snap_bank,
  input  logic         core_idle,
  input  logic         bist_active,
  output logic         apb_running,
  output logic         status_loaded,
  output logic         status_idle,
  output logic [3:0]   cfg_head_enable,
  output logic [19:0]  cfg_gap_limit,
  output logic [7:0]   cfg_quality_threshold,
  output logic [7:0]   cfg_priority,
  output logic [71:0]  cfg_gain,
  output logic [63:0]  cfg_offset,
  output logic         cfg_loaded,
  output logic         copy_pending,
  input  logic [3:0]   ev_drop_displaced,
  input  logic [3:0]   ev_drop_overflow,
  input  logic         ev_line_started,
  input  logic         ev_line_sent,
  input  logic         ev_nodata_column
);

  // same values as the APB registers after presetn: heads disabled
  localparam logic [175:0] SHADOW_RESET = {{4{16'h0000}}, {4{18'h10000}}, 8'hE4, 8'h00, 20'h00200, 4'h0};

  // synchronizers
  logic cfg_req_seen;
  logic snap_req_seen;

  sync_2ff #(.RESET_VALUE(1'b0)) u_presetn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn_pin),
    .q     (apb_running)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_seen)
  );

  // configuration copy
  logic cfg_take;

  assign copy_pending = cfg_req_seen && !cfg_ack;
  assign cfg_take = copy_pending && core_idle && apb_running && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (!apb_running) begin
      cfg_ack <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  logic         shadow_clk;
  logic [175:0] shadow;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= SHADOW_RESET;
    end else begin
      shadow <= cfg_word;
    end
  end

  assign cfg_head_enable = shadow[3:0];
  assign cfg_gap_limit = shadow[23:4];
  assign cfg_quality_threshold = shadow[31:24];
  assign cfg_priority = shadow[39:32];
  assign cfg_gain = shadow[111:40];
  assign cfg_offset = shadow[175:112];

  // guard window
  // The APB registers clear at once on presetn while our synchronizer needs up to three edges to
  // show it, so a copy is trusted only after four cycles without the APB domain seen in reset.
  // An aborted window leaves cfg_loaded low until a later copy completes.
  logic [2:0] guard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= 3'd0;
      cfg_loaded <= 1'b0;
    end else if (cfg_take) begin
      guard_count <= 3'd4;
      cfg_loaded <= 1'b0;
    end else if (guard_count != 3'd0) begin
      if (!apb_running) begin
        guard_count <= 3'd0;
      end else begin
        guard_count <= guard_count - 3'd1;
        cfg_loaded <= guard_count == 3'd1;
      end
    end
  end

  // event counters, laid out as the snapshot bank
  logic [15:0]  short_count [10];
  logic [9:0]   short_event;
  logic [31:0]  nodata_count;
  logic [191:0] counters;

  assign short_event = {ev_line_sent, ev_line_started, ev_drop_overflow, ev_drop_displaced};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        short_count[i] <= 16'd0;
      end
      nodata_count <= 32'd0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        short_count[i] <= short_count[i] + 16'(short_event[i]);
      end
      nodata_count <= nodata_count + 32'(ev_nodata_column);
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_counters
    assign counters[16 * i +: 16] = short_count[i];
  end

  assign counters[191:160] = nodata_count;

  // snapshot
  logic snap_take;
  logic snap_clk;

  assign snap_take = snap_req_seen && !snap_ack && apb_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (!apb_running) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_seen) begin
      snap_ack <= 1'b0;
    end
  end

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_bank <= 192'd0;
    end else begin
      snap_bank <= counters;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_loaded <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_loaded <= cfg_loaded;
      status_idle <= core_idle;
    end
  end

endmodule
