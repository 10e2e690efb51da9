// Leading-zero counter

module latur_sc_leading_zeros #(
    parameter int WIDTH = 22,
    parameter int DEPTH = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0] value,
    output logic [DEPTH-1:0] count
);

  localparam int PADDED = 1 << DEPTH;

  // Merge halves in a tree, the upper half first, padding below the lowest bit
  for (genvar level = 0; level <= DEPTH; level++) begin : count_level
    localparam int NODES = PADDED >> level;
    logic [NODES-1:0] found;
    logic [DEPTH-1:0] zeros[NODES];

    for (genvar node = 0; node < NODES; node++) begin : count_node
      if (level == 0) begin : leaf
        localparam int POSITION = node - (PADDED - WIDTH);
        if (POSITION >= 0) begin : data_bit
          assign found[node] = value[POSITION];
        end else begin : pad_bit
          assign found[node] = 1'b0;
        end
        assign zeros[node] = '0;
      end else begin : merge
        logic upper_found;
        logic [DEPTH-1:0] upper_zeros;
        logic [DEPTH-1:0] lower_zeros;
        assign upper_found = count_level[level-1].found[2*node+1];
        assign upper_zeros = count_level[level-1].zeros[2*node+1];
        assign lower_zeros = count_level[level-1].zeros[2*node];
        assign found[node] = upper_found | count_level[level-1].found[2*node];
        assign zeros[node] = upper_found ? upper_zeros : lower_zeros | DEPTH'(1 << (level - 1));
      end
    end
  end

  assign count = count_level[DEPTH].zeros[0];

endmodule
