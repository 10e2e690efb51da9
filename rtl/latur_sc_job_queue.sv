// Job record queue

module latur_sc_job_queue #(
  parameter int WIDTH      = 66,
  parameter int INDEX_BITS = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS:0]         write_pointer;
  logic [INDEX_BITS:0]         read_pointer;

  logic [INDEX_BITS:0]         write_next;
  logic [INDEX_BITS:0]         read_next;

  // Users push only when not full and pop only when not empty
  assign write_next = write_pointer + {{INDEX_BITS{1'b0}}, push};
  assign read_next  = read_pointer + {{INDEX_BITS{1'b0}}, pop};

  // Keep empty and full in registers, so that their users start from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      empty         <= 1'b1;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      empty         <= write_next == read_next;
      full          <= write_next == {!read_next[INDEX_BITS], read_next[INDEX_BITS-1:0]};
    end
  end

  // Store records
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer[INDEX_BITS-1:0]] <= push_data;
  end

  assign head_data = entries[read_pointer[INDEX_BITS-1:0]];

  queue_overflow_check: assert property (@(posedge clk) disable iff (reset) !(push && full && !pop));
  queue_underflow_check: assert property (@(posedge clk) disable iff (reset) !(pop && empty));

endmodule
