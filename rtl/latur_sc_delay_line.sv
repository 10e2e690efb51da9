// Pipeline delay line

module latur_sc_delay_line #(
    parameter int WIDTH = 1,
    parameter int STAGES = 1
) (
    input  logic clk,
    input  logic advance,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

  logic [STAGES*WIDTH-1:0] chain;

  // Shift one stage a cycle, the newest entry in the low bits
  if (STAGES == 1) begin : single
    always_ff @(posedge clk) begin
      if (advance) begin
        chain <= in_data;
      end
    end
  end else begin : multiple
    always_ff @(posedge clk) begin
      if (advance) begin
        chain <= {chain[(STAGES-1)*WIDTH-1:0], in_data};
      end
    end
  end

  assign out_data = chain[STAGES*WIDTH-1-:WIDTH];

endmodule
