// Simulation model of the fakeram_256x64 macro

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // Overwrite the word on a write. The platform's model ORs the new word into
  // the old one, which leaves stale bits once a half is loaded a second time.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
