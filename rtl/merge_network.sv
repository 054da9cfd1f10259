// Prefetch FIFOs between the four sort buffers and the column walker.
// Each head keeps up to four points of its read half, issuing a registered read while the FIFO count
// plus the reads in flight is below four and a line is in progress. The front of a FIFO is the head's
// next point; it is known when the FIFO holds a point or the half is exhausted. A flush at the end of a
// line discards what is left, once the walker has seen no read in flight.
module merge_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   cfg_head_enable,
  input  logic [7:0]   cfg_quality_threshold,

  input  logic         reading,
  input  logic         flush,
  input  logic [3:0]   pop,

  input  logic [3:0]   half_ready,
  input  logic [3:0]   rd_remaining,
  output logic [3:0]   rd_req,
  input  logic [3:0]   rd_valid,
  input  logic [175:0] rd_point,

  output logic [3:0]   front_known,
  output logic [3:0]   front_present,
  output logic [3:0]   front_quality_ok,
  output logic [79:0]  front_x,
  output logic [63:0]  front_z,
  output logic         reads_idle
);

  logic [3:0] head_idle;

  for (genvar h = 0; h < 4; h++) begin : g_head
    logic [2:0]  count;
    logic [1:0]  in_flight;
    logic [3:0]  write_slot;
    logic [3:0]  read_slot;
    logic        request;
    logic [36:0] push_entry;
    logic [36:0] entry [4];
    logic [36:0] front;
    logic        exhausted;

    // registered read request
    // A point popped in this cycle frees its slot for the request at once; that closes the refill
    // loop in four cycles, so four slots keep up with one consume a cycle.
    assign request = reading && rd_remaining[h] && ({1'b0, count} + {2'b00, in_flight} < 4'd4 || pop[h]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_req[h] <= 1'b0;
        in_flight <= '0;
      end else begin
        rd_req[h] <= request;
        in_flight <= in_flight + 2'(request) - 2'(rd_valid[h]);
      end
    end

    // FIFO pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_slot <= 4'b0001;
        read_slot <= 4'b0001;
      end else if (flush) begin
        count <= '0;
        write_slot <= 4'b0001;
        read_slot <= 4'b0001;
      end else begin
        count <= count + 3'(rd_valid[h]) - 3'(pop[h]);
        if (rd_valid[h]) begin
          write_slot <= {write_slot[2:0], write_slot[3]};
        end
        if (pop[h]) begin
          read_slot <= {read_slot[2:0], read_slot[3]};
        end
      end
    end

    // entry storage, one gated bank per slot
    // We keep only the quality check, not the quality: the threshold holds for the whole line.
    assign push_entry = {rd_point[44*h + 36 +: 8] >= cfg_quality_threshold, rd_point[44*h +: 36]};

    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic slot_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid[h] && write_slot[i]),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      logic [36:0] stored;

      always_ff @(posedge slot_clock) begin
        stored <= push_entry;
      end

      assign entry[i] = stored;
    end

    // front
    always_comb begin
      front = '0;
      for (int i = 0; i < 4; i++) begin
        front = front | (entry[i] & {37{read_slot[i]}});
      end
    end

    assign exhausted = half_ready[h] && !rd_remaining[h] && in_flight == 2'd0 && count == 3'd0;

    assign head_idle[h] = in_flight == 2'd0;
    assign front_present[h] = count != 3'd0;
    assign front_known[h] = !cfg_head_enable[h] || front_present[h] || exhausted;
    assign front_quality_ok[h] = front[36];
    assign front_z[16*h +: 16] = front[35:20];
    assign front_x[20*h +: 20] = front[19:0];
  end

  assign reads_idle = &head_idle;

endmodule
