// Tile buffer write queue

module latur_sc_write_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        nonempty,
  output logic        full,
  output logic [7:0]  head_address,
  output logic [63:0] head_data,
  output logic [1:0]  half_queued
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       occupied;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [DEPTH-1:0][7:0]  entry_address;
  logic [DEPTH-1:0][63:0] entry_data;

  // Track occupied entries and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied      <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && write_pointer == 2'(e))
          occupied[e] <= 1'b1;
        else if (pop && read_pointer == 2'(e))
          occupied[e] <= 1'b0;
      end
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // Store pushed words
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer == 2'(e)) begin
        entry_address[e] <= push_address;
        entry_data[e]    <= push_data;
      end
    end
  end

  assign nonempty     = |occupied;
  assign full         = &occupied;
  assign head_address = entry_address[read_pointer];
  assign head_data    = entry_data[read_pointer];

  // Report the halves that still have queued words
  logic [DEPTH-1:0] entry_half;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_half[e] = entry_address[e][7];
  end

  assign half_queued[0] = |(occupied & ~entry_half);
  assign half_queued[1] = |(occupied & entry_half);

  queue_overflow_check: assert property (@(posedge clk) disable iff (reset) !(push && full));
  queue_underflow_check: assert property (@(posedge clk) disable iff (reset) !(pop && !nonempty));

endmodule
