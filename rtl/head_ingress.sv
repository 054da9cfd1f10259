// Head port register, two beats deep so that s_tready comes straight from a flop
module head_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        hold,
  input  logic [47:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  output logic        out_valid,
  output logic [44:0] out_beat,
  output logic        out_last,
  input  logic        out_ready,
  output logic        busy
);

  logic        main_valid;
  logic [44:0] main_beat;
  logic        main_last;
  logic        skid_valid;
  logic [44:0] skid_beat;
  logic        skid_last;
  logic        ready;

  logic        push;
  logic        pop;
  logic        main_load;
  logic        skid_next;

  // handshakes
  assign push = s_tvalid && ready;
  assign pop = main_valid && out_ready;

  // main takes the skid beat first, else the port beat
  assign main_load = (pop || !main_valid) && (skid_valid || push);

  // the skid fills when a beat arrives that main cannot pass on
  assign skid_next = skid_valid ? !pop : (push && main_valid && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (!enable) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      main_valid <= skid_valid || push || (main_valid && !pop);
      skid_valid <= skid_next;
      ready <= !skid_next && !hold;
    end
  end

  // beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_beat <= '0;
      main_last <= 1'b0;
    end else if (main_load) begin
      main_beat <= skid_valid ? skid_beat : s_tdata[44:0];
      main_last <= skid_valid ? skid_last : s_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat <= '0;
      skid_last <= 1'b0;
    end else if (push && main_valid && !pop) begin
      skid_beat <= s_tdata[44:0];
      skid_last <= s_tlast;
    end
  end

  assign s_tready = ready;
  assign out_valid = main_valid;
  assign out_beat = main_beat;
  assign out_last = main_last;
  assign busy = main_valid || skid_valid;

endmodule
