// Stream input register

module latur_sc_stream_input (
  input  logic         clk,
  input  logic         reset,

  // s_axis port
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_ready_q,

  // registered beat
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_user,
  output logic         beat_last,
  input  logic         beat_ready
);

  logic         take;
  logic         main_open;
  logic         skid_valid;
  logic         skid_next;
  logic [129:0] port_beat;
  logic [129:0] skid_beat;

  // The top ANDs rst_n after s_ready_q, so a beat taken in the first cycle
  // of rst_n low was never sent. The internal reset one edge later drops it.
  assign take      = s_axis_tvalid && s_ready_q;
  assign main_open = !beat_valid || beat_ready;
  assign port_beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  // Ready stays high while the skid register is free
  assign skid_next = main_open ? 1'b0 : (skid_valid || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready_q  <= 1'b0;
    end else begin
      if (main_open)
        beat_valid <= skid_valid || take;
      skid_valid <= skid_next;
      s_ready_q  <= !skid_next;
    end
  end

  // Load the output register, from the skid register first
  // The data registers load whether or not a beat is taken, so that s_axis_tvalid,
  // which arrives late from the neighbour, reaches only the valid flags.
  always_ff @(posedge clk) begin
    if (main_open)
      {beat_user, beat_last, beat_data} <= skid_valid ? skid_beat : port_beat;
  end

  // Park the port beat while the output register is held and the skid register is free
  always_ff @(posedge clk) begin
    if (!main_open && !skid_valid)
      skid_beat <= port_beat;
  end

endmodule
