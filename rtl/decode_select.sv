// Hit select, way index, table rows and address offset of stages H1 and H2.
module decode_select #(
  parameter int DECODERS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         h0_valid,
  input  logic [159:0] h0_data,
  input  logic         inject,

  input  logic [DECODERS-1:0] hit,
  input  logic [23:0]  base [DECODERS],
  input  logic [2:0]   granularity [DECODERS],
  input  logic [2:0]   ways_log [DECODERS],
  input  logic [DECODERS-1:0] ways_three,

  output logic         h1_valid,
  output logic         h1_bubble,
  output logic         h1_hit,
  output logic         h1_idroute,
  output logic [6:0]   target_row,
  output logic [7:0]   bus_row,

  output logic         h2_valid,
  output logic         h2_bubble,
  output logic [159:0] h2_data,
  output logic         h2_hit,
  output logic [2:0]   h2_granularity,
  output logic [2:0]   h2_ways_log,
  output logic         h2_three,
  output logic [23:0]  h2_offset_upper   // address bits [51:28] minus the base
);

  localparam int ADDR = agent_pkg::HDR_ADDR_LO;

  logic         h1_clk;
  logic         h2_clk;

  logic [DECODERS-1:0] first;
  logic         any_hit;
  logic [2:0]   select_decoder;
  logic [23:0]  select_base;
  logic [2:0]   select_granularity;
  logic [2:0]   select_ways_log;
  logic         select_three;
  logic [2:0]   upper_residue;

  logic [159:0] h1_data;
  logic [2:0]   h1_decoder;
  logic [23:0]  h1_base;
  logic [2:0]   h1_granularity;
  logic [2:0]   h1_ways_log;
  logic         h1_three;
  logic [2:0]   h1_residue;

  logic [3:0]   position;
  logic [7:0]   low_masked;
  logic [2:0]   low_residue;
  logic [2:1]   sum_residue;
  logic [1:0]   residue;
  logic [3:0]   way_window;
  logic [3:0]   way_low;
  logic [3:0]   way_high;
  logic [3:0]   way;

  // H1 PRIORITY SELECT
  always_comb begin
    any_hit = 1'b0;
    for (int d = 0; d < DECODERS; d++) begin
      first[d] = hit[d] && !any_hit;
      any_hit  = any_hit || hit[d];
    end
  end

  always_comb begin
    select_decoder     = '0;
    select_base        = '0;
    select_granularity = '0;
    select_ways_log    = '0;
    select_three       = 1'b0;
    for (int d = 0; d < DECODERS; d++) begin
      select_decoder     = select_decoder | ({3{first[d]}} & 3'(d));
      select_base        = select_base | ({24{first[d]}} & base[d]);
      select_granularity = select_granularity | ({3{first[d]}} & granularity[d]);
      select_ways_log    = select_ways_log | ({3{first[d]}} & ways_log[d]);
      select_three       = select_three | (first[d] & ways_three[d]);
    end
  end

  // H1 UPPER RESIDUE
  // Address bits [51:16], finished in H2 with the bits above the interleave position.
  modulo_three #(
    .WIDTH (36)
  ) upper_modulo (
    .value   (h0_data[ADDR+51:ADDR+16]),
    .residue (upper_residue)
  );

  // H1 REGISTER
  clock_gate h1_gate (
    .clk         (clk),
    .enable      (h0_valid),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_data        <= h0_data;
    h1_hit         <= any_hit;
    h1_decoder     <= select_decoder;
    h1_base        <= select_base;
    h1_granularity <= select_granularity;
    h1_ways_log    <= select_ways_log;
    h1_three       <= select_three;
    h1_residue     <= upper_residue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid  <= 1'b0;
      h1_bubble <= 1'b0;
    end else begin
      h1_valid  <= h0_valid;
      h1_bubble <= inject;
    end
  end

  assign h1_idroute = h1_data[1] && h1_data[agent_pkg::HDR_IDROUTE];

  // H2 RESIDUE OF ADDRESS BITS [51:s+k]
  // Bits [15:8] below s+k are cleared, and both 2^8 and 2^16 are 1 modulo 3. Scaling
  // the residue back by 2^(s+k) swaps residues 1 and 2 when s+k is odd.
  assign position = {1'b0, h1_granularity} + {1'b0, h1_ways_log};

  for (genvar j = 0; j < 8; j++) begin : low_mask
    assign low_masked[j] = h1_data[ADDR+8+j] && (4'(j) >= position);
  end

  modulo_three #(
    .WIDTH (8)
  ) low_modulo (
    .value   (low_masked),
    .residue (low_residue)
  );

  assign sum_residue[1] = (h1_residue[0] & low_residue[1]) | (h1_residue[1] & low_residue[0]) | (h1_residue[2] & low_residue[2]);
  assign sum_residue[2] = (h1_residue[0] & low_residue[2]) | (h1_residue[1] & low_residue[1]) | (h1_residue[2] & low_residue[0]);
  assign residue        = position[0] ? {sum_residue[1], sum_residue[2]} : {sum_residue[2], sum_residue[1]};

  // H2 WAY INDEX
  assign way_window = 4'(h1_data[ADDR+17:ADDR+8] >> h1_granularity);

  for (genvar j = 0; j < 4; j++) begin : low_way
    assign way_low[j] = way_window[j] && (3'(j) < h1_ways_log);
  end

  assign way_high   = {2'b00, residue} << h1_ways_log[1:0];
  assign way        = h1_three ? (way_high | way_low) : way_low;
  assign target_row = {h1_decoder, way};
  assign bus_row    = h1_data[ADDR+23:ADDR+16];

  // H2 REGISTER
  clock_gate h2_gate (
    .clk         (clk),
    .enable      (h1_valid),
    .test_enable (scan_en),
    .gated_clk   (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_data         <= h1_data;
    h2_hit          <= h1_hit;
    h2_granularity  <= h1_granularity;
    h2_ways_log     <= h1_ways_log;
    h2_three        <= h1_three;
    h2_offset_upper <= h1_data[ADDR+51:ADDR+28] - h1_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_valid  <= 1'b0;
      h2_bubble <= 1'b0;
    end else begin
      h2_valid  <= h1_valid;
      h2_bubble <= h1_bubble;
    end
  end

endmodule
