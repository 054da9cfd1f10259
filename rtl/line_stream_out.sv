// Line stream output: reads a full line SRAM word by word into a four-word FIFO and sends it as a
// registered AXI4-Stream master. A read is issued from registered state while the FIFO count plus the
// reads in flight is below four; each read passes the SRAM edge and a capture register before it enters
// the FIFO. line_tready only pops the FIFO and enables the output register.
module line_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_ready,
  output logic        read_req,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  output logic [63:0] line_tdata,
  output logic        line_tvalid,
  output logic        line_tlast,
  input  logic        line_tready,

  output logic        ev_line_sent,

  input  logic        bist_capture,
  output logic [63:0] bist_word,
  output logic        busy
);

  logic        read_issued;
  logic        issued_last;
  logic        capture_valid;
  logic        capture_last;
  logic [63:0] capture_data;
  logic [2:0]  count;
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic        request;
  logic        load;

  // credit: reads in flight are the request, the SRAM edge and the capture
  // After the read of word 511 we wait a cycle, so the next line is judged from its own state.
  assign request = read_ready && !(read_req && &read_address)
                && ({1'b0, count} + 4'(read_req) + 4'(read_issued) + 4'(capture_valid) < 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_address <= '0;
      read_issued <= 1'b0;
      issued_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      read_req <= request;
      if (read_req) begin
        read_address <= read_address + 9'd1;
      end
      read_issued <= read_req;
      issued_last <= read_req && &read_address;
      capture_valid <= read_issued;
      capture_last <= issued_last;
    end
  end

  // read capture
  // The SRAM data pins settle late in the cycle, so only the line select mux sits before this register.
  // The memory test reads its words through here as well.
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued || bist_capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= read_data;
  end

  assign bist_word = capture_data;
  assign busy = count != 3'd0 || read_req || read_issued || capture_valid;

  // FIFO
  logic [64:0] entry [4];
  logic [64:0] front;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clock;
    logic [64:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && write_slot[i]),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= {capture_last, capture_data};
    end

    assign entry[i] = stored;
  end

  always_comb begin
    front = '0;
    for (int i = 0; i < 4; i++) begin
      front = front | (entry[i] & {65{read_slot[i]}});
    end
  end

  assign load = count != 3'd0 && (!line_tvalid || line_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 4'b0001;
      read_slot <= 4'b0001;
    end else begin
      count <= count + 3'(capture_valid) - 3'(load);
      if (capture_valid) begin
        write_slot <= {write_slot[2:0], write_slot[3]};
      end
      if (load) begin
        read_slot <= {read_slot[2:0], read_slot[3]};
      end
    end
  end

  // output register
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_tdata <= '0;
    end else begin
      line_tdata <= front[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tvalid <= 1'b0;
      line_tlast <= 1'b0;
      ev_line_sent <= 1'b0;
    end else begin
      if (load) begin
        line_tvalid <= 1'b1;
        line_tlast <= front[64];
      end else if (line_tready) begin
        line_tvalid <= 1'b0;
        line_tlast <= 1'b0;
      end
      ev_line_sent <= line_tvalid && line_tready && line_tlast;
    end
  end

endmodule
