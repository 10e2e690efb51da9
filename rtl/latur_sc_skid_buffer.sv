// Mapper output skid buffer

module latur_sc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             stall,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             holding
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             taken;
  logic             pending;

  // The mapper register keeps its group until the next advance, so a group
  // taken while advance is low is marked to avoid taking it twice.
  assign pending   = in_valid && !taken;
  assign out_valid = skid_valid || pending;
  assign out_data  = skid_valid ? skid_data : in_data;
  assign holding   = skid_valid;

  // Track the skid entry and the taken group
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      if (skid_valid)
        skid_valid <= stall;
      else
        skid_valid <= advance && pending && stall;
      if (advance)
        taken <= 1'b0;
      else if (pending && !skid_valid && !stall)
        taken <= 1'b1;
    end
  end

  // Copy the mapper register whenever it is about to be replaced
  always_ff @(posedge clk) begin
    if (advance && pending && !skid_valid)
      skid_data <= in_data;
  end

  skid_overflow_check: assert property (@(posedge clk) disable iff (reset)
    !(skid_valid && advance && pending));

endmodule
