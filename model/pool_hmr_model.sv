// Bit-exact reference model of the Pool-HMR sort windows, walker and interpolation
`timescale 1ns/1ps

package pool_hmr_model;

  localparam int COLUMNS = 2048;
  localparam int LINE_BEATS = 512;
  localparam int PROFILE_LIMIT = 256;
  localparam logic [15:0] NO_DATA = 16'h8000;

  typedef struct packed {
    logic [7:0]  quality;
    logic [15:0] z;
    logic [19:0] x;
  } point_t;

  // Same packing as the configuration word that crosses to the core
  typedef struct packed {
    logic [3:0][15:0] offset;
    logic [3:0][17:0] gain;
    logic [7:0]       priority_order;
    logic [7:0]       quality_threshold;
    logic [19:0]      gap_limit;
    logic [3:0]       head_enable;
  } config_t;

  function automatic config_t reset_config();
    config_t cfg;
    cfg.head_enable = 4'h0;
    cfg.gap_limit = 20'h00200;
    cfg.quality_threshold = 8'h00;
    cfg.priority_order = 8'hE4;
    for (int h = 0; h < 4; h++) begin
      cfg.gain[h] = 18'h10000;
      cfg.offset[h] = 16'h0000;
    end
    return cfg;
  endfunction

  function automatic string config_text(config_t cfg);
    string text;
    text = $sformatf("enable %h gap %h threshold %0d priority %h", cfg.head_enable, cfg.gap_limit,
                     cfg.quality_threshold, cfg.priority_order);
    for (int h = 0; h < 4; h++)
      text = {text, $sformatf(" g%0d %h o%0d %0d", h, cfg.gain[h], h, $signed(cfg.offset[h]))};
    return text;
  endfunction

  class profile_c;
    point_t points[$];
  endclass

  // Height of one column from a bracket, gain and offset
  function automatic logic [15:0] interpolate(point_t left, point_t right, int column,
                                              logic [17:0] gain, logic [15:0] offset);
    longint numerator;
    longint span;
    longint quotient;
    longint z0;
    longint z1;
    longint zq;
    longint sum;
    longint height;
    numerator = longint'(256 * column) - longint'(left.x);
    span = longint'(right.x) - longint'(left.x);
    quotient = (numerator * 4096) / span;
    z0 = $signed(left.z);
    z1 = $signed(right.z);
    zq = z0 * 4096 + (z1 - z0) * quotient;
    sum = zq * longint'(gain) + longint'($signed(offset)) * (64'sd1 << 28) + (64'sd1 << 27);
    height = sum >>> 28;
    if (height > 32767)
      height = 32767;
    if (height < -32767)
      height = -32767;
    return height[15:0];
  endfunction

  class line_result;
    logic [15:0] height[COLUMNS];
    int nodata;

    function logic [63:0] beat(int k);
      return {height[4 * k + 3], height[4 * k + 2], height[4 * k + 1], height[4 * k]};
    endfunction
  endclass

  // Walker: per column, each head's left point is its last point at or below 256 g
  // and its front the first point above it; the merge order across heads does not
  // change either, so each head is scanned on its own.
  function automatic line_result compute_line(config_t cfg, profile_c profiles[4]);
    line_result result;
    int index[4];
    bit has_left[4];
    point_t left[4];
    point_t front;
    int count[4];
    int selected;
    int head;
    int column_x;
    result = new();
    result.nodata = 0;
    for (int h = 0; h < 4; h++) begin
      index[h] = 0;
      has_left[h] = 0;
      left[h] = '0;
      count[h] = (cfg.head_enable[h] && profiles[h] != null) ? profiles[h].points.size() : 0;
    end

    for (int g = 0; g < COLUMNS; g++) begin
      column_x = 256 * g;
      for (int h = 0; h < 4; h++)
        while (index[h] < count[h] && int'(profiles[h].points[index[h]].x) <= column_x) begin
          left[h] = profiles[h].points[index[h]];
          has_left[h] = 1;
          index[h]++;
        end

      selected = -1;
      for (int position = 0; position < 4 && selected < 0; position++) begin
        head = int'(cfg.priority_order[2 * position +: 2]);
        if (cfg.head_enable[head] && has_left[head] && index[head] < count[head]) begin
          front = profiles[head].points[index[head]];
          if (int'(front.x) - int'(left[head].x) <= int'(cfg.gap_limit) &&
              left[head].quality >= cfg.quality_threshold && front.quality >= cfg.quality_threshold)
            selected = head;
        end
      end

      if (selected < 0) begin
        result.height[g] = NO_DATA;
        result.nodata++;
      end else begin
        result.height[g] = interpolate(left[selected], profiles[selected].points[index[selected]], g,
                                       cfg.gain[selected], cfg.offset[selected]);
      end
    end
    return result;
  endfunction

  // Sort window and closed halves of one head
  class head_model;
    int depth;
    point_t window[$];
    profile_c writing;
    int kept;
    bit have_written;
    logic [19:0] last_x;
    int drop_displaced;
    int drop_overflow;
    profile_c closed[$];

    function new(int window_depth);
      depth = window_depth;
      writing = new();
      clear();
      drop_displaced = 0;
      drop_overflow = 0;
    endfunction

    function void clear();
      window.delete();
      writing = new();
      kept = 0;
      have_written = 0;
      last_x = '0;
      closed.delete();
    endfunction

    // Keeps the first closed profiles and forgets the rest and the open one
    function void keep_closed(int count);
      while (closed.size() > count)
        void'(closed.pop_back());
      window.delete();
      writing = new();
      kept = 0;
      have_written = 0;
    endfunction

    function void clear_counters();
      drop_displaced = 0;
      drop_overflow = 0;
    endfunction

    function void write_point(point_t p);
      writing.points.push_back(p);
      last_x = p.x;
      have_written = 1;
    endfunction

    function void insert(point_t p);
      int position;
      position = window.size();
      for (int i = 0; i < window.size(); i++)
        if (window[i].x > p.x) begin
          position = i;
          break;
        end
      window.insert(position, p);
    endfunction

    // One accepted beat; returns 1 when it closed a profile
    function bit accept(logic [47:0] data, bit last);
      point_t p;
      p = data[43:0];
      if (!data[44]) begin
        if (kept == PROFILE_LIMIT)
          drop_overflow++;
        else if (have_written && p.x < last_x)
          drop_displaced++;
        else begin
          kept++;
          if (window.size() < depth)
            insert(p);
          else if (p.x < window[0].x)
            write_point(p);
          else begin
            write_point(window.pop_front());
            insert(p);
          end
        end
      end
      if (last) begin
        while (window.size() > 0)
          write_point(window.pop_front());
        closed.push_back(writing);
        writing = new();
        kept = 0;
        have_written = 0;
      end
      return last;
    endfunction

    function bit idle();
      return window.size() == 0 && writing.points.size() == 0 && kept == 0;
    endfunction
  endclass

endpackage
