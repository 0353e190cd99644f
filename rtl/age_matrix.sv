// Relative age of the entries of a small queue, one bit per pair of entries.
module age_matrix #(
  parameter int ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [ENTRIES-1:0]               insert,  // one-hot, entry written this cycle
  output logic [ENTRIES-1:0][ENTRIES-1:0]  older    // older[i][j]: entry j is older than entry i
);

  // Only the pairs a < b are stored, as one bit that is 1 when entry a is
  // older than entry b. The other half of the matrix is its complement.
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int a, int b);
    return a * ENTRIES - a * (a + 1) / 2 + b - a - 1;
  endfunction

  logic [PAIRS-1:0] a_older_than_b;

  // PAIR STATE
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_column
      always_ff @(posedge clk) begin
        if (rst) begin
          a_older_than_b[pair_index(a, b)] <= 1'b0;
        end else if (insert[b]) begin
          a_older_than_b[pair_index(a, b)] <= 1'b1;
        end else if (insert[a]) begin
          a_older_than_b[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // FULL MATRIX
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (j < i) begin : g_upper
        assign older[i][j] = a_older_than_b[pair_index(j, i)];
      end else if (j > i) begin : g_lower
        assign older[i][j] = ~a_older_than_b[pair_index(i, j)];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule
