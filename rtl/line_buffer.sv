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
  output logic [63:0] read_data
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
      .clk  (clk),
      .men  (write_line[k] || read_here),
      .wen  (write_line[k]),
      .ren  (read_here),
      .addr (address),
      .din  (write_data),
      .bm   (write_mask),
      .dout (sram_data[k])
    );
  end

  // output side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_line <= 1'b0;
      read_line <= 1'b0;
    end else begin
      if (read_req && &read_address) begin
        drain_line <= !drain_line;
      end
      if (read_req) begin
        read_line <= drain_line;
      end
    end
  end

  assign read_ready = state[drain_line] == FULL || state[drain_line] == DRAINING;
  assign read_data = read_line ? sram_data[1] : sram_data[0];

endmodule
