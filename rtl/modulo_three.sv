// Residue modulo three of an unsigned value, one-hot, by a tree of residue adders.
module modulo_three #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] value,
  output logic [2:0]       residue  // bit v set for residue v
);

  function automatic int tree_leaves(int count);
    int leaves;
    leaves = 1;
    while (leaves < count) begin
      leaves = leaves * 2;
    end
    return leaves;
  endfunction

  localparam int PAIRS  = (WIDTH + 1) / 2;
  localparam int LEAVES = tree_leaves(PAIRS);

  logic [2*LEAVES-1:0] padded;
  logic [2:0]          node [2*LEAVES-1];

  assign padded = {{(2*LEAVES-WIDTH){1'b0}}, value};

  // PAIR RESIDUES
  // Each bit pair weighs a power of four, which is 1 modulo 3, so pairs only add.
  for (genvar p = 0; p < LEAVES; p++) begin : pair
    assign node[LEAVES-1+p][0] = ~(padded[2*p+1] ^ padded[2*p]);
    assign node[LEAVES-1+p][1] = ~padded[2*p+1] & padded[2*p];
    assign node[LEAVES-1+p][2] = padded[2*p+1] & ~padded[2*p];
  end

  // ADDER TREE
  for (genvar n = 0; n < LEAVES - 1; n++) begin : sum
    logic [2:0] left;
    logic [2:0] right;
    assign left  = node[2*n+1];
    assign right = node[2*n+2];
    assign node[n][0] = (left[0] & right[0]) | (left[1] & right[2]) | (left[2] & right[1]);
    assign node[n][1] = (left[0] & right[1]) | (left[1] & right[0]) | (left[2] & right[2]);
    assign node[n][2] = (left[0] & right[2]) | (left[1] & right[1]) | (left[2] & right[0]);
  end

  assign residue = node[0];

endmodule
