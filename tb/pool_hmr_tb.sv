// Self-checking top-level testbench of pool_hmr
`timescale 1ns/1ps

module pool_hmr_tb;
  import pool_hmr_model::*;

  typedef struct {
    logic [47:0] data;
    bit          last;
  } beat_t;

  // Shape of one generated profile
  typedef struct {
    int count;
    int first_x;
    int step_x;
    int jitter;
    int displace_percent;
    int displace_max;
    int z_start;
    int z_walk;
    int quality_low;
    int quality_high;
    int empty_percent;
    bit close_empty;
  } shape_t;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CTRL = 12'h004;
  localparam int ADDR_STATUS = 12'h008;
  localparam int ADDR_HEAD_ENABLE = 12'h010;
  localparam int ADDR_GAP_LIMIT = 12'h014;
  localparam int ADDR_QUALITY_THRESHOLD = 12'h018;
  localparam int ADDR_PRIORITY = 12'h01C;
  localparam int ADDR_GAIN = 12'h020;
  localparam int ADDR_OFFSET = 12'h024;
  localparam int ADDR_DROP_DISPLACED = 12'h100;
  localparam int ADDR_DROP_OVERFLOW = 12'h110;
  localparam int ADDR_PROFILES = 12'h120;
  localparam int ADDR_LINES = 12'h124;
  localparam int ADDR_NODATA_COLUMNS = 12'h128;
  localparam int ADDR_BIST_CTRL = 12'h200;
  localparam int ADDR_BIST_STATUS = 12'h204;
  localparam int ADDR_BIST_FIRST = 12'h208;
  localparam int ADDR_BIST_SRAM = 12'h20C;

  localparam int STATUS_UPDATE_PENDING = 0;
  localparam int STATUS_SNAPSHOT_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_CONFIG_DIRTY = 3;
  localparam int STATUS_CONFIG_LOADED = 4;
  localparam int STATUS_CORE_IDLE = 5;
  localparam int STATUS_SNAPSHOT_VALID = 6;

  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_REFUSED = 2;
  localparam int BIST_PASS = 3;
  localparam int BIST_CHECK = 4;
  localparam int BIST_OPERATION_CYCLES = 20480;

  // Run control

  string test_name;
  int unsigned seed;
  int errors;
  real core_period;
  real watchdog_ns;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Clocks
  // pclk starts at an offset that is no multiple of the clk_core period.

  logic clk_core;
  logic pclk;
  bit core_clock_run;
  longint core_cycle;
  longint apb_cycle;

  initial begin
    core_period = 8.33;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    core_clock_run = 1;
    forever begin
      #(core_period / 2.0);
      if (core_clock_run || clk_core)
        clk_core = ~clk_core;
    end
  end

  localparam real PCLK_PERIOD = 20.0;

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Design

  logic        rst_core_n;
  logic        presetn;
  logic [47:0] head_tdata [4];
  logic        head_tvalid [4];
  logic        head_tlast [4];
  wire         head_tready [4];
  wire  [63:0] line_tdata;
  wire         line_tvalid;
  wire         line_tlast;
  logic        line_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  pool_hmr dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .head0_tdata  (head_tdata[0]),
    .head0_tvalid (head_tvalid[0]),
    .head0_tlast  (head_tlast[0]),
    .head0_tready (head_tready[0]),
    .head1_tdata  (head_tdata[1]),
    .head1_tvalid (head_tvalid[1]),
    .head1_tlast  (head_tlast[1]),
    .head1_tready (head_tready[1]),
    .head2_tdata  (head_tdata[2]),
    .head2_tvalid (head_tvalid[2]),
    .head2_tlast  (head_tlast[2]),
    .head2_tready (head_tready[2]),
    .head3_tdata  (head_tdata[3]),
    .head3_tvalid (head_tvalid[3]),
    .head3_tlast  (head_tlast[3]),
    .head3_tready (head_tready[3]),
    .line_tdata   (line_tdata),
    .line_tvalid  (line_tvalid),
    .line_tlast   (line_tlast),
    .line_tready  (line_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Model state

  int window_depth;
  head_model heads [4];
  config_t apb_config;
  bit apb_dirty;
  config_t candidates [$];
  int lines_received;
  int lines_expected;
  longint line_start_cycles [$];
  longint line_end_cycles [$];
  logic [15:0] last_line [COLUMNS];
  int model_lines;
  int model_profiles;
  longint model_nodata;
  config_t last_match_config;
  logic [3:0] heads_off;
  config_t judged_configs [int];
  bit debug_lines;
  longint columns_with_data;

  // Reset tracking

  bit armed_core;
  bit armed_apb;
  int core_edges_in_reset;
  int core_edges_after_release;
  int apb_edges_in_reset;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n)
      core_edges_in_reset++;
    else
      core_edges_after_release++;
  end

  always @(posedge pclk) begin
    apb_cycle++;
    if (!presetn)
      apb_edges_in_reset++;
  end

  // Sources

  beat_t source_queue [4][$];
  beat_t source_beat [4];
  bit source_valid [4];
  bit source_fire [4];
  int source_gap_percent [4];
  bit source_pause [4];

  function automatic void source_clear(int h);
    source_queue[h].delete();
    source_valid[h] = 0;
    source_fire[h] = 0;
  endfunction

  function automatic void source_step(int h);
    if (source_fire[h]) begin
      void'(heads[h].accept(source_beat[h].data, source_beat[h].last));
      source_valid[h] = 0;
      source_fire[h] = 0;
    end
    if (!source_valid[h] && source_queue[h].size() > 0 && !source_pause[h] &&
        $urandom_range(99) >= source_gap_percent[h]) begin
      source_beat[h] = source_queue[h].pop_front();
      source_valid[h] = 1;
    end
    head_tvalid[h] = source_valid[h];
    head_tdata[h] = source_valid[h] ? source_beat[h].data : {$urandom, $urandom};
    head_tlast[h] = source_valid[h] ? source_beat[h].last : 1'($urandom);
    source_fire[h] = source_valid[h] && head_tready[h];
  endfunction

  // Sink

  logic [63:0] line_beats [LINE_BEATS];
  int line_beat_count;
  int sink_ready_percent;
  int sink_burst;
  bit sink_hold;
  int sink_stop_beat = -1;
  bit sink_fire;
  logic [63:0] sink_fire_data;
  bit sink_fire_last;
  bit sink_waiting;
  logic [63:0] sink_wait_data;
  bit sink_wait_last;
  int sink_burst_left;
  bit sink_burst_ready;

  function automatic bit sink_choose_ready();
    if (sink_hold || line_beat_count == sink_stop_beat)
      return 0;
    if (sink_burst > 0) begin
      if (sink_burst_left == 0) begin
        sink_burst_left = 1 + $urandom_range(sink_burst);
        sink_burst_ready = $urandom_range(99) < sink_ready_percent;
      end
      sink_burst_left--;
      return sink_burst_ready;
    end
    return $urandom_range(99) < sink_ready_percent;
  endfunction

  function automatic void sink_step();
    bit ready;
    if (sink_fire) begin
      if (line_beat_count == 0)
        line_start_cycles.push_back(core_cycle);
      line_beats[line_beat_count] = sink_fire_data;
      if (sink_fire_last != (line_beat_count == LINE_BEATS - 1))
        fail($sformatf("line_tlast %0d on beat %0d of line %0d", sink_fire_last, line_beat_count,
                       lines_received));
      line_beat_count++;
      if (sink_fire_last || line_beat_count == LINE_BEATS) begin
        line_end_cycles.push_back(core_cycle);
        judge_line();
        line_beat_count = 0;
      end
      sink_fire = 0;
    end

    if (sink_waiting && (!line_tvalid || line_tdata !== sink_wait_data || line_tlast !== sink_wait_last))
      fail("line beat changed or withdrawn while line_tready was low");

    ready = sink_choose_ready();
    line_tready = ready;
    sink_fire = line_tvalid && ready;
    sink_fire_data = line_tdata;
    sink_fire_last = line_tlast;
    sink_waiting = line_tvalid && !ready;
    sink_wait_data = line_tdata;
    sink_wait_last = line_tlast;
  endfunction

  // Port checks and stream steps, away from the active clock edge

  always @(negedge clk_core) begin
    if (armed_core) begin
      if ((!rst_core_n && core_edges_in_reset >= 1) || (rst_core_n && !test_mode && core_edges_after_release <= 2))
      begin
        for (int h = 0; h < 4; h++)
          if (head_tready[h] !== 1'b0)
            fail($sformatf("head%0d_tready high in or just after core reset", h));
        if (line_tvalid !== 1'b0)
          fail("line_tvalid high in or just after core reset");
      end
      if (line_tvalid !== 1'b1 && line_tlast !== 1'b0)
        fail("line_tlast high without line_tvalid");
      if (scan_out !== 8'h00)
        fail("scan_out not 0 in function mode");
      for (int h = 0; h < 4; h++)
        if (heads_off[h] && head_tready[h] !== 1'b0)
          fail($sformatf("disabled head %0d raised tready", h));
      sink_step();
      for (int h = 0; h < 4; h++)
        source_step(h);
    end
  end

  // Edge times of port events, for cases that place an access at a chosen core cycle.
  // Handshakes are sampled a quarter period ahead of the edge that takes them, away from
  // both edges, and timed at that edge.
  real core_rise_time;
  real pclk_rise_time;
  real close_time;
  real update_time;
  real line_first_times [$];
  real line_last_times [$];
  bit close_next = 0;
  bit first_beat_next = 0;
  bit last_beat_next = 0;
  bit update_next = 0;

  always @(negedge clk_core) begin
    #(core_period / 4.0);
    close_next = 0;
    for (int h = 0; h < 4; h++)
      if (head_tvalid[h] === 1'b1 && head_tready[h] === 1'b1 && head_tlast[h] === 1'b1)
        close_next = 1;
    first_beat_next = line_tvalid === 1'b1 && line_tready === 1'b1 && line_beat_count == 0;
    last_beat_next = line_tvalid === 1'b1 && line_tready === 1'b1 && line_tlast === 1'b1;
  end

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    if (close_next)
      close_time = $realtime;
    if (first_beat_next)
      line_first_times.push_back($realtime);
    if (last_beat_next)
      line_last_times.push_back($realtime);
    close_next = 0;
    first_beat_next = 0;
    last_beat_next = 0;
  end

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 4.0);
    update_next = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1 &&
                  {apb_paddr[11:2], 2'b00} == ADDR_CTRL && apb_pwdata[0] === 1'b1;
  end

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    if (update_next)
      update_time = $realtime;
    update_next = 0;
  end

  always @(negedge pclk) begin
    if (armed_apb && !presetn && apb_edges_in_reset >= 1 && apb_pready !== 1'b0)
      fail("apb_pready high during presetn");
  end

  // Core reset: sources, frame assembly and model restart together

  always @(negedge rst_core_n) begin
    core_edges_in_reset = 0;
    for (int h = 0; h < 4; h++) begin
      source_clear(h);
      if (heads[h] != null) begin
        heads[h].clear();
        heads[h].clear_counters();
      end
    end
    line_beat_count = 0;
    sink_fire = 0;
    sink_waiting = 0;
    model_lines = 0;
    model_profiles = 0;
    model_nodata = 0;
    lines_expected = lines_received;
    while (candidates.size() > 1)
      void'(candidates.pop_front());
  end

  always @(posedge rst_core_n)
    core_edges_after_release = 0;

  always @(negedge presetn) begin
    heads_off = 4'h0;
    apb_edges_in_reset = 0;
    apb_config = reset_config();
    apb_dirty = 0;
    candidates.push_back(reset_config());
  end

  // Scoreboard

  function automatic void judge_line();
    profile_c chosen [4];
    line_result expected;
    line_result first_expected;
    int match;
    int bad;
    bit ready;
    string text;
    for (int k = 0; k < LINE_BEATS; k++)
      for (int i = 0; i < 4; i++)
        last_line[4 * k + i] = line_beats[k][16 * i +: 16];
    match = -1;
    first_expected = null;
    for (int c = 0; c < candidates.size() && match < 0; c++) begin
      ready = candidates[c].head_enable != 4'h0;
      for (int h = 0; h < 4; h++) begin
        chosen[h] = null;
        if (candidates[c].head_enable[h]) begin
          if (heads[h].closed.size() == 0)
            ready = 0;
          else
            chosen[h] = heads[h].closed[0];
        end
      end
      if (!ready)
        continue;
      expected = compute_line(candidates[c], chosen);
      if (first_expected == null)
        first_expected = expected;
      bad = 0;
      for (int g = 0; g < COLUMNS; g++)
        if (expected.height[g] !== last_line[g])
          bad++;
      if (bad == 0) begin
        match = c;
        last_match_config = candidates[c];
        model_nodata += expected.nodata;
      end
    end

    if (match < 0) begin
      if (first_expected == null)
        fail($sformatf("line %0d arrived with no closed profile or enabled head for it", lines_received));
      else begin
        bad = 0;
        text = "";
        for (int g = 0; g < COLUMNS; g++)
          if (first_expected.height[g] !== last_line[g]) begin
            if (bad < 6)
              text = {text, $sformatf(" col %0d exp %0d got %0d;", g, $signed(first_expected.height[g]),
                                      $signed(last_line[g]))};
            bad++;
          end
        fail($sformatf("line %0d: %0d columns differ from the model (%0d candidate configurations):%s",
                       lines_received, bad, candidates.size(), text));
        model_nodata += first_expected.nodata;
      end
      match = 0;
      for (int c = 0; c < candidates.size(); c++)
        if (candidates[c].head_enable != 0) begin
          match = c;
          break;
        end
    end

    if (candidates.size() > 0) begin
      judged_configs[lines_received] = candidates[match];
      for (int h = 0; h < 4; h++)
        if (candidates[match].head_enable[h] && heads[h].closed.size() > 0)
          void'(heads[h].closed.pop_front());
      repeat (match)
        void'(candidates.pop_front());
    end
    for (int g = 0; g < COLUMNS; g++)
      if (last_line[g] !== NO_DATA)
        columns_with_data++;
    if (debug_lines)
      note($sformatf("line %0d matched configuration %0d of %0d", lines_received, match, candidates.size()));
    lines_received++;
    model_lines++;
    model_profiles++;
  endfunction

  function automatic logic [31:0] config_register(config_t cfg, logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    case (a)
      ADDR_HEAD_ENABLE:       return {28'h0, cfg.head_enable};
      ADDR_GAP_LIMIT:         return {12'h0, cfg.gap_limit};
      ADDR_QUALITY_THRESHOLD: return {24'h0, cfg.quality_threshold};
      ADDR_PRIORITY:          return {24'h0, cfg.priority_order};
      default: begin
        if (a[2])
          return {16'h0, cfg.offset[(a - ADDR_OFFSET) / 8]};
        return {14'h0, cfg.gain[(a - ADDR_GAIN) / 8]};
      end
    endcase
  endfunction

  function automatic config_t config_with(config_t cfg, logic [11:0] address, logic [31:0] value);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    case (a)
      ADDR_HEAD_ENABLE:       cfg.head_enable = value[3:0];
      ADDR_GAP_LIMIT:         cfg.gap_limit = value[19:0];
      ADDR_QUALITY_THRESHOLD: cfg.quality_threshold = value[7:0];
      ADDR_PRIORITY:          cfg.priority_order = value[7:0];
      default: begin
        if (a[2])
          cfg.offset[(a - ADDR_OFFSET) / 8] = value[15:0];
        else
          cfg.gain[(a - ADDR_GAIN) / 8] = value[17:0];
      end
    endcase
    return cfg;
  endfunction

  // APB master
  // Every access goes through one server process, so concurrent callers queue up
  // and the access code is built once.

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          expect_error;
    bit          compare;
    logic [31:0] expected;
  } apb_request_t;

  apb_request_t apb_requests [$];
  bit apb_after_reset;
  int apb_posted = 0;
  int apb_served = 0;
  logic [31:0] apb_results [int];

  task automatic apb_call(input apb_request_t request, output logic [31:0] data);
    int ticket;
    ticket = apb_posted;
    apb_posted++;
    apb_requests.push_back(request);
    // Wait on changes of apb_served, not on the ticket compare. Verilator inlines this task at every
    // call site, and a wait on an expression there gives each site a trigger of its own, all of them
    // evaluated on every pass of the scheduler.
    while (apb_served <= ticket)
      @(apb_served);
    data = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  function automatic bit is_counter(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    return a >= ADDR_DROP_DISPLACED && a <= ADDR_NODATA_COLUMNS;
  endfunction

  function automatic bit is_config(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    return (a >= ADDR_HEAD_ENABLE && a <= ADDR_PRIORITY) || (a >= ADDR_GAIN && a <= ADDR_OFFSET + 24);
  endfunction

  initial begin : apb_server
    apb_request_t request;
    logic [31:0] rdata;
    bit error;
    int waits;
    int expected_waits;
    string kind;
    forever begin
      wait (apb_posted > apb_served);
      request = apb_requests.pop_front();
      if (request.write && {request.address[11:2], 2'b00} == ADDR_CTRL && request.data[0])
        heads_off = 4'h0;

      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : $urandom;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= 100) begin
        @(negedge pclk);
        waits++;
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;

      kind = request.write ? "write" : "read";
      expected_waits = (!request.write && is_counter(request.address)) ? 3 : 0;
      if (waits > 100)
        fail($sformatf("APB access to %h never completes", request.address));
      else if (apb_after_reset && waits > expected_waits + 4)
        fail($sformatf("first %s of %h after presetn took %0d wait states", kind, request.address, waits));
      else if (!apb_after_reset && waits != expected_waits)
        fail($sformatf("%s of %h took %0d wait states, expected %0d", kind, request.address, waits,
                       expected_waits));
      apb_after_reset = 0;
      if (error !== request.expect_error)
        fail($sformatf("%s of %h: pslverr %0d, expected %0d", kind, request.address, error,
                       request.expect_error));
      if (!request.write && error && rdata !== 32'h0)
        fail($sformatf("failed read of %h returned %h, expected 0", request.address, rdata));
      if (request.compare && rdata !== request.expected)
        fail($sformatf("read of %h gave %h, expected %h", request.address, rdata, request.expected));
      if (request.write && !error && is_config(request.address)) begin
        apb_config = config_with(apb_config, request.address, request.data);
        apb_dirty = 1;
      end
      if (request.write && !error && {request.address[11:2], 2'b00} == ADDR_CTRL && request.data[0])
        apb_dirty = 0;
      apb_results[apb_served] = rdata;
      apb_served++;
    end
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_request_t request;
    request = '{0, address, 32'h0, expect_error, 0, 32'h0};
    apb_call(request, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 0);
    apb_request_t request;
    logic [31:0] data;
    request = '{0, address, 32'h0, expect_error, 1, expected};
    apb_call(request, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    apb_request_t request;
    logic [31:0] unused;
    request = '{1, address, data, expect_error, 0, 32'h0};
    apb_call(request, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:7] !== 0)
      fail($sformatf("STATUS unused bits set: %h", status));
    if (status[STATUS_CONFIG_DIRTY] !== apb_dirty)
      fail($sformatf("CONFIG_DIRTY reads %0d after the writes and commands so far", status[STATUS_CONFIG_DIRTY]));
  endtask

  task automatic status_expect(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d is %0d, expected %0d (%s), STATUS %h", bit_index, status[bit_index], value,
                     what, status));
  endtask

  task automatic status_check(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status !== expected)
      fail($sformatf("STATUS %h, expected %h (%s)", status, expected, what));
  endtask

  // Waits until STATUS & mask == value; served once for every caller
  logic [31:0] status_wait_mask;
  logic [31:0] status_wait_value;
  int status_wait_limit;
  string status_wait_what;
  int status_wait_calls = 0;
  int status_wait_done = 0;

  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int limit_apb_cycles,
                             input string what);
    status_wait_mask = mask;
    status_wait_value = value;
    status_wait_limit = limit_apb_cycles;
    status_wait_what = what;
    status_wait_calls++;
    wait (status_wait_done == status_wait_calls);
  endtask

  initial begin : status_wait_server
    logic [31:0] status;
    longint start;
    forever begin
      wait (status_wait_calls > status_wait_done);
      start = apb_cycle;
      forever begin
        read_status(status);
        if ((status & status_wait_mask) == status_wait_value)
          break;
        if (apb_cycle - start > status_wait_limit) begin
          fail($sformatf("STATUS %h never reached %h under mask %h (%s)", status, status_wait_value,
                         status_wait_mask, status_wait_what));
          break;
        end
        repeat (4) @(negedge pclk);
      end
      status_wait_done++;
    end
  end

  // Configuration

  config_t write_config_argument;
  int write_config_calls = 0;
  int write_config_done = 0;

  task automatic write_config(config_t cfg);
    write_config_argument = cfg;
    write_config_calls++;
    wait (write_config_done == write_config_calls);
  endtask

  initial begin : write_config_server
    config_t cfg;
    forever begin
      wait (write_config_calls > write_config_done);
      cfg = write_config_argument;
      for (int i = 0; i < 12; i++) begin
        logic [11:0] address;
        logic [31:0] value;
        address = i < 4 ? 12'(ADDR_HEAD_ENABLE + 4 * i) : 12'(ADDR_GAIN + 4 * (i - 4));
        value = config_register(cfg, address);
        if (value != config_register(apb_config, address) || $urandom_range(3) == 0)
          reg_write(address, value | ($urandom & ~config_register('1, address)));
      end
      write_config_done++;
    end
  end

  task automatic request_update();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_update_landed();
    status_wait((1 << STATUS_UPDATE_PENDING) | (1 << STATUS_CONFIG_LOADED), (1 << STATUS_CONFIG_LOADED), 8000,
                "configuration copy");
  endtask

  // Quiescent reconfiguration: no line is in flight, so the new configuration
  // applies to every later line. A head whose enable changes starts clear.
  config_t configure_argument;
  int configure_calls = 0;
  int configure_done = 0;

  task automatic configure(config_t cfg);
    configure_argument = cfg;
    configure_calls++;
    wait (configure_done == configure_calls);
  endtask

  initial begin : configure_server
    config_t cfg;
    config_t previous;
    forever begin
      wait (configure_calls > configure_done);
      cfg = configure_argument;
      previous = candidates.size() > 0 ? candidates[candidates.size() - 1] : reset_config();
      write_config(cfg);
      request_update();
      wait_update_landed();
      heads_off = ~cfg.head_enable;
      for (int h = 0; h < 4; h++)
        if (previous.head_enable[h] != cfg.head_enable[h])
          heads[h].clear();
      candidates.delete();
      candidates.push_back(cfg);
      configure_done++;
    end
  end

  // Counters and snapshot

  task automatic snapshot();
    reg_write(ADDR_CTRL, 32'h2);
    status_wait((1 << STATUS_SNAPSHOT_PENDING) | (1 << STATUS_SNAPSHOT_VALID), (1 << STATUS_SNAPSHOT_VALID),
                400, "snapshot");
  endtask

  string check_counters_where;
  int check_counters_calls = 0;
  int check_counters_done = 0;

  task automatic check_counters(input string where);
    check_counters_where = where;
    check_counters_calls++;
    wait (check_counters_done == check_counters_calls);
  endtask

  initial begin : check_counters_server
    forever begin
      wait (check_counters_calls > check_counters_done);
      snapshot();
      for (int h = 0; h < 4; h++) begin
        reg_check(12'(ADDR_DROP_DISPLACED + 4 * h), {16'h0, 16'(heads[h].drop_displaced)});
        reg_check(12'(ADDR_DROP_OVERFLOW + 4 * h), {16'h0, 16'(heads[h].drop_overflow)});
      end
      reg_check(ADDR_PROFILES, {16'h0, 16'(model_profiles)});
      reg_check(ADDR_LINES, {16'h0, 16'(model_lines)});
      reg_check(ADDR_NODATA_COLUMNS, 32'(model_nodata));
      note($sformatf("counters checked (%s): lines %0d nodata %0d", check_counters_where, model_lines,
                     model_nodata));
      check_counters_done++;
    end
  end

  // Snapshot in traffic: each value lies between the model's counts at the request and at the landing
  task automatic check_counters_live();
    int lines_low;
    int lines_high;
    int displaced_low [4];
    int displaced_high [4];
    int overflow_low [4];
    int overflow_high [4];
    logic [31:0] value;
    lines_low = model_lines;
    for (int h = 0; h < 4; h++) begin
      displaced_low[h] = heads[h].drop_displaced;
      overflow_low[h] = heads[h].drop_overflow;
    end
    snapshot();
    lines_high = model_lines;
    for (int h = 0; h < 4; h++) begin
      displaced_high[h] = heads[h].drop_displaced;
      overflow_high[h] = heads[h].drop_overflow;
    end
    reg_read(ADDR_LINES, value);
    if (int'(value) < lines_low || int'(value) > lines_high)
      fail($sformatf("LINES %0d outside %0d..%0d in a snapshot under traffic", value, lines_low, lines_high));
    reg_read(ADDR_PROFILES, value);
    if (int'(value) < lines_low || int'(value) > lines_high + 2)
      fail($sformatf("PROFILES %0d outside %0d..%0d in a snapshot under traffic", value, lines_low,
                     lines_high + 2));
    for (int h = 0; h < 4; h++) begin
      reg_read(12'(ADDR_DROP_DISPLACED + 4 * h), value);
      if (int'(value) < displaced_low[h] - 3 || int'(value) > displaced_high[h])
        fail($sformatf("DROP_DISPLACED%0d %0d outside %0d..%0d under traffic", h, value, displaced_low[h] - 3,
                       displaced_high[h]));
      reg_read(12'(ADDR_DROP_OVERFLOW + 4 * h), value);
      if (int'(value) < overflow_low[h] - 3 || int'(value) > overflow_high[h])
        fail($sformatf("DROP_OVERFLOW%0d %0d outside %0d..%0d under traffic", h, value, overflow_low[h] - 3,
                       overflow_high[h]));
    end
  endtask

  // Stimulus
  // Generators live in a class, whose methods Verilator builds once instead of at every call.

  class stimulus;
    static function logic [47:0] point_beat(int x, int z, int quality);
      return {3'($urandom), 1'b0, 8'(quality), 16'(z), 20'(x)};
    endfunction

    static function logic [47:0] empty_beat();
      return {3'($urandom), 1'b1, 12'($urandom), $urandom};
    endfunction

    static function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    static function shape_t plain_shape(int count, int first_x, int step_x);
      shape_t s;
      s.count = count;
      s.first_x = first_x;
      s.step_x = step_x;
      s.jitter = 0;
      s.displace_percent = 0;
      s.displace_max = 0;
      s.z_start = 0;
      s.z_walk = 0;
      s.quality_low = 255;
      s.quality_high = 255;
      s.empty_percent = 0;
      s.close_empty = 0;
      return s;
    endfunction

    // Beats of one profile: points near first_x + i step_x, some moved later
    static function void build_profile(shape_t s, ref beat_t beats [$]);
      int xs [$];
      int moved;
      int target;
      int z;
      beat_t b;
      beats.delete();
      for (int i = 0; i < s.count; i++)
        xs.push_back(clamp(s.first_x + i * s.step_x + (s.jitter > 0 ? $urandom_range(s.jitter) : 0), 0,
                           20'hFFFFF));
      xs.sort();
      if (s.displace_max > 0)
        for (int i = s.count - 2; i >= 0; i--)
          if ($urandom_range(99) < s.displace_percent) begin
            target = clamp(i + 1 + $urandom_range(s.displace_max - 1), 0, xs.size() - 1);
            moved = xs[i];
            xs.delete(i);
            xs.insert(target, moved);
          end
      z = s.z_start;
      for (int i = 0; i < xs.size(); i++) begin
        if (s.empty_percent > 0 && $urandom_range(99) < s.empty_percent) begin
          b.data = empty_beat();
          b.last = 0;
          beats.push_back(b);
        end
        if (s.z_walk > 0)
          z = clamp(z + int'($urandom_range(2 * s.z_walk)) - s.z_walk, -32768, 32767);
        b.data = point_beat(xs[i], z, $urandom_range(s.quality_high, s.quality_low));
        b.last = (i == xs.size() - 1) && !s.close_empty;
        beats.push_back(b);
      end
      if (xs.size() == 0 || s.close_empty) begin
        b.data = empty_beat();
        b.last = 1;
        beats.push_back(b);
      end
    endfunction

    // One head's profile, a point every eight columns, heads interleaved
    static function shape_t dense_shape(int h, int count);
      shape_t s;
      s = plain_shape(count, (2 * h) * 256 + $urandom_range(255), count < 256 ? 2048 : (COLUMNS * 256) / count);
      s.jitter = 200;
      s.displace_percent = 10;
      s.displace_max = 2;
      s.z_start = int'($urandom_range(4000)) - 2000;
      s.z_walk = 300;
      s.quality_low = 0;
      s.quality_high = 255;
      return s;
    endfunction

    // Random shape for the stress runs: drops, empty beats, equal X and points past column 2,047
    static function shape_t random_shape(int depth);
      shape_t s;
      int kind;
      kind = $urandom_range(9);
      s = plain_shape($urandom_range(255, 1), $urandom_range(8000), 0);
      s.step_x = (COLUMNS * 256) / (s.count + 1) + int'($urandom_range(512)) - 256;
      if (s.step_x < 0)
        s.step_x = 0;
      s.jitter = $urandom_range(600);
      s.displace_percent = $urandom_range(15);
      s.displace_max = $urandom_range(depth + 4, 1);
      s.z_start = int'($urandom_range(60000)) - 30000;
      s.z_walk = $urandom_range(3000);
      s.quality_low = $urandom_range(40);
      s.quality_high = 255;
      s.empty_percent = $urandom_range(1) ? 5 : 0;
      s.close_empty = $urandom_range(3) == 0;
      case (kind)
        0: s.count = 0;
        1: s.count = 256 + $urandom_range(6);
        2: s.step_x = $urandom_range(3);
        3: s.first_x = 20'hFFFFF - s.count * s.step_x;
        default: ;
      endcase
      return s;
    endfunction

    static function config_t base_config();
      config_t cfg;
      cfg = reset_config();
      cfg.head_enable = 4'hF;
      cfg.gap_limit = 20'h00C00;
      return cfg;
    endfunction

    static function config_t random_config(logic [3:0] mask);
      config_t cfg;
      cfg.head_enable = mask;
      cfg.gap_limit = $urandom_range(3) == 0 ? 20'($urandom) : 20'($urandom_range(20'h01800, 20'h00400));
      cfg.quality_threshold = $urandom_range(3) == 0 ? 8'($urandom) : 8'($urandom_range(30));
      cfg.priority_order = 8'($urandom);
      for (int h = 0; h < 4; h++) begin
        cfg.gain[h] = $urandom_range(3) == 0 ? 18'($urandom) : 18'($urandom_range(18'h18000, 18'h08000));
        cfg.offset[h] = $urandom_range(3) == 0 ? 16'($urandom) : 16'(int'($urandom_range(2000)) - 1000);
      end
      return cfg;
    endfunction
  endclass

  function automatic shape_t plain_shape(int count, int first_x, int step_x);
    return stimulus::plain_shape(count, first_x, step_x);
  endfunction

  function automatic shape_t dense_shape(int h, int count = 256);
    return stimulus::dense_shape(h, count);
  endfunction

  function automatic void build_profile(shape_t s, ref beat_t beats [$]);
    stimulus::build_profile(s, beats);
  endfunction

  function automatic config_t base_config();
    return stimulus::base_config();
  endfunction

  function automatic config_t random_config(logic [3:0] mask);
    return stimulus::random_config(mask);
  endfunction

  function automatic void send(int h, ref beat_t beats [$]);
    foreach (beats[i])
      source_queue[h].push_back(beats[i]);
  endfunction

  function automatic void send_point(int h, int x, int z, int quality, bit last);
    beat_t b;
    b.data = stimulus::point_beat(x, z, quality);
    b.last = last;
    source_queue[h].push_back(b);
  endfunction

  function automatic void send_close(int h);
    beat_t b;
    b.data = stimulus::empty_beat();
    b.last = 1;
    source_queue[h].push_back(b);
  endfunction

  // One profile on every head of the mask
  function automatic void send_profile_set(logic [3:0] mask, int count = 256);
    beat_t beats [$];
    for (int h = 0; h < 4; h++)
      if (mask[h]) begin
        stimulus::build_profile(stimulus::dense_shape(h, count), beats);
        send(h, beats);
      end
    lines_expected++;
  endfunction

  // One profile on every head, a point every 32 columns: only a gap limit of 0x2000 or more joins them
  function automatic void send_sparse_set();
    beat_t beats [$];
    shape_t s;
    for (int h = 0; h < 4; h++) begin
      s = stimulus::plain_shape(64, 2048 * h + $urandom_range(255), 8192);
      s.z_start = int'($urandom_range(4000)) - 2000;
      s.z_walk = 300;
      stimulus::build_profile(s, beats);
      send(h, beats);
    end
    lines_expected++;
  endfunction

  function automatic void send_random_set(logic [3:0] mask);
    beat_t beats [$];
    for (int h = 0; h < 4; h++)
      if (mask[h]) begin
        stimulus::build_profile(stimulus::random_shape(window_depth), beats);
        send(h, beats);
      end
    lines_expected++;
  endfunction

  // Waiting

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_sources_empty(int limit);
    longint start;
    start = core_cycle;
    while (1) begin
      bit busy;
      busy = 0;
      for (int h = 0; h < 4; h++)
        if (source_queue[h].size() > 0 || source_valid[h])
          busy = 1;
      if (!busy)
        break;
      if (core_cycle - start > limit) begin
        fail("sources never drained (tready stuck low)");
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_lines(int count, int limit = 0);
    longint start;
    if (limit == 0)
      limit = 12000 * (count - lines_received + 1);
    start = core_cycle;
    while (lines_received < count) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d lines received, %0d expected", lines_received, count));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  // Every profile sent has made its line, nothing further arrives and the heads are idle
  string settle_where;
  int settle_calls = 0;
  int settle_done = 0;

  task automatic settle(input string where);
    settle_where = where;
    settle_calls++;
    wait (settle_done == settle_calls);
  endtask

  initial begin : settle_server
    forever begin
      wait (settle_calls > settle_done);
      wait_sources_empty(12000 * (lines_expected - lines_received + 2));
      wait_lines(lines_expected);
      wait_core(150);
      if (lines_received != lines_expected)
        fail($sformatf("%s: %0d lines received, %0d expected", settle_where, lines_received, lines_expected));
      for (int h = 0; h < 4; h++)
        if (heads[h].closed.size() != 0 || !heads[h].idle())
          fail($sformatf("%s: head %0d still holds %0d closed profiles in the model", settle_where, h,
                         heads[h].closed.size()));
      lines_expected = lines_received;
      settle_done++;
    end
  end

  // Stop every source, let any line in flight out and clear the model heads
  task automatic flush_all();
    for (int h = 0; h < 4; h++)
      source_clear(h);
    drain_output();
    for (int h = 0; h < 4; h++)
      heads[h].clear();
    lines_expected = lines_received;
  endtask

  task automatic expect_no_line(int cycles, input string where);
    int count_before;
    count_before = lines_received;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      if (line_tvalid === 1'b1) begin
        fail($sformatf("%s: line_tvalid rose", where));
        break;
      end
    end
    if (lines_received != count_before)
      fail($sformatf("%s: a line arrived", where));
  endtask

  // Resets

  task automatic core_reset_pulse(real length_ns);
    #($urandom_range(997) / 100.0);
    rst_core_n = 1'b0;
    #0.5;
    if (head_tready[0] || head_tready[1] || head_tready[2] || head_tready[3] || line_tvalid)
      fail("head tready or line_tvalid still high as rst_core_n falls");
    #(length_ns - 0.5);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    #($urandom_range(997) / 100.0);
    presetn = 1'b0;
    #0.5;
    if (apb_pready !== 1'b0)
      fail("apb_pready still high as presetn falls");
    #(length_ns - 0.5);
    presetn = 1'b1;
    apb_after_reset = 1;
  endtask

  task automatic start_up();
    logic [31:0] id;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    line_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    for (int h = 0; h < 4; h++) begin
      head_tvalid[h] = 1'b0;
      head_tdata[h] = '0;
      head_tlast[h] = 1'b0;
      source_gap_percent[h] = 0;
      source_pause[h] = 0;
      source_valid[h] = 0;
      source_fire[h] = 0;
    end
    sink_ready_percent = 100;
    sink_burst = 0;
    sink_hold = 0;
    apb_config = reset_config();
    apb_dirty = 0;
    candidates.delete();
    candidates.push_back(reset_config());
    // The reset pins start high for a few cycles, so that the synchronized resets
    // rise and then fall: a flop behind a closed clock gate resets only on that edge.
    #71.3;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    @(posedge clk_core);
    @(posedge pclk);
    armed_core = 1;
    armed_apb = 1;
    #(113.3);
    presetn = 1'b1;
    #(37.9);
    rst_core_n = 1'b1;

    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'h484D52)
      fail($sformatf("ID %h", id));
    window_depth = id[7:0];
    if (window_depth < 2)
      fail($sformatf("window depth %0d from ID", window_depth));
    note($sformatf("ID %h, window depth %0d", id, window_depth));
    for (int h = 0; h < 4; h++)
      heads[h] = new(window_depth);
    wait_update_landed();
  endtask

  // Workload: back-to-back full profiles measure the line interval

  task automatic test_workload();
    config_t cfg;
    longint longest;
    int profiles;
    cfg = base_config();
    cfg.gap_limit = 20'h00A00;
    cfg.quality_threshold = 8'd16;
    cfg.priority_order = 8'h1B;
    cfg.gain[1] = 18'h0C000;
    cfg.gain[2] = 18'h14000;
    cfg.gain[3] = 18'h18000;
    cfg.offset[1] = -16'sd100;
    cfg.offset[2] = 16'sd250;
    cfg.offset[3] = 16'sd1000;
    configure(cfg);

    profiles = 12;
    for (int p = 0; p < profiles; p++)
      send_profile_set(4'hF);
    settle("workload");

    longest = 0;
    for (int i = 3; i < line_end_cycles.size(); i++)
      if (line_end_cycles[i] - line_end_cycles[i - 1] > longest)
        longest = line_end_cycles[i] - line_end_cycles[i - 1];
    if (line_end_cycles.size() < 11)
      fail("too few lines to measure the interval");
    $display("FIGURE cycles_per_profile %0d", longest);
    if (longest > 3200)
      fail($sformatf("line interval %0d cycles exceeds 3,200", longest));
    check_counters("workload");
  endtask

  // Review cases

  // Points past column 2,047, then full profiles
  task automatic case_past_last_column();
    config_t cfg;
    beat_t beats [$];
    note("case: points past column 2,047");
    cfg = base_config();
    cfg.gap_limit = 20'h01000;
    configure(cfg);

    build_profile(plain_shape(200, 128, 2600), beats);
    beats[beats.size() - 1].last = 0;
    send(0, beats);
    send_point(0, 2046 * 256 + 128, 500, 200, 0);
    send_point(0, 2047 * 256, 600, 200, 0);
    send_point(0, 2048 * 256 + 128, 700, 200, 0);
    send_point(0, 2049 * 256, 800, 200, 1);

    build_profile(plain_shape(200, 300, 2600), beats);
    beats[beats.size() - 1].last = 0;
    send(1, beats);
    build_profile(plain_shape(40, 2047 * 256 + 1, 7000), beats);
    send(1, beats);
    build_profile(plain_shape(127, 0, 4096), beats);
    beats[beats.size() - 1].last = 0;
    send(2, beats);
    send_point(2, 2047 * 256, -900, 255, 1);
    build_profile(plain_shape(60, 20000, 7000), beats);
    send(3, beats);
    lines_expected++;
    for (int p = 0; p < 2; p++)
      send_profile_set(4'hF);
    settle("points past column 2,047");
  endtask

  // A core reset keeps the applied gain and offset
  task automatic case_core_reset_keeps_config();
    config_t cfg;
    beat_t beats [$];
    shape_t s;
    note("case: rst_core_n alone after gain 1.5 and offset 200");
    cfg = base_config();
    cfg.head_enable = 4'h1;
    cfg.gap_limit = 20'h01000;
    cfg.gain[0] = 18'h18000;
    cfg.offset[0] = 16'd200;
    configure(cfg);
    s = plain_shape(128, 0, 4096);
    s.z_start = 1000;
    build_profile(s, beats);
    send(0, beats);
    lines_expected++;
    settle("gain before reset");
    if ($signed(last_line[100]) != 1700)
      fail($sformatf("z = 1000 with gain 1.5 and offset 200 gave %0d", $signed(last_line[100])));

    core_reset_pulse(80.0);
    build_profile(s, beats);
    send(0, beats);
    lines_expected++;
    settle("gain after reset");
    if ($signed(last_line[100]) != 1700)
      fail($sformatf("after rst_core_n, z = 1000 gave %0d, expected 1700", $signed(last_line[100])));
  endtask

  // Head enabled mid-run, and a stopped head disabled
  task automatic case_enable_mid_run();
    config_t cfg;
    note("case: head 2 enabled after three profiles");
    cfg = base_config();
    cfg.head_enable = 4'b1011;
    configure(cfg);
    for (int p = 0; p < 3; p++)
      send_profile_set(cfg.head_enable);
    settle("three profiles on heads 0, 1, 3");
    status_wait(1 << STATUS_CORE_IDLE, 1 << STATUS_CORE_IDLE, 400, "idle before enable");
    cfg.head_enable = 4'hF;
    configure(cfg);
    for (int p = 0; p < 2; p++)
      send_profile_set(4'hF);
    settle("head 2 paired");

    note("case: stopped head 3 disabled");
    send_profile_set(4'b0111);
    expect_no_line(4500, "head 3 stopped");
    cfg.head_enable = 4'b0111;
    configure(cfg);
    settle("head 3 disabled");
    cfg.head_enable = 4'hF;
    configure(cfg);
  endtask

  // Update requests swept across the end of a line
  task automatic case_update_at_line_end(int updates, int first_offset, int step);
    config_t cfg [2];
    longint period;
    longint target;
    int base;
    note("case: updates requested around the last column");
    cfg[0] = base_config();
    cfg[0].gap_limit = 20'h00A00;
    cfg[1] = cfg[0];
    for (int h = 0; h < 4; h++) begin
      cfg[1].gain[h] = 18'h13000 + 18'h1000 * h;
      cfg[1].offset[h] = 16'd37 * (h + 1);
    end
    cfg[1].priority_order = 8'h4E;
    configure(cfg[0]);
    base = lines_received;
    for (int p = 0; p < updates + 3; p++)
      send_profile_set(4'hF);
    wait_lines(base + 2);
    period = line_start_cycles[base + 1] - line_start_cycles[base];
    for (int k = 1; k <= updates; k++) begin
      config_t next;
      wait_lines(base + k + 1);
      next = cfg[k % 2];
      status_wait(1 << STATUS_UPDATE_PENDING, 0, 8000, "previous update");
      for (int h = 0; h < 4; h++) begin
        reg_write(12'(ADDR_GAIN + 8 * h), {14'h0, next.gain[h]});
        reg_write(12'(ADDR_OFFSET + 8 * h), {16'h0, next.offset[h]});
      end
      reg_write(ADDR_PRIORITY, {24'h0, next.priority_order});
      target = line_start_cycles[base + k] + period - 16 + first_offset + step * (k - 1);
      while (core_cycle < target - 6)
        @(negedge clk_core);
      request_update();
      candidates.push_back(next);
    end
    settle("updates at line end");
    while (candidates.size() > 1)
      void'(candidates.pop_front());
    status_wait(1 << STATUS_UPDATE_PENDING, 0, 400, "last update");
    configure(cfg[0]);
  endtask

  // Every head disabled: no line, no counter change
  task automatic case_all_disabled(int cycles);
    config_t cfg;
    note("case: every head disabled");
    cfg = base_config();
    cfg.head_enable = 4'h0;
    configure(cfg);
    check_counters("before all disabled");
    for (int h = 0; h < 4; h++)
      send_point(h, 1000, 10, 255, 1);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      for (int h = 0; h < 4; h++)
        if (head_tready[h] !== 1'b0) begin
          fail($sformatf("disabled head %0d raised tready", h));
          i = cycles;
        end
      if (line_tvalid !== 1'b0) begin
        fail("line_tvalid with every head disabled");
        i = cycles;
      end
    end
    status_expect(STATUS_CORE_IDLE, 1, "every head disabled");
    check_counters("after all disabled");
    for (int h = 0; h < 4; h++)
      source_clear(h);
    configure(base_config());
  endtask

  // Half-way values round up, on both signs
  task automatic case_rounding();
    config_t cfg;
    int columns [6];
    int heights [6];
    note("case: rounding half up");
    cfg = base_config();
    cfg.head_enable = 4'h1;
    cfg.gap_limit = 20'h00200;
    configure(cfg);
    columns = '{11, 21, 31, 41, 51, 61};
    heights = '{1, 0, 2, -1, 6, -5};
    send_point(0, 10 * 256, 0, 255, 0);
    send_point(0, 12 * 256, 1, 255, 0);
    send_point(0, 20 * 256, 0, 255, 0);
    send_point(0, 22 * 256, -1, 255, 0);
    send_point(0, 30 * 256, 0, 255, 0);
    send_point(0, 32 * 256, 3, 255, 0);
    send_point(0, 40 * 256, 0, 255, 0);
    send_point(0, 42 * 256, -3, 255, 0);
    send_point(0, 50 * 256, 5, 255, 0);
    send_point(0, 52 * 256, 6, 255, 0);
    send_point(0, 60 * 256, -5, 255, 0);
    send_point(0, 62 * 256, -6, 255, 1);
    lines_expected++;
    settle("rounding");
    for (int i = 0; i < 6; i++)
      if ($signed(last_line[columns[i]]) != heights[i])
        fail($sformatf("column %0d gave %0d, expected %0d", columns[i], $signed(last_line[columns[i]]),
                       heights[i]));
  endtask

  // Points displaced by exactly W and by W + 1, each head in its own band of columns,
  // so every head's bracket is the one selected there
  task automatic case_displacement();
    config_t cfg;
    beat_t beats [$];
    beat_t moved;
    int displaced [4];
    int moves;
    note("case: displacement by W and W + 1");
    cfg = base_config();
    cfg.gap_limit = 20'h00300;
    configure(cfg);
    for (int h = 0; h < 4; h++) begin
      shape_t s;
      displaced[h] = heads[h].drop_displaced;
      s = plain_shape(240, (h * 512 + 4) * 256 + 64 * h, 512);
      s.z_walk = 40 + 20 * h;
      s.z_start = 300 * h;
      build_profile(s, beats);
      moved = beats[10];
      beats.delete(10);
      beats.insert(10 + window_depth, moved);
      moves = 0;
      // a moved point must land before the closing beat, index 239
      for (int i = 30; i + window_depth + 1 < 239; i += 25) begin
        moves++;
        moved = beats[i];
        beats.delete(i);
        beats.insert(i + window_depth + 1, moved);
      end
      send(h, beats);
    end
    lines_expected++;
    send_profile_set(4'hF);
    settle("displacement");
    for (int h = 0; h < 4; h++)
      if (heads[h].drop_displaced - displaced[h] != moves)
        fail($sformatf("model dropped %0d points of head %0d for displacements by W + 1, expected %0d",
                       heads[h].drop_displaced - displaced[h], h, moves));
    check_counters("displacement");
  endtask

  // A dropped point and a 257th point carrying tlast still close their profiles
  task automatic case_dropped_last();
    shape_t s;
    beat_t beats [$];
    int displaced;
    int overflow [4];
    int extra [4];
    note("case: dropped last points");
    configure(base_config());
    displaced = heads[0].drop_displaced;
    for (int h = 0; h < 4; h++)
      overflow[h] = heads[h].drop_overflow;
    s = plain_shape(100, 256, 256 * 8);
    build_profile(s, beats);
    beats[beats.size() - 1].last = 0;
    send(0, beats);
    send_point(0, 256 * 5, 77, 255, 1);
    s = plain_shape(257, 0, 256 * 7);
    s.z_walk = 100;
    build_profile(s, beats);
    send(1, beats);
    s = plain_shape(265, 512, 256 * 7);
    s.z_walk = 60;
    build_profile(s, beats);
    send(2, beats);
    send_close(3);
    lines_expected++;

    extra = '{12, 10, 0, 15};
    for (int h = 0; h < 4; h++) begin
      s = dense_shape(h, 256 + extra[h]);
      s.step_x = 2000;
      build_profile(s, beats);
      send(h, beats);
    end
    lines_expected++;
    send_profile_set(4'hF);
    settle("dropped last points");
    if (heads[0].drop_displaced - displaced != 1)
      fail("model: the displaced last point of head 0 is not dropped");
    extra = '{12, 11, 9, 15};
    for (int h = 0; h < 4; h++)
      if (heads[h].drop_overflow - overflow[h] != extra[h])
        fail($sformatf("model: head %0d dropped %0d points by overflow, expected %0d", h,
                       heads[h].drop_overflow - overflow[h], extra[h]));
    check_counters("dropped last points");
  endtask

  // A head disabled mid-profile and enabled much later keeps nothing stale
  task automatic case_disable_mid_profile();
    config_t cfg;
    beat_t beats [$];
    note("case: head 1 disabled mid-profile");
    cfg = base_config();
    configure(cfg);
    build_profile(dense_shape(1), beats);
    beats = beats[0:99];
    send(1, beats);
    for (int h = 0; h < 4; h++)
      if (h != 1) begin
        build_profile(dense_shape(h), beats);
        send(h, beats);
      end
    lines_expected++;
    wait_core(600);
    expect_no_line(2400, "head 1 mid-profile");
    cfg.head_enable = 4'b1101;
    configure(cfg);
    send_profile_set(4'b1101);
    settle("head 1 disabled");
    wait_core(1000);
    cfg.head_enable = 4'hF;
    configure(cfg);
    for (int p = 0; p < 2; p++)
      send_profile_set(4'hF);
    settle("head 1 enabled again");
  endtask

  // After a core reset a half-written configuration is not copied
  task automatic case_dirty_after_core_reset();
    config_t released;
    config_t partial;
    note("case: dirty configuration across rst_core_n");
    released = base_config();
    released.gain[0] = 18'h0E000;
    released.offset[0] = 16'd55;
    configure(released);
    partial = released;
    partial.gain[0] = 18'h1C000;
    partial.offset[0] = -16'sd300;
    partial.priority_order = 8'h93;
    reg_write(12'(ADDR_GAIN), {14'h0, partial.gain[0]});
    core_reset_pulse(80.0 + $urandom_range(200));
    status_wait(1 << STATUS_CORE_RESET, 0, 100, "core reset seen ending");
    wait_core(200);
    status_wait((1 << STATUS_CONFIG_DIRTY) | (1 << STATUS_UPDATE_PENDING) | (1 << STATUS_CONFIG_LOADED),
                (1 << STATUS_CONFIG_DIRTY), 10, "dirty configuration not copied");
    send_profile_set(4'hF);
    expect_no_line(3000, "dirty configuration after core reset");
    reg_write(12'(ADDR_OFFSET), {16'h0, partial.offset[0]});
    reg_write(ADDR_PRIORITY, {24'h0, partial.priority_order});
    request_update();
    candidates.delete();
    candidates.push_back(partial);
    wait_update_landed();
    send_profile_set(4'hF);
    settle("dirty configuration released");
  endtask

  // Waits until the walker is idle and the output has sent every line
  task automatic drain_output();
    int quiet;
    status_wait(1 << STATUS_CORE_IDLE, 1 << STATUS_CORE_IDLE, 2000, "walker idle");
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk_core);
      quiet = (line_tvalid === 1'b1 || line_beat_count != 0) ? 0 : quiet + 1;
    end
  endtask

  // presetn falling during a configuration copy: the waiting line uses A or B whole, or none.
  // Head 3 closes its profile only as the copy lands, so the walker starts right after it.
  task automatic case_apb_reset_during_copy(int first_offset, int last_offset, int step);
    config_t a;
    config_t b;
    beat_t beats [$];
    longint mark;
    int outcomes [3];
    note("case: presetn during a configuration copy");
    a = base_config();
    a.gain[0] = 18'h11000;
    a.offset[1] = 16'd123;
    b = base_config();
    b.gap_limit = 20'h00B00;
    b.quality_threshold = 8'd3;
    b.priority_order = 8'h27;
    for (int h = 0; h < 4; h++) begin
      b.gain[h] = 18'h0D000 + 18'h2000 * h;
      b.offset[h] = -16'sd77 * (h + 1);
    end
    outcomes = '{0, 0, 0};
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      int base;
      configure(a);
      for (int h = 0; h < 3; h++) begin
        build_profile(dense_shape(h, 48), beats);
        send(h, beats);
      end
      build_profile(dense_shape(3, 48), beats);
      beats[beats.size() - 1].last = 0;
      send(3, beats);
      wait_sources_empty(2000);
      wait_core(40);
      base = lines_received;
      write_config(b);
      reg_write(ADDR_CTRL, 32'h1);
      mark = core_cycle;
      send_close(3);
      candidates.push_back(b);
      while (core_cycle < mark + offset)
        @(negedge clk_core);
      apb_reset_pulse(80.0);
      wait_update_landed();
      drain_output();
      for (int h = 0; h < 4; h++) begin
        source_clear(h);
        heads[h].clear();
      end
      lines_expected = lines_received;
      if (lines_received > base + 1)
        fail("more than one line after presetn during a copy");
      else if (lines_received == base)
        outcomes[0]++;
      else if (last_match_config == a)
        outcomes[1]++;
      else
        outcomes[2]++;
      status_expect(STATUS_CONFIG_LOADED, 1, "reset configuration loaded");
      reg_check(ADDR_HEAD_ENABLE, 0);
    end
    note($sformatf("presetn during a copy: %0d without a line, %0d with A, %0d with B", outcomes[0], outcomes[1],
                   outcomes[2]));
    configure(base_config());
  endtask

  // rst_core_n in mid-traffic with every source and the sink restarted
  task automatic case_core_reset_mid_traffic(int resets);
    config_t cfg;
    note("case: rst_core_n in mid-traffic");
    cfg = random_config(4'hF);
    cfg.gap_limit = 20'h00C00;
    configure(cfg);
    for (int r = 0; r < resets; r++) begin
      for (int p = 0; p < 3; p++)
        send_profile_set(4'hF);
      wait_core(1500 + $urandom_range(5000));
      core_reset_pulse(r == 0 ? 80.0 : 80.0 + $urandom_range(300));
      for (int p = 0; p < 2; p++)
        send_profile_set(4'hF);
      settle("after rst_core_n in traffic");
    end
    check_counters("after core resets");
  endtask

  task automatic test_review();
    case_past_last_column();
    case_core_reset_keeps_config();
    case_enable_mid_run();
    case_update_at_line_end(9, -3, 3);
    case_all_disabled(4000);
    case_rounding();
    case_displacement();
    case_dropped_last();
    case_disable_mid_profile();
    case_dirty_after_core_reset();
    case_apb_reset_during_copy(0, 8, 4);
    case_core_reset_mid_traffic(1);
  endtask

  // Model against the specification's own examples
  function automatic void model_self_check();
    head_model probe;
    int arrivals [7];
    int expected [6];
    point_t left;
    point_t right;
    arrivals = '{5, 3, 4, 7, 6, 2, 8};
    expected = '{3, 4, 5, 6, 7, 8};
    probe = new(4);
    for (int i = 0; i < 7; i++)
      void'(probe.accept({4'h0, 8'd255, 16'd0, 20'(arrivals[i])}, i == 6));
    if (probe.closed.size() != 1 || probe.closed[0].points.size() != 6 || probe.drop_displaced != 1)
      fail("model: window example of the specification");
    else
      for (int i = 0; i < 6; i++)
        if (probe.closed[0].points[i].x != 20'(expected[i]))
          fail("model: window example order");
    left = {8'd255, 16'd0, 20'd0};
    right = {8'd255, 16'd1, 20'd512};
    if (interpolate(left, right, 1, 18'h10000, 16'h0) != 16'd1)
      fail("model: z0 = 0, z1 = 1 at q = 2048 must give 1");
    right.z = 16'hFFFF;
    if (interpolate(left, right, 1, 18'h10000, 16'h0) != 16'd0)
      fail("model: z0 = 0, z1 = -1 at q = 2048 must give 0");
  endfunction


  function automatic void sources_random_gaps(int max_percent);
    for (int h = 0; h < 4; h++)
      source_gap_percent[h] = $urandom_range(max_percent);
  endfunction

  function automatic void sources_no_gaps();
    for (int h = 0; h < 4; h++)
      source_gap_percent[h] = 0;
  endfunction

  // Waits until every head holds tready low for a stretch
  task automatic wait_heads_stalled(int limit);
    int quiet;
    longint start;
    quiet = 0;
    start = core_cycle;
    while (quiet < 64) begin
      @(negedge clk_core);
      quiet = (head_tready[0] || head_tready[1] || head_tready[2] || head_tready[3]) ? 0 : quiet + 1;
      if (core_cycle - start > limit) begin
        fail("heads never stalled with both halves closed");
        break;
      end
    end
  endtask

  // An access whose psel is high across the end of presetn is answered as a new one
  task automatic apb_read_through_reset(input logic [31:0] expected);
    int waits;
    wait (apb_posted == apb_served);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    #3.1;
    presetn = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (4) @(negedge pclk);
    #2.3;
    presetn = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 10) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1 || apb_prdata !== expected || apb_pslverr !== 1'b0)
      fail($sformatf("access held across presetn: pready %0d prdata %h pslverr %0d", apb_pready, apb_prdata,
                     apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_reset_registers();
    reg_check(ADDR_HEAD_ENABLE, 32'h0);
    reg_check(ADDR_GAP_LIMIT, 32'h00200);
    reg_check(ADDR_QUALITY_THRESHOLD, 32'h0);
    reg_check(ADDR_PRIORITY, 32'hE4);
    for (int h = 0; h < 4; h++) begin
      reg_check(12'(ADDR_GAIN + 8 * h), 32'h10000);
      reg_check(12'(ADDR_OFFSET + 8 * h), 32'h0);
    end
    reg_check(ADDR_CTRL, 32'h0);
  endtask

  // Core resets

  task automatic core_reset_with_restart(real length_ns, int profile_sets);
    fork
      core_reset_pulse(length_ns);
      begin
        wait (rst_core_n === 1'b0);
        #0.5;
        for (int p = 0; p < profile_sets; p++)
          send_profile_set(4'hF);
      end
    join
  endtask

  // UPDATE written while rst_core_n is held low is owed until the core runs, and it locks the
  // configuration registers like any pending copy. Head 1 leads the priority order, so its new
  // offset shows in almost every column.
  task automatic case_update_in_core_reset();
    config_t running;
    config_t updated;
    logic [15:0] refused_offset;
    note("case: UPDATE while rst_core_n is held low");
    running = base_config();
    running.priority_order = 8'hE1;
    running.gain[1] = 18'h14000;
    running.offset[1] = 16'd40;
    running.offset[2] = -16'sd60;
    configure(running);
    for (int p = 0; p < 2; p++)
      send_profile_set(4'hF);
    settle("before the held core reset");
    status_wait(32'h7F, (1 << STATUS_CONFIG_LOADED) | (1 << STATUS_CORE_IDLE), 20, "idle before the core reset");

    #($urandom_range(997) / 100.0);
    rst_core_n = 1'b0;
    status_wait(1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET, 20, "core reset seen");

    updated = running;
    updated.offset[1] = -16'sd250;
    reg_write(12'(ADDR_OFFSET + 8), {16'h0, updated.offset[1]});
    status_expect(STATUS_CONFIG_DIRTY, 1, "OFFSET1 written in core reset");

    request_update();
    candidates.delete();
    candidates.push_back(updated);
    status_expect(STATUS_CONFIG_DIRTY, 0, "UPDATE in core reset clears the flag");
    status_expect(STATUS_UPDATE_PENDING, 1, "UPDATE in core reset is owed");
    status_expect(STATUS_CORE_RESET, 1, "core still held in reset");
    status_expect(STATUS_CONFIG_LOADED, 0, "no configuration in a core held in reset");

    refused_offset = 16'd777;
    reg_write(12'(ADDR_OFFSET + 16), {16'h0, refused_offset}, 1);
    reg_check(12'(ADDR_OFFSET + 16), {16'h0, running.offset[2]});
    status_expect(STATUS_CONFIG_DIRTY, 0, "refused write leaves the flag clear");

    #100.0;
    rst_core_n = 1'b1;
    status_wait((1 << STATUS_UPDATE_PENDING) | (1 << STATUS_CONFIG_LOADED), 1 << STATUS_CONFIG_LOADED, 3000,
                "copy once the core leaves reset");
    for (int p = 0; p < 3; p++)
      send_profile_set(4'hF);
    settle("after UPDATE in core reset");
    if (last_match_config != updated)
      fail("lines after the core reset do not use the configuration of the UPDATE");
  endtask

  // After a core reset that ends with the dirty flag set, no copy is owed and none has landed
  task automatic expect_copy_held(input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & 32'h1F) !== 32'h08)
      fail($sformatf("STATUS %h, expected only CONFIG_DIRTY of bits 4:0 (%s)", status, what));
  endtask

  // rst_core_n held, presetn pulsed 100 ns later, and the first access after presetn placed in the
  // two cycles in which the automatic copy is still owed. Later reads all fall from the third cycle on.
  task automatic apb_reset_in_held_core_reset(input bit update, input string what);
    logic [31:0] status;
    #($urandom_range(997) / 100.0);
    rst_core_n = 1'b0;
    #100.0;
    apb_reset_pulse(80.0);
    if (update)
      request_update();
    else
      reg_write(ADDR_GAP_LIMIT, 32'h0000_1000, 1);

    for (int i = 0; i < 5; i++) begin
      read_status(status);
      if (status !== 32'h04) begin
        fail($sformatf("STATUS %h in read %0d after presetn with rst_core_n held, expected 04 (%s)", status, i,
                       what));
        break;
      end
    end
  endtask

  // An UPDATE in the first two cycles after presetn meets UPDATE_PENDING and is not taken
  task automatic case_update_as_presetn_ends();
    note("case: UPDATE as presetn ends, rst_core_n held");
    apb_reset_in_held_core_reset(1, "UPDATE in the first cycles after presetn");
    #200.0;
    status_check(32'h04, "end of the core reset after an UPDATE as presetn ends");
    rst_core_n = 1'b1;
    wait_update_landed();
    reg_check(ADDR_HEAD_ENABLE, 32'h0);
  endtask

  // Bring-up order: presetn with the core held in reset, configuration written before rst_core_n
  // ends. GAP_LIMIT 0x3000 joins the sparse profiles, which any smaller limit leaves without data.
  task automatic case_configure_in_core_reset();
    config_t written;
    note("case: configuration written after presetn, rst_core_n held");
    written = base_config();
    written.gap_limit = 20'h03000;
    apb_reset_in_held_core_reset(0, "configuration write in the first cycles after presetn");

    status_wait(1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET, 20, "core held in reset");
    reg_write(ADDR_GAP_LIMIT, {12'h0, written.gap_limit});
    status_check(32'h0C, "GAP_LIMIT written with rst_core_n held");
    reg_check(ADDR_GAP_LIMIT, {12'h0, written.gap_limit});
    reg_write(ADDR_HEAD_ENABLE, {28'h0, written.head_enable});

    rst_core_n = 1'b1;
    status_wait(1 << STATUS_CORE_RESET, 0, 20, "core reset over");
    wait_core(200);
    expect_copy_held("dirty configuration after the held core reset");
    send_sparse_set();
    expect_no_line(1500, "dirty configuration after the held core reset");

    request_update();
    candidates.delete();
    candidates.push_back(written);
    wait_update_landed();
    send_sparse_set();
    settle("configuration written in the held core reset");
    if (last_match_config != written)
      fail("lines do not use the configuration written while rst_core_n was held");
  endtask

  task automatic test_resets_core();
    config_t cfg;
    config_t other;
    logic [31:0] value;
    cfg = random_config(4'hF);
    cfg.gap_limit = 20'h00C00;
    cfg.quality_threshold = 8'd12;
    configure(cfg);

    note("rst_core_n alone in mid-traffic");
    sources_random_gaps(30);
    sink_ready_percent = 80;
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 3; p++)
        send_profile_set(4'hF);
      wait_core(800 + $urandom_range(6000));
      core_reset_with_restart(r == 0 ? 80.0 : 80.0 + $urandom_range(400), 2);
      reg_read(ADDR_STATUS, value);
      status_wait(1 << STATUS_CORE_RESET, 0, 40, "core reset over");
      reg_check(ADDR_PROFILES, 32'h0);
      status_expect(STATUS_SNAPSHOT_VALID, 0, "snapshot cleared by the core reset");
      settle("after rst_core_n");
    end
    check_counters("after core resets");

    note("rst_core_n while a line is half sent");
    sink_ready_percent = 30;
    send_profile_set(4'hF);
    wait (line_beat_count > 100);
    core_reset_with_restart(80.0, 2);
    sink_ready_percent = 100;
    settle("after a reset in a line transfer");

    note("rst_core_n in each cycle of an update handshake");
    sources_no_gaps();
    other = cfg;
    for (int k = 0; k < 26; k++) begin
      longint mark;
      other.gain[k % 4] = 18'($urandom_range(18'h1FFFF, 18'h04000));
      other.offset[(k + 1) % 4] = 16'($urandom);
      other.priority_order = 8'($urandom);
      write_config(other);
      request_update();
      candidates.push_back(other);
      mark = core_cycle;
      while (core_cycle < mark + k)
        @(negedge clk_core);
      core_reset_pulse(80.0);
      wait_update_landed();
      if (k % 5 == 4) begin
        send_profile_set(4'hF, 40);
        settle("after a reset in the update handshake");
      end
    end

    case_update_in_core_reset();
    case_update_as_presetn_ends();
    case_configure_in_core_reset();
  endtask

  // APB resets

  task automatic test_resets_apb();
    config_t cfg;
    logic [31:0] id;
    sink_ready_percent = 85;
    sources_random_gaps(20);
    reg_read(ADDR_ID, id);
    for (int r = 0; r < 3; r++) begin
      cfg = random_config(4'hF);
      cfg.gap_limit = 20'h00C00;
      configure(cfg);
      note($sformatf("presetn alone in mid-traffic, round %0d", r));
      for (int p = 0; p < 4; p++)
        send_profile_set(4'hF);
      wait_core(1000 + $urandom_range(6000));
      if (r == 1)
        apb_read_through_reset(id);
      else begin
        apb_reset_pulse(r == 0 ? 80.0 : 80.0 + $urandom_range(300));
        reg_check(ADDR_ID, id);
      end
      check_reset_registers();
      wait_update_landed();
      status_wait((1 << STATUS_CONFIG_DIRTY) | (1 << STATUS_SNAPSHOT_VALID) | (1 << STATUS_SNAPSHOT_PENDING), 0,
                  10, "APB status after presetn");
      flush_all();
      check_counters("after presetn");
      configure(cfg);
      for (int p = 0; p < 2; p++)
        send_profile_set(4'hF);
      settle("after presetn");
    end

    sources_no_gaps();
    sink_ready_percent = 100;
    case_apb_reset_during_copy(0, 14, 1);

    case_write_after_presetn();

    note("presetn during a snapshot");
    for (int k = 0; k < 8; k++) begin
      fork
        reg_write(ADDR_CTRL, 32'h2);
        begin
          wait (apb_psel && apb_penable);
          repeat (k + 1) @(negedge pclk);
          apb_reset_pulse(80.0);
        end
      join
      status_wait((1 << STATUS_SNAPSHOT_PENDING) | (1 << STATUS_SNAPSHOT_VALID) | (1 << STATUS_UPDATE_PENDING), 0,
                  40, "snapshot abandoned by presetn");
      check_counters("snapshot after presetn");
    end
  endtask

  // A configuration write as the first access after presetn meets the automatic copy
  // and is refused; the reset configuration then disables every head.
  task automatic case_write_after_presetn();
    config_t cfg;
    note("case: configuration write in the first cycle after presetn");
    cfg = base_config();
    configure(cfg);
    wait_core(50);
    apb_reset_pulse(80.0);
    reg_write(ADDR_GAIN, 32'h0001_2345, 1);
    wait_update_landed();
    status_expect(STATUS_CONFIG_DIRTY, 0, "configuration write refused after presetn");
    send_profile_set(4'hF, 48);
    expect_no_line(4000, "every head disabled by the reset configuration");
    drain_output();
    request_update();
    wait_update_landed();
    drain_output();
    for (int h = 0; h < 4; h++) begin
      source_clear(h);
      heads[h].clear();
    end
    lines_expected = lines_received;
  endtask

  // Both resets together

  task automatic both_resets_pulse();
    fork
      core_reset_pulse(80.0);
      apb_reset_pulse(80.0);
    join
  endtask

  task automatic check_after_both_resets();
    check_reset_registers();
    wait_update_landed();
    status_wait(32'h7F, (1 << STATUS_CONFIG_LOADED) | (1 << STATUS_CORE_IDLE), 40, "status after both resets");
    for (int h = 0; h < 4; h++) begin
      reg_check(12'(ADDR_DROP_DISPLACED + 4 * h), 32'h0);
      reg_check(12'(ADDR_DROP_OVERFLOW + 4 * h), 32'h0);
    end
    reg_check(ADDR_NODATA_COLUMNS, 32'h0);
  endtask

  // presetn while a line is walked, then rst_core_n before that line ends. The copy of the reset
  // values owed since presetn is dropped, and the dirty flag holds it back after the core reset.
  task automatic case_core_reset_before_copy();
    config_t written;
    note("case: rst_core_n before the copy owed since presetn lands");
    configure(base_config());
    for (int p = 0; p < 3; p++)
      send_profile_set(4'hF);
    status_wait(1 << STATUS_CORE_IDLE, 0, 400, "line walked");
    wait_core(200);

    apb_reset_pulse(80.0);
    status_expect(STATUS_UPDATE_PENDING, 1, "copy of the reset values owed to a line in progress");
    #($urandom_range(997) / 100.0);
    rst_core_n = 1'b0;
    status_wait(1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET, 20, "core reset seen");
    repeat (4) @(negedge pclk);
    status_check(32'h04, "core reset before the copy owed since presetn");

    written = base_config();
    written.gap_limit = 20'h02800;
    reg_write(ADDR_GAP_LIMIT, {12'h0, written.gap_limit});
    status_check(32'h0C, "GAP_LIMIT written in the core reset after presetn");
    #80.0;
    rst_core_n = 1'b1;
    repeat (10) @(negedge pclk);
    expect_copy_held("10 pclk cycles after the core reset");
    wait_core(200);
    expect_copy_held("200 clk_core cycles after the core reset");

    configure(written);
    for (int p = 0; p < 2; p++)
      send_sparse_set();
    settle("after the core reset before the copy");
    if (last_match_config != written)
      fail("lines after the core reset before the copy do not use the configuration then written");
  endtask

  task automatic test_resets_both();
    config_t cfg;
    for (int r = 0; r < 3; r++) begin
      note($sformatf("both resets from a random state, round %0d", r));
      cfg = random_config(4'($urandom_range(15, 1)));
      configure(cfg);
      sources_random_gaps(40);
      sink_ready_percent = 40 + $urandom_range(60);
      for (int p = 0; p < 3; p++)
        send_random_set(cfg.head_enable);
      wait_core(500 + $urandom_range(8000));
      if (r % 2 == 1) begin
        cfg.gain[0] = 18'($urandom);
        write_config(cfg);
        reg_write(ADDR_CTRL, 32'h3);
      end
      both_resets_pulse();
      check_after_both_resets();
      flush_all();
      cfg = random_config(4'hF);
      configure(cfg);
      for (int p = 0; p < 2; p++)
        send_random_set(4'hF);
      settle("after both resets");
      check_counters("after both resets");
    end

    note("both resets in each cycle of an update handshake");
    sources_no_gaps();
    sink_ready_percent = 100;
    for (int k = 0; k < 30; k++) begin
      longint mark;
      cfg = random_config(4'hF);
      write_config(cfg);
      request_update();
      candidates.push_back(cfg);
      mark = core_cycle;
      while (core_cycle < mark + k)
        @(negedge clk_core);
      both_resets_pulse();
      wait_update_landed();
      reg_check(ADDR_HEAD_ENABLE, 32'h0);
      if (k % 6 == 5) begin
        flush_all();
        configure(cfg);
        send_profile_set(4'hF, 40);
        settle("after both resets in the handshake");
      end
    end

    case_core_reset_before_copy();

    note("test_mode: the reset pins act directly");
    test_mode = 1'b1;
    both_resets_pulse();
    check_after_both_resets();
    configure(random_config(4'hF));
    send_profile_set(4'hF, 64);
    settle("in test_mode");
    test_mode = 1'b0;
    both_resets_pulse();
    check_after_both_resets();
  endtask

  // Backpressure

  task automatic test_backpressure();
    config_t cfg;
    int ready [5];
    int burst [5];
    ready = '{50, 10, 95, 60, 35};
    burst = '{0, 0, 0, 40, 300};
    for (int phase = 0; phase < 5; phase++) begin
      cfg = random_config(phase == 2 ? 4'($urandom_range(15, 1)) : 4'hF);
      configure(cfg);
      note($sformatf("backpressure phase %0d: ready %0d%%, bursts %0d, %s", phase, ready[phase], burst[phase],
                     config_text(cfg)));
      sink_ready_percent = ready[phase];
      sink_burst = burst[phase];
      sources_random_gaps(80);
      for (int p = 0; p < (phase == 1 ? 2 : 4); p++)
        send_random_set(cfg.head_enable);
      if (phase == 3) begin
        wait_lines(lines_received + 1);
        check_counters_live();
      end
      settle("backpressure");
      check_counters("backpressure");
    end
    sink_burst = 0;
  endtask

  // Sort-buffer port contention

  task automatic send_narrow_set(int first_column, int columns, logic [3:0] narrow);
    beat_t beats [$];
    shape_t s;
    for (int h = 0; h < 4; h++) begin
      if (narrow[h]) begin
        s = plain_shape(256, first_column * 256 + h * 17, (columns * 256) / 256);
        s.jitter = 40;
        s.displace_percent = 20;
        s.displace_max = 3;
        s.z_start = 100 * h;
        s.z_walk = 500;
        s.quality_low = 0;
        s.quality_high = 255;
      end else
        s = dense_shape(h);
      build_profile(s, beats);
      send(h, beats);
    end
    lines_expected++;
  endtask

  task automatic test_contention();
    config_t cfg;
    cfg = base_config();
    cfg.gap_limit = 20'h04000;
    cfg.gain[2] = 18'h12345;
    cfg.offset[3] = 16'd999;
    configure(cfg);
    sources_no_gaps();

    note("both halves full, line SRAMs full");
    sink_hold = 1;
    for (int p = 0; p < 6; p++)
      send_narrow_set(900 + 10 * p, 64, 4'b0100);
    wait_core(9000);
    wait_heads_stalled(30000);
    if (lines_received != 0 || line_tvalid !== 1'b1)
      fail("a full line should wait at the output while every head is stalled");
    sink_hold = 0;
    settle("contention after a stall");

    note("walker reads against window writes");
    for (int p = 0; p < 4; p++)
      send_narrow_set(100 + 400 * p, 32 + 32 * p, 4'($urandom_range(15, 1)));
    send_narrow_set(1500, 16, 4'hF);
    send_narrow_set(2030, 18, 4'hF);
    settle("contention streaming");

    note("contention with backpressure");
    sink_ready_percent = 60;
    sources_random_gaps(10);
    for (int p = 0; p < 4; p++)
      send_narrow_set(300 + 300 * p, 64, 4'b1001);
    settle("contention with backpressure");
    check_counters("contention");
  endtask

  // Registers

  task automatic test_apb();
    logic [11:0] unmapped [10];
    logic [11:0] config_addresses [12];
    logic [31:0] value;
    logic [31:0] id;
    config_t cfg;
    int counters_before;

    note("reset values and access rules");
    reg_read(ADDR_ID, id);
    check_reset_registers();
    status_wait(32'h7F, (1 << STATUS_CONFIG_LOADED) | (1 << STATUS_CORE_IDLE), 10, "status after reset");
    for (int h = 0; h < 4; h++) begin
      reg_check(12'(ADDR_DROP_DISPLACED + 4 * h), 32'h0);
      reg_check(12'(ADDR_DROP_OVERFLOW + 4 * h), 32'h0);
    end
    reg_check(ADDR_PROFILES, 32'h0);
    reg_check(ADDR_LINES, 32'h0);
    reg_check(ADDR_NODATA_COLUMNS, 32'h0);

    unmapped = '{12'h00C, 12'h040, 12'h044, 12'h0FC, 12'h12C, 12'h130, 12'h224, 12'h800, 12'hFFC, 12'h00D};
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'h0, 1);
      reg_write(unmapped[i], $urandom, 1);
    end
    reg_write(ADDR_ID, $urandom, 1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    for (int a = ADDR_DROP_DISPLACED; a <= ADDR_NODATA_COLUMNS; a += 4)
      reg_write(12'(a), $urandom, 1);
    reg_check(ADDR_ID, id);
    reg_check(12'(ADDR_ID + 3), id);
    status_wait(32'h7F, (1 << STATUS_CONFIG_LOADED) | (1 << STATUS_CORE_IDLE), 10, "status after failed writes");

    note("configuration registers");
    config_addresses = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                         12'h038, 12'h03C};
    for (int round = 0; round < 3; round++)
      foreach (config_addresses[i]) begin
        value = round == 0 ? 32'hFFFF_FFFF : $urandom;
        reg_write(12'(config_addresses[i] + $urandom_range(3)), value);
        reg_check(config_addresses[i], config_register(apb_config, config_addresses[i]));
        reg_check(12'(config_addresses[i] + $urandom_range(3)), config_register(apb_config, config_addresses[i]));
      end
    status_expect(STATUS_CONFIG_DIRTY, 1, "after configuration writes");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    status_expect(STATUS_CONFIG_DIRTY, 1, "CTRL without command bits");
    reg_check(ADDR_CTRL, 32'h0);
    cfg = base_config();
    configure(cfg);
    status_expect(STATUS_CONFIG_DIRTY, 0, "after UPDATE");

    note("pending update and snapshot with clk_core stopped");
    wait_core(5);
    core_clock_run = 0;
    reg_write(ADDR_GAIN, 32'h0001_2345);
    reg_write(ADDR_CTRL, 32'h1);
    status_wait((1 << STATUS_UPDATE_PENDING) | (1 << STATUS_CONFIG_DIRTY), 1 << STATUS_UPDATE_PENDING, 10,
                "update pending");
    foreach (config_addresses[i]) begin
      reg_write(config_addresses[i], $urandom, 1);
      reg_check(config_addresses[i], config_register(apb_config, config_addresses[i]));
    end
    status_expect(STATUS_CONFIG_DIRTY, 0, "failed writes leave the dirty flag");
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h2);
    status_expect(STATUS_SNAPSHOT_PENDING, 1, "snapshot pending");
    reg_check(ADDR_LINES, 32'h0, 1);
    reg_check(ADDR_NODATA_COLUMNS, 32'h0, 1);
    reg_write(ADDR_CTRL, 32'h2);
    status_expect(STATUS_UPDATE_PENDING, 1, "update still pending");
    core_clock_run = 1;
    status_wait((1 << STATUS_UPDATE_PENDING) | (1 << STATUS_SNAPSHOT_PENDING) | (1 << STATUS_SNAPSHOT_VALID) |
                (1 << STATUS_CONFIG_LOADED), (1 << STATUS_SNAPSHOT_VALID) | (1 << STATUS_CONFIG_LOADED), 100,
                "both copies land when the clock runs");
    cfg.gain[0] = 18'h12345;
    candidates.delete();
    candidates.push_back(cfg);

    note("counters under traffic");
    cfg.quality_threshold = 8'd40;
    configure(cfg);
    for (int p = 0; p < 3; p++)
      send_random_set(4'hF);
    wait_lines(lines_received + 1);
    status_expect(STATUS_CORE_IDLE, 0, "walker busy");
    check_counters_live();
    settle("counters");
    check_counters("counters");
    status_expect(STATUS_CORE_IDLE, 1, "walker idle");
    counters_before = model_lines;
    send_random_set(4'hF);
    settle("bank holds");
    reg_check(ADDR_LINES, {16'h0, 16'(counters_before)});
    check_counters("new snapshot");

    note("UPDATE and SNAPSHOT in one write");
    cfg = random_config(4'hF);
    write_config(cfg);
    reg_write(ADDR_CTRL, 32'h3);
    candidates.delete();
    candidates.push_back(cfg);
    status_wait((1 << STATUS_UPDATE_PENDING) | (1 << STATUS_SNAPSHOT_PENDING) | (1 << STATUS_SNAPSHOT_VALID),
                1 << STATUS_SNAPSHOT_VALID, 100, "update and snapshot");
    reg_check(ADDR_LINES, {16'h0, 16'(model_lines)});
    send_random_set(4'hF);
    settle("after UPDATE and SNAPSHOT");

    note("accesses while the core is in reset");
    cfg.offset[2] = 16'h7654;
    write_config(cfg);
    rst_core_n = 1'b0;
    repeat (4) @(negedge pclk);
    status_expect(STATUS_CORE_RESET, 1, "core in reset");
    reg_check(ADDR_PROFILES, 32'h0, 1);
    reg_write(ADDR_CTRL, 32'h2, 1);
    reg_write(ADDR_CTRL, 32'h3, 1);
    status_expect(STATUS_CONFIG_DIRTY, 1, "UPDATE and SNAPSHOT refused while the core is in reset");
    request_update();
    status_expect(STATUS_CONFIG_DIRTY, 0, "UPDATE while the core is in reset");
    candidates.push_back(cfg);
    status_expect(STATUS_SNAPSHOT_VALID, 0, "snapshot cleared by the core reset");
    #13.7;
    rst_core_n = 1'b1;
    wait_update_landed();
    status_wait(32'h7F, (1 << STATUS_CONFIG_LOADED) | (1 << STATUS_CORE_IDLE), 20, "after core reset");
    reg_check(ADDR_LINES, 32'h0);
    send_random_set(4'hF);
    settle("update made while the core was in reset");

    note("rst_core_n falls during a counter read");
    for (int k = 0; k < 3; k++)
      fork
        reg_check(ADDR_LINES, 32'h0, 1);
        begin
          wait (apb_psel && apb_penable);
          #(1.3 + 5.0 * k);
          core_reset_pulse(120.0);
        end
      join
    wait_update_landed();
    send_random_set(4'hF);
    settle("after counter reads cut by the core reset");
    check_counters("after counter reads cut by the core reset");

    note("presetn clears the registers");
    write_config(random_config(4'hF));
    apb_reset_pulse(80.0);
    check_reset_registers();
    wait_update_landed();
    status_wait(32'h5F, 1 << STATUS_CONFIG_LOADED, 20, "after presetn");
    apb_read_through_reset(id);
    check_reset_registers();
  endtask

  // Arithmetic

  // A profile from explicit points, sorted by the caller
  function automatic void send_points(int h, int xs [$], int zs [$], int qs [$]);
    for (int i = 0; i < xs.size(); i++)
      send_point(h, xs[i], zs[i], qs[i], i == xs.size() - 1);
    if (xs.size() == 0)
      send_close(h);
  endfunction

  function automatic void hold_sources(bit hold);
    for (int h = 0; h < 4; h++)
      source_pause[h] = hold;
  endfunction

  // Sources wait while the line's configuration is applied
  task automatic run_line(config_t cfg, input string what);
    configure(cfg);
    hold_sources(0);
    lines_expected++;
    settle(what);
    hold_sources(1);
  endtask

  task automatic expect_height(int column, int height, input string what);
    if ($signed(last_line[column]) != height)
      fail($sformatf("%s: column %0d gave %0d, expected %0d", what, column, $signed(last_line[column]), height));
  endtask

  task automatic test_arith();
    config_t cfg;
    int xs [$];
    int zs [$];
    int qs [$];
    int threshold;
    int gap;

    hold_sources(1);
    note("maximum span");
    cfg = base_config();
    cfg.head_enable = 4'h1;
    cfg.gap_limit = 20'hFFFFF;
    send_points(0, '{0, 20'hFFFFF}, '{-30000, 32767}, '{255, 255});
    run_line(cfg, "maximum span");
    cfg.gain[0] = 18'h3FFFF;
    cfg.offset[0] = 16'h8001;
    send_points(0, '{1, 20'hFFFFF}, '{-32768, 32767}, '{0, 0});
    run_line(cfg, "maximum span with maximum gain");

    note("saturation");
    cfg = base_config();
    cfg.gain[0] = 18'h3FFFF;
    cfg.gain[1] = 18'h10000;
    cfg.offset[1] = 16'h7FFF;
    cfg.gain[2] = 18'h10000;
    cfg.offset[2] = 16'h8000;
    cfg.gain[3] = 18'h0;
    cfg.offset[3] = 16'h8000;
    cfg.gap_limit = 20'h00400;
    for (int h = 0; h < 4; h++) begin
      xs.delete();
      zs.delete();
      qs.delete();
      for (int i = 0; i < 120; i++) begin
        xs.push_back((h * 512 + 4 * i) * 256);
        zs.push_back(i % 3 == 0 ? 32767 : (i % 3 == 1 ? -32768 : int'($urandom_range(65535)) - 32768));
        qs.push_back(255);
      end
      send_points(h, xs, zs, qs);
    end
    run_line(cfg, "saturation");
    expect_height(0, 32767, "gain maximum on 32767");
    expect_height(4, -32767, "gain maximum on -32768");
    expect_height(512, 32767, "offset 32767");
    expect_height(1024 + 4, -32767, "offset -32768");
    expect_height(1536 + 2, -32767, "gain 0 and offset -32768");

    note("gain 0 and offsets");
    cfg = base_config();
    cfg.gap_limit = 20'h01000;
    for (int h = 0; h < 4; h++) begin
      cfg.gain[h] = h == 0 ? 18'h0 : 18'($urandom);
      cfg.offset[h] = h == 0 ? 16'd4321 : 16'($urandom);
      cfg.priority_order = 8'h1B;
    end
    for (int p = 0; p < 2; p++) begin
      send_profile_set(4'hF);
      lines_expected--;
      run_line(cfg, "gain 0 and random gains");
      cfg.priority_order = 8'hE4;
    end
    expect_height(1000, 4321, "gain 0 gives the offset");

    note("half-way rounding");
    cfg = base_config();
    cfg.head_enable = 4'h3;
    cfg.gap_limit = 20'h00200;
    cfg.gain[1] = 18'h08000;
    cfg.offset[1] = -16'sd3;
    for (int h = 0; h < 2; h++) begin
      xs.delete();
      zs.delete();
      qs.delete();
      for (int i = 0; i < 128; i++) begin
        xs.push_back((8 * i + 4 * h) * 256);
        zs.push_back(int'($urandom_range(200)) - 100);
        qs.push_back(255);
        xs.push_back((8 * i + 4 * h + 2) * 256);
        zs.push_back(zs[zs.size() - 1] + (i % 2 == 0 ? 1 : -1) * (2 * int'($urandom_range(40)) + 1));
        qs.push_back(255);
      end
      send_points(h, xs, zs, qs);
    end
    run_line(cfg, "half-way rounding");

    note("gap limit edges");
    for (int round = 0; round < 2; round++) begin
      gap = round == 0 ? 0 : 300 + $urandom_range(500);
      cfg = base_config();
      cfg.head_enable = 4'h5;
      cfg.gap_limit = 20'(gap);
      for (int h = 0; h < 4; h += 2) begin
        xs.delete();
        zs.delete();
        qs.delete();
        xs.push_back(h * 128);
        for (int i = 1; i < 256 && xs[i - 1] < 2040 * 256; i++)
          xs.push_back(xs[i - 1] + (round == 0 ? 1 + $urandom_range(4000) : gap + int'($urandom_range(2)) - 1));
        foreach (xs[i]) begin
          zs.push_back(int'($urandom_range(2000)) - 1000);
          qs.push_back(255);
        end
        send_points(h, xs, zs, qs);
      end
      run_line(cfg, "gap limit edges");
    end

    note("quality threshold edges");
    for (int round = 0; round < 3; round++) begin
      threshold = round == 0 ? 255 : (round == 1 ? 0 : 1 + $urandom_range(253));
      cfg = base_config();
      cfg.quality_threshold = 8'(threshold);
      cfg.priority_order = 8'($urandom);
      for (int h = 0; h < 4; h++) begin
        xs.delete();
        zs.delete();
        qs.delete();
        for (int i = 0; i < 200; i++) begin
          xs.push_back((10 * i + 2 * h) * 256 + $urandom_range(255));
          zs.push_back(int'($urandom_range(4000)) - 2000);
          case ($urandom_range(4))
            0: qs.push_back(threshold == 0 ? 0 : threshold - 1);
            1: qs.push_back(threshold);
            2: qs.push_back(threshold == 255 ? 255 : threshold + 1);
            3: qs.push_back(0);
            default: qs.push_back(255);
          endcase
        end
        send_points(h, xs, zs, qs);
      end
      cfg.gap_limit = 20'h01400;
      run_line(cfg, "quality threshold edges");
    end

    note("priority orders");
    for (int round = 0; round < 5; round++) begin
      logic [7:0] orders [5];
      orders = '{8'h00, 8'hFF, 8'h1B, 8'hB1, 8'($urandom)};
      cfg = random_config(4'hF);
      cfg.gap_limit = 20'h00C00;
      cfg.quality_threshold = 8'd60;
      cfg.priority_order = orders[round];
      send_profile_set(4'hF);
      lines_expected--;
      run_line(cfg, $sformatf("priority %h", orders[round]));
    end

    note("random arithmetic");
    for (int round = 0; round < 3; round++) begin
      cfg = random_config(4'($urandom_range(15, 1)));
      send_random_set(cfg.head_enable);
      lines_expected--;
      run_line(cfg, "random arithmetic");
    end
    check_counters("arithmetic");
  endtask

  // Head enable

  task automatic test_disable();
    config_t cfg;
    logic [3:0] mask;
    int held_lines;
    case_all_disabled(3000);

    note("random enable masks with a restart between");
    for (int round = 0; round < 5; round++) begin
      mask = 4'($urandom_range(15, 1));
      cfg = random_config(mask);
      cfg.gap_limit = 20'h01000;
      configure(cfg);
      for (int p = 0; p < 1 + round % 3; p++)
        send_profile_set(mask);
      settle("enable mask");
    end

    note("head 2 disabled with closed halves waiting");
    cfg = base_config();
    configure(cfg);
    sink_hold = 1;
    held_lines = lines_received;
    for (int p = 0; p < 5; p++)
      send_profile_set(4'hF);
    wait_core(9000);
    wait_heads_stalled(30000);
    if (lines_received != held_lines || line_tvalid !== 1'b1)
      fail("two lines should wait in the line SRAMs");
    cfg.head_enable = 4'b1011;
    write_config(cfg);
    request_update();
    wait_update_landed();
    candidates.push_back(cfg);
    source_clear(2);
    heads[2].keep_closed(2);
    sink_hold = 0;
    settle("head 2 disabled with halves closed");
    cfg.head_enable = 4'hF;
    configure(cfg);
    for (int p = 0; p < 2; p++)
      send_profile_set(4'hF);
    settle("head 2 enabled again");

    case_all_disabled(2000);
    check_counters("disable");
  endtask

  // Update during a line's drain

  // Four short profiles that bracket every column but 0; head 3 ends on a plain point,
  // so that its closing beat can be released at a chosen edge
  function automatic void send_drain_profiles();
    beat_t beats [$];
    shape_t s;
    for (int h = 0; h < 4; h++) begin
      s = plain_shape(24, 100 + 4000 * h, 23000);
      s.z_start = int'($urandom_range(4000)) - 2000;
      s.z_walk = 400;
      build_profile(s, beats);
      if (h == 3)
        beats[beats.size() - 1].last = 0;
      send(h, beats);
    end
    lines_expected++;
  endfunction

  function automatic real next_pclk_rise(real after);
    return pclk_rise_time + PCLK_PERIOD * ($floor((after - pclk_rise_time) / PCLK_PERIOD) + 1.0);
  endfunction

  // Picks the core edge that takes the closing beat and the pclk edge that completes the UPDATE
  // write, offset core cycles after it. The server drives psel at the first pclk fall after a
  // request is posted and completes the write 1.5 periods later.
  task automatic plan_drain_update(int offset, output real close_at, output real update_at);
    real now_time;
    now_time = $realtime;
    close_at = core_rise_time + 2.0 * core_period;
    forever begin
      update_at = next_pclk_rise(close_at + offset * core_period);
      if (update_at < close_at + (offset + 1) * core_period && update_at - 2.25 * PCLK_PERIOD > now_time + 0.5)
        break;
      close_at += core_period;
    end
  endtask

  task automatic test_update_drain();
    localparam int START_SPAN = 16;
    localparam int DRAIN_BEFORE = 40;
    localparam int DRAIN_AFTER = 8;
    localparam int STRIDE = 200;
    config_t cfg [2];
    int offsets [$];
    int measured [$];
    bit busy_copy [$];
    real close_times [$];
    int base;
    int first_offset;
    int window;
    int late_new;
    int early_old;
    int start_count;
    int drain_count;
    int other_count;
    int covered [int];
    logic [31:0] status;
    longint start;

    note("case: UPDATE completing in each cycle of a line's drain");
    cfg[0] = base_config();
    cfg[0].gap_limit = 20'h06000;
    cfg[1] = cfg[0];
    for (int h = 0; h < 4; h++) begin
      cfg[0].gain[h] = 18'h0C000 + 18'h01000 * h;
      cfg[0].offset[h] = 16'(50 + 30 * h);
      cfg[1].gain[h] = 18'h15000 + 18'h00800 * h;
      cfg[1].offset[h] = 16'(-120 - 45 * h);
    end
    configure(cfg[0]);
    base = lines_received;

    // a line without an update sets where the walk ends and the output starts
    send_drain_profiles();
    wait_sources_empty(4000);
    send_close(3);
    wait_core(4);
    close_times.push_back(close_time);
    send_drain_profiles();
    wait_lines(base + 1);
    first_offset = int'($floor((line_first_times[base] - close_times[0]) / core_period + 0.5));
    window = int'($floor((line_last_times[base] - close_times[0]) / core_period + 0.5));
    note($sformatf("drain: first line beat %0d and last %0d core cycles after the closing beat", first_offset,
                   window));
    for (int o = 0; o < window; o++)
      if (o < START_SPAN || (o >= first_offset - DRAIN_BEFORE && o <= first_offset + DRAIN_AFTER) ||
          o % STRIDE == 0 || o == window - 1)
        offsets.push_back(o);

    // line base + 1 + k drains with cfg[k % 2] while the UPDATE to the other lands
    for (int k = 0; k < offsets.size(); k++) begin
      config_t next;
      real close_at;
      real update_at;
      next = cfg[(k + 1) % 2];

      for (int h = 0; h < 4; h++) begin
        reg_write(12'(ADDR_GAIN + 8 * h), {14'h0, next.gain[h]});
        reg_write(12'(ADDR_OFFSET + 8 * h), {16'h0, next.offset[h]});
      end
      status_expect(STATUS_CONFIG_DIRTY, 1, "new gain and offset written");

      // walker and pipeline idle once the previous line has begun to leave
      wait_sources_empty(4000);
      while (line_first_times.size() < base + k + 1)
        @(negedge clk_core);
      wait_core(2);

      plan_drain_update(offsets[k], close_at, update_at);
      fork
        begin
          #(close_at - 0.75 * core_period - $realtime);
          send_close(3);
        end
        begin
          #(update_at - 2.25 * PCLK_PERIOD - $realtime);
          request_update();
        end
      join
      candidates.push_back(next);
      if (close_time < close_at - 0.01 || close_time > close_at + 0.01)
        fail($sformatf("closing beat accepted at %0t, planned for %0.3f ns", close_time, close_at));
      close_times.push_back(close_time);
      measured.push_back(int'($floor((update_time - close_time) / core_period)));
      if (measured[k] != offsets[k])
        fail($sformatf("UPDATE completed %0d core cycles after the closing beat, planned %0d", measured[k],
                       offsets[k]));

      // STATUS must not show the copy done while the core is busy, unless the copy went ahead
      // of the line start, which is judged once the line has arrived
      busy_copy.push_back(0);
      start = apb_cycle;
      forever begin
        read_status(status);
        if (!status[STATUS_UPDATE_PENDING] && !status[STATUS_CORE_IDLE] && !busy_copy[k]) begin
          busy_copy[k] = 1;
          if (offsets[k] >= START_SPAN)
            fail($sformatf("UPDATE at offset %0d: STATUS %h shows the copy done while the core is busy", offsets[k],
                           status));
        end
        if (!status[STATUS_UPDATE_PENDING] && status[STATUS_CONFIG_LOADED])
          break;
        if (apb_cycle - start > 2000) begin
          fail($sformatf("copy requested at offset %0d never landed, STATUS %h", offsets[k], status));
          break;
        end
      end
      send_drain_profiles();
    end
    send_close(3);
    settle("update in drain");
    while (candidates.size() > 1)
      void'(candidates.pop_front());

    // Each line against the configuration it had to use. An UPDATE seen before the walker starts
    // the line lands first, so the line takes the new configuration whole.
    late_new = -1;
    early_old = window;
    start_count = 0;
    drain_count = 0;
    other_count = 0;
    if (judged_configs[base] != cfg[0])
      fail($sformatf("line %0d did not take the first configuration", base));
    for (int k = 0; k < offsets.size(); k++) begin
      int line;
      int length;
      bit took_new;
      line = base + 1 + k;
      length = int'($floor((line_last_times[line] - close_times[k + 1]) / core_period + 0.5));
      if (measured[k] < 0 || measured[k] >= length)
        fail($sformatf("line %0d: UPDATE at offset %0d lies outside its drain of %0d cycles", line, measured[k],
                       length));
      took_new = judged_configs[line] == cfg[(k + 1) % 2];
      if (!took_new && judged_configs[line] != cfg[k % 2])
        fail($sformatf("line %0d matched neither configuration", line));
      else if (took_new) begin
        if (measured[k] >= START_SPAN)
          fail($sformatf("line %0d took the new configuration from an UPDATE %0d cycles into its drain", line,
                         measured[k]));
        if (measured[k] > late_new)
          late_new = measured[k];
      end else begin
        if (length != window)
          fail($sformatf("line %0d: last beat %0d cycles after its closing beat, expected %0d", line, length,
                         window));
        if (busy_copy[k] && measured[k] < START_SPAN)
          fail($sformatf("UPDATE at offset %0d: STATUS showed the copy done while the core was busy",
                         measured[k]));
        if (measured[k] < early_old)
          early_old = measured[k];
      end
      covered[measured[k]] = 1;
    end
    if (judged_configs[base + 1 + offsets.size()] != cfg[offsets.size() % 2])
      fail("the line after the last UPDATE kept the old configuration");
    if (late_new >= early_old)
      fail($sformatf("lines took the new configuration up to offset %0d and the old one from %0d", late_new,
                     early_old));

    foreach (covered[o])
      if (o < START_SPAN)
        start_count++;
      else if (o >= first_offset - DRAIN_BEFORE && o <= first_offset + DRAIN_AFTER)
        drain_count++;
      else
        other_count++;
    if (start_count != START_SPAN || drain_count != DRAIN_BEFORE + DRAIN_AFTER + 1)
      fail($sformatf("offsets missed: %0d of %0d at the line start, %0d of %0d around the pipeline drain",
                     start_count, START_SPAN, drain_count, DRAIN_BEFORE + DRAIN_AFTER + 1));
    note($sformatf("update in drain: %0d offsets of %0d, every cycle of 0 to %0d and of %0d to %0d, %0d more",
                   covered.num(), window, START_SPAN - 1, first_offset - DRAIN_BEFORE, first_offset + DRAIN_AFTER,
                   other_count));
    note($sformatf("update in drain: lines took the new configuration up to offset %0d, the old one from %0d",
                   late_new, early_old));
  endtask

  // Memory test

  real bist_start_time;
  longint bist_start_cycle;
  real bist_idle_time;
  bit bist_hold_watch = 0;
  bit stall_watch = 0;
  int stall_run [4];
  int stall_longest [4];

  // Heads stay stalled through a test, and the longest stall under a refused start is measured
  always @(negedge clk_core) begin
    #1;
    for (int h = 0; h < 4; h++) begin
      if (bist_hold_watch && head_tready[h] !== 1'b0) begin
        fail($sformatf("head%0d_tready high during a memory test", h));
        bist_hold_watch = 0;
      end
      if (stall_watch && head_tvalid[h] === 1'b1 && head_tready[h] !== 1'b1) begin
        stall_run[h]++;
        if (stall_run[h] > stall_longest[h])
          stall_longest[h] = stall_run[h];
      end else
        stall_run[h] = 0;
    end
  end

  function automatic logic [31:0] bist_word(bit valid, int sram, int element, int background, int address);
    return {valid, 4'h0, 3'(sram), 5'h0, 3'(element), 3'h0, 1'(background), 3'h0, 9'(address)};
  endfunction

  // The write completes at the pclk rise half a period before the APB server returns
  task automatic bist_start(bit check);
    reg_write(ADDR_BIST_CTRL, check ? 32'h3 : 32'h1);
    bist_start_time = $realtime - PCLK_PERIOD / 2.0;
    bist_start_cycle = core_cycle;
  endtask

  // A read samples the register a period and a half before the server returns
  task automatic bist_wait(output logic [31:0] status, input real limit_us, input string where);
    real start;
    start = $realtime;
    forever begin
      reg_read(ADDR_BIST_STATUS, status);
      if (!status[BIST_BUSY]) begin
        bist_idle_time = $realtime - 1.5 * PCLK_PERIOD;
        break;
      end
      if (status !== 32'h1)
        fail($sformatf("%s: BIST_STATUS %h while BUSY, expected 1", where, status));
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: BUSY still high after %0.1f us", where, limit_us));
        break;
      end
    end
  endtask

  task automatic bist_expect(input logic [31:0] status, input logic [31:0] expected_status, input logic [31:0] first,
                             input logic [31:0] each_sram, input string where);
    if (status !== expected_status)
      fail($sformatf("%s: BIST_STATUS %h, expected %h", where, status, expected_status));
    reg_check(ADDR_BIST_STATUS, expected_status);
    reg_check(ADDR_BIST_FIRST, first);
    for (int k = 0; k < 6; k++)
      reg_check(12'(ADDR_BIST_SRAM + 4 * k), each_sram);
  endtask

  task automatic case_bist_refused_line();
    logic [31:0] status;
    logic [63:0] waiting_data;
    longint start;
    note("case: memory test started while the last line beat waits");
    sink_stop_beat = LINE_BEATS - 1;
    send_profile_set(4'hF);
    start = core_cycle;
    while (!(line_beat_count == LINE_BEATS - 1 && sink_waiting) && core_cycle - start < 20000)
      @(negedge clk_core);
    if (line_tvalid !== 1'b1 || line_tlast !== 1'b1)
      fail("the closing line beat is not waiting");
    waiting_data = line_tdata;
    bist_start(0);
    bist_wait(status, 4.0, "start against a waiting line beat");
    if (status !== (1 << BIST_REFUSED))
      fail($sformatf("start against a waiting line beat: BIST_STATUS %h, expected REFUSED alone", status));
    if (line_tvalid !== 1'b1 || line_tlast !== 1'b1 || line_tdata !== waiting_data)
      fail("the waiting line beat changed under a refused start");
    reg_check(ADDR_BIST_FIRST, 32'h0);
    sink_stop_beat = -1;
    settle("line held under a refused start");
  endtask

  task automatic case_bist_refused_profile();
    logic [31:0] status;
    note("case: memory test started while profiles arrive");
    sources_no_gaps();
    send_profile_set(4'hF);
    while (source_queue[0].size() > 200)
      @(negedge clk_core);
    stall_run = '{0, 0, 0, 0};
    stall_longest = '{0, 0, 0, 0};
    stall_watch = 1;
    bist_start(0);
    bist_wait(status, 4.0, "start against arriving profiles");
    stall_watch = 0;
    if (status !== (1 << BIST_REFUSED))
      fail($sformatf("start against arriving profiles: BIST_STATUS %h, expected REFUSED alone", status));
    note($sformatf("refused start stalled the heads for %0d, %0d, %0d and %0d cycles", stall_longest[0],
                   stall_longest[1], stall_longest[2], stall_longest[3]));
    for (int h = 0; h < 4; h++)
      if (stall_longest[h] < 1 || stall_longest[h] > 4)
        fail($sformatf("head %0d stalled %0d cycles under a refused start, expected 1 to 4", h, stall_longest[h]));
    settle("profiles arriving under a refused start");
  endtask

  task automatic case_bist_core_reset();
    logic [31:0] status;
    note("case: rst_core_n during a memory test");
    bist_start(0);
    wait_core(300);
    reg_check(ADDR_BIST_STATUS, 32'h1);
    rst_core_n = 1'b0;
    status_wait(1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET, 20, "core in reset");
    bist_wait(status, 2.0, "test cut by rst_core_n");
    if (status !== 32'h0)
      fail($sformatf("test cut by rst_core_n: BIST_STATUS %h, expected 0", status));
    reg_write(ADDR_BIST_CTRL, 32'h1, 1);
    reg_check(ADDR_BIST_STATUS, 32'h0);
    reg_check(ADDR_BIST_FIRST, 32'h0);
    #17.3;
    rst_core_n = 1'b1;
    wait_update_landed();
    reg_check(ADDR_BIST_STATUS, 32'h0);
    send_profile_set(4'hF);
    settle("profile after rst_core_n in a memory test");
  endtask

  task automatic case_bist_apb_reset(config_t cfg);
    note("case: presetn during a memory test");
    bist_start(0);
    wait_core(300);
    apb_reset_pulse(80.0);
    reg_check(ADDR_BIST_STATUS, 32'h0);
    reg_check(ADDR_BIST_FIRST, 32'h0);
    wait_update_landed();
    reg_check(ADDR_BIST_STATUS, 32'h0);
    configure(cfg);
  endtask

  // Requests against a running test, then its result and length
  // rst_core_n falls while the core is still winding down a test that presetn ended
  task automatic case_bist_reset_in_abort(config_t cfg);
    note("case: rst_core_n while presetn ends a memory test");
    bist_start(0);
    wait_core(300);
    #($urandom_range(997) / 100.0);
    presetn = 1'b0;
    wait_core(6);
    rst_core_n = 1'b0;
    #100.0;
    presetn = 1'b1;
    apb_after_reset = 1;
    #17.3;
    rst_core_n = 1'b1;
    wait_update_landed();
    reg_check(ADDR_BIST_STATUS, 32'h0);
    configure(cfg);
  endtask

  task automatic case_bist_normal(config_t next);
    logic [31:0] status;
    real busy_cycles;
    note("case: memory test with requests during it");
    bist_start(0);
    reg_write(ADDR_BIST_CTRL, 32'h1, 1);
    reg_write(ADDR_BIST_CTRL, 32'h3, 1);
    reg_check(ADDR_BIST_FIRST, 32'h0, 1);
    for (int k = 0; k < 6; k++)
      reg_check(12'(ADDR_BIST_SRAM + 4 * k), 32'h0, 1);
    reg_check(ADDR_BIST_STATUS, 32'h1);

    bist_hold_watch = 1;
    send_profile_set(4'hF);
    write_config(next);
    request_update();
    status_expect(STATUS_UPDATE_PENDING, 1, "update requested during a memory test");
    status_expect(STATUS_CONFIG_LOADED, 1, "update requested during a memory test");
    check_counters("snapshot during a memory test");
    while (core_cycle < bist_start_cycle + BIST_OPERATION_CYCLES - 1000)
      @(negedge clk_core);
    status_expect(STATUS_UPDATE_PENDING, 1, "update waits for the memory test");
    reg_check(ADDR_BIST_STATUS, 32'h1);
    while ($realtime < bist_start_time + BIST_OPERATION_CYCLES * core_period)
      @(negedge clk_core);
    bist_hold_watch = 0;

    bist_wait(status, 10.0, "normal test");
    busy_cycles = (bist_idle_time - bist_start_time) / core_period;
    note($sformatf("memory test BUSY for %0.1f core cycles", busy_cycles));
    if (busy_cycles < BIST_OPERATION_CYCLES || busy_cycles > BIST_OPERATION_CYCLES + 120)
      fail($sformatf("memory test BUSY for %0.1f core cycles, expected %0d to %0d", busy_cycles,
                     BIST_OPERATION_CYCLES, BIST_OPERATION_CYCLES + 120));
    bist_expect(status, (1 << BIST_DONE) | (1 << BIST_PASS), 32'h0, 32'h0, "normal test");

    // window for the power of a running test, inside its operations
    $display("FIGURE bist_start_ns %0d", int'(bist_start_time + 50 * core_period));
    $display("FIGURE bist_end_ns %0d", int'(bist_start_time + BIST_OPERATION_CYCLES * core_period));
    candidates.delete();
    candidates.push_back(next);
    wait_update_landed();
    settle("profiles offered during a memory test");
  endtask

  task automatic case_bist_check();
    logic [31:0] status;
    note("case: comparator-check memory test");
    bist_start(1);
    wait_core(BIST_OPERATION_CYCLES);
    bist_wait(status, 10.0, "comparator check");
    bist_expect(status, 32'h3F00 | (1 << BIST_CHECK) | (1 << BIST_DONE), bist_word(1, 0, 1, 0, 0),
                bist_word(1, 0, 1, 0, 0), "comparator check");
  endtask

  task automatic test_bist();
    config_t cfg;
    config_t next;
    note("memory test registers after reset");
    reg_check(ADDR_BIST_STATUS, 32'h0);
    reg_check(ADDR_BIST_FIRST, 32'h0);
    for (int k = 0; k < 6; k++)
      reg_check(12'(ADDR_BIST_SRAM + 4 * k), 32'h0);
    reg_check(ADDR_BIST_CTRL, 32'h0);
    for (int a = ADDR_BIST_STATUS; a <= ADDR_BIST_SRAM + 20; a += 4)
      reg_write(12'(a), 32'h3, 1);
    reg_check(12'(ADDR_BIST_SRAM + 24), 32'h0, 1);

    cfg = base_config();
    cfg.gap_limit = 20'h00E00;
    cfg.quality_threshold = 8'd20;
    for (int h = 0; h < 4; h++) begin
      cfg.gain[h] = 18'h0E000 + 18'h01800 * h;
      cfg.offset[h] = 16'(-300 + 170 * h);
    end
    configure(cfg);
    send_profile_set(4'hF);
    settle("before the memory tests");

    case_bist_refused_line();
    case_bist_refused_profile();
    case_bist_core_reset();
    case_bist_apb_reset(cfg);
    case_bist_reset_in_abort(cfg);

    next = cfg;
    next.priority_order = 8'h39;
    for (int h = 0; h < 4; h++) begin
      next.gain[h] = 18'h11000 + 18'h00C00 * h;
      next.offset[h] = 16'(90 - 60 * h);
    end
    case_bist_normal(next);
    case_bist_check();

    note("profiles after the memory tests");
    for (int p = 0; p < 3; p++)
      send_profile_set(4'hF);
    settle("profiles after the memory tests");
    for (int a = ADDR_HEAD_ENABLE; a <= ADDR_OFFSET + 24; a += 4)
      reg_check(12'(a), config_register(apb_config, 12'(a)));
    check_counters("after the memory tests");
  endtask

  // Main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    line_beat_count = 0;
    sink_fire = 0;
    sink_waiting = 0;
    sink_burst_left = 0;
    sink_burst_ready = 1;
    apb_after_reset = 0;
    heads_off = 4'h0;
    debug_lines = $test$plusargs("debug_lines");
    columns_with_data = 0;
    core_edges_in_reset = 0;
    core_edges_after_release = 0;
    apb_edges_in_reset = 0;
    for (int h = 0; h < 4; h++) begin
      source_pause[h] = 0;
      source_valid[h] = 0;
      source_fire[h] = 0;
      source_gap_percent[h] = 0;
    end
    errors = 0;
    core_cycle = 0;
    apb_cycle = 0;
    armed_core = 0;
    armed_apb = 0;
    lines_received = 0;
    lines_expected = 0;
    model_lines = 0;
    model_profiles = 0;
    model_nodata = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, core_period));
    model_self_check();
    start_up();
    case (test_name)
      "workload": test_workload();
      "review": test_review();
      "resets_core": test_resets_core();
      "resets_apb": test_resets_apb();
      "resets_both": test_resets_both();
      "backpressure": test_backpressure();
      "contention": test_contention();
      "apb": test_apb();
      "arith": test_arith();
      "disable": test_disable();
      "update_drain": test_update_drain();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    note($sformatf("%0d lines checked, %0d columns with data", lines_received, columns_with_data));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    watchdog_ns = 8.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0t in test %s", $realtime, test_name);
    $finish;
  end

endmodule
