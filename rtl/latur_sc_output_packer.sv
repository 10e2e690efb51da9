// Output pixel packer

module latur_sc_output_packer #(
  parameter int LANES = 2,
  parameter int DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  reset,

  // interpolated pixels
  input  logic [LANES-1:0]      pixel_valid,
  input  logic [LANES-1:0]      pixel_last,
  input  logic [LANES-1:0]      pixel_error,
  input  logic [LANES-1:0][7:0] pixel,

  // credits returned to the address stage
  output logic [2:0]            pixels_released,

  // pixel stream register
  output logic                  m_valid,
  output logic [31:0]           m_data,
  output logic [3:0]            m_keep,
  output logic                  m_last,
  output logic                  m_user,
  input  logic                  m_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(LANES + 1);

  // Queue entry is {last, error, pixel}
  logic [9:0]               entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     job_error;

  // Place the valid lanes in order and carry the job's error to its last pixel
  logic [LANES:0][COUNT_WIDTH-1:0]     pushed_before;
  logic [LANES:0]                      error_before;
  logic [LANES-1:0][POINTER_WIDTH-1:0] push_slot;
  logic [LANES-1:0][9:0]               push_entry;

  assign pushed_before[0] = '0;
  assign error_before[0]  = job_error;

  for (genvar i = 0; i < LANES; i++) begin : g_push
    logic error_so_far;

    assign error_so_far         = error_before[i] || pixel_error[i];
    assign push_slot[i]         = write_pointer + POINTER_WIDTH'(pushed_before[i]);
    assign push_entry[i]        = {pixel_last[i], error_so_far, pixel[i]};
    assign pushed_before[i + 1] = pushed_before[i] + COUNT_WIDTH'(pixel_valid[i]);
    assign error_before[i + 1]  = !pixel_valid[i] ? error_before[i]
                                : pixel_last[i]   ? 1'b0
                                :                   error_so_far;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (pixel_valid[i])
        entries[push_slot[i]] <= push_entry[i];
    end
  end

  // Form the next beat from the queue head
  logic [3:0]      head_last;
  logic [3:0]      head_error;
  logic [3:0][7:0] head_value;
  logic [3:0]      head_present;
  logic [2:0]      take;
  logic            beat_last;
  logic            beat_user;
  logic [31:0]     beat_data;
  logic [3:0]      beat_keep;

  for (genvar t = 0; t < 4; t++) begin : g_head
    logic [9:0] entry;
    assign entry           = entries[read_pointer + POINTER_WIDTH'(t)];
    assign head_last[t]    = entry[9];
    assign head_error[t]   = entry[8];
    assign head_value[t]   = entry[7:0];
    assign head_present[t] = count > (POINTER_WIDTH + 1)'(t);
  end

  always_comb begin
    logic found;
    found     = 1'b0;
    take      = 3'd0;
    beat_user = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (!found && head_present[t] && head_last[t]) begin
        found     = 1'b1;
        take      = 3'(t + 1);
        beat_user = head_error[t];
      end
    end
    if (!found && head_present[3])
      take = 3'd4;
    beat_last = found;
    for (int t = 0; t < 4; t++) begin
      beat_keep[t]          = 3'(t) < take;
      beat_data[8 * t +: 8] = 3'(t) < take ? head_value[t] : 8'd0;
    end
  end

  // Move a beat into the stream register when it is empty or accepted
  // Pointer and count for each beat size are ready before the size is known.
  logic                                load;
  logic [2:0]                          pop_count;
  logic [4:0][POINTER_WIDTH-1:0]       read_pointer_after;
  logic [4:0][POINTER_WIDTH:0]         count_after;

  assign load      = !m_valid || m_ready;
  assign pop_count = load ? take : 3'd0;

  for (genvar n = 0; n <= 4; n++) begin : g_pop
    assign read_pointer_after[n] = read_pointer + POINTER_WIDTH'(n);
    assign count_after[n]        = count + (POINTER_WIDTH + 1)'(pushed_before[LANES]) - (POINTER_WIDTH + 1)'(n);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      count           <= '0;
      job_error       <= 1'b0;
      m_valid         <= 1'b0;
      pixels_released <= '0;
    end else begin
      write_pointer   <= write_pointer + POINTER_WIDTH'(pushed_before[LANES]);
      read_pointer    <= read_pointer_after[pop_count];
      count           <= count_after[pop_count];
      job_error       <= error_before[LANES];
      pixels_released <= pop_count;
      if (load)
        m_valid <= take != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_data <= beat_data;
      m_keep <= beat_keep;
      m_last <= beat_last;
      m_user <= beat_user;
    end
  end

  queue_overflow_check: assert property (@(posedge clk) disable iff (reset)
    count <= (POINTER_WIDTH + 1)'(DEPTH));

endmodule
