// Floor division by three with a parallel prefix of remainders.
module divide_by_three #(
  parameter int WIDTH = 44
) (
  input  logic [WIDTH-1:0] dividend,
  output logic [WIDTH-1:0] quotient
);

  function automatic int prefix_levels(int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  // Node t stands for dividend bit WIDTH-1-t, so the prefix runs from the MSB down.
  // After the last level, node t holds the residue of dividend[WIDTH-1:WIDTH-1-t].
  // A high group of residue h followed by a low group of n bits has residue h*2^n + l,
  // and 2^n is 2 modulo 3 for odd n, which swaps residues 1 and 2.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [2:0] node [WIDTH];

    for (genvar t = 0; t < WIDTH; t++) begin : position
      if (l == 0) begin : leaf
        assign node[t] = {1'b0, dividend[WIDTH-1-t], ~dividend[WIDTH-1-t]};
      end else if (((t >> (l - 1)) & 1) == 1) begin : combine
        localparam int PARTNER    = (t & ~((1 << (l - 1)) - 1)) - 1;
        localparam int LOW_LENGTH = (t & ((1 << (l - 1)) - 1)) + 1;
        logic [2:0] high;
        logic [2:0] low;
        if (LOW_LENGTH % 2 == 1) begin : odd
          assign high = {level[l-1].node[PARTNER][1], level[l-1].node[PARTNER][2], level[l-1].node[PARTNER][0]};
        end else begin : even
          assign high = level[l-1].node[PARTNER];
        end
        assign low = level[l-1].node[t];
        assign node[t][0] = (high[0] & low[0]) | (high[1] & low[2]) | (high[2] & low[1]);
        assign node[t][1] = (high[0] & low[1]) | (high[1] & low[0]) | (high[2] & low[2]);
        assign node[t][2] = (high[0] & low[2]) | (high[1] & low[1]) | (high[2] & low[0]);
      end else begin : pass
        assign node[t] = level[l-1].node[t];
      end
    end
  end

  // QUOTIENT BITS
  // Bit i is 1 when twice the remainder above it plus bit i reaches 3.
  assign quotient[WIDTH-1] = 1'b0;
  for (genvar t = 1; t < WIDTH; t++) begin : digit
    assign quotient[WIDTH-1-t] = level[LEVELS].node[t-1][2] | (level[LEVELS].node[t-1][1] & dividend[WIDTH-1-t]);
  end

endmodule
