// Target, bus and rights tables of one port, DPA divide and rights check.
module lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         access_write,
  input  logic [2:0]   access_space,
  input  logic [9:0]   access_index,
  input  logic [31:0]  access_data,
  input  logic         staging_write,

  input  logic         h1_valid,
  input  logic         h1_bubble,
  input  logic         h1_hit,
  input  logic         h1_idroute,
  input  logic [6:0]   target_row,
  input  logic [7:0]   bus_row,

  input  logic         h2_valid,
  input  logic         h2_bubble,
  input  logic [159:0] h2_data,
  input  logic         h2_hit,
  input  logic [2:0]   h2_granularity,
  input  logic [2:0]   h2_ways_log,
  input  logic         h2_three,
  input  logic [23:0]  h2_offset_upper,

  output logic         h3_valid,
  output logic         h3_bubble,
  output logic [159:0] h3_data,
  output logic         h3_miss,
  output logic [11:0]  h3_target,
  output logic [23:0]  h3_dpa_offset,
  output logic [51:0]  h3_compacted,    // DPA before the offset add

  output logic         right,
  output logic         table_read_load,
  output logic [31:0]  table_read_data
);

  localparam int ADDR = agent_pkg::HDR_ADDR_LO;

  logic          access_target;
  logic          access_bus;
  logic          access_rights;
  logic          target_staging_clk;
  logic [2:0]    rights_staging_clk;
  logic          h3_clk;

  logic [31:0]   target_staging;
  logic [95:0]   rights_staging;

  logic          target_enable;
  logic          target_write;
  logic [6:0]    target_address;
  logic [63:0]   target_entry;
  logic          bus_enable;
  logic          bus_write;
  logic [7:0]    bus_address;
  logic [31:0]   bus_entry;
  logic          rights_enable;
  logic          rights_write;
  logic [7:0]    rights_address;
  logic [127:0]  rights_row;

  logic          h2_idroute;
  logic          miss;
  logic [11:0]   target;
  logic [51:0]   offset_address;
  logic [43:0]   quotient;
  logic [51:0]   compact_source;
  logic [51:0]   shifted;
  logic [51:0]   keep_mask;
  logic [51:0]   compacted;

  logic [3:0]    right_column;
  logic [2:0]    right_bit;
  logic [15:0]   column_rights;
  logic [31:0]   rights_word;
  logic [31:0]   entry_word;

  assign access_target = (access_space == agent_pkg::SPACE_TARGET);
  assign access_bus    = (access_space == agent_pkg::SPACE_BUS);
  assign access_rights = (access_space == agent_pkg::SPACE_RIGHTS);

  // WRITE STAGING
  clock_gate target_staging_gate (
    .clk         (clk),
    .enable      (staging_write && access_target),
    .test_enable (scan_en),
    .gated_clk   (target_staging_clk)
  );

  always_ff @(posedge target_staging_clk) begin
    target_staging <= access_data;
  end

  for (genvar w = 0; w < 3; w++) begin : rights_stage
    clock_gate rights_staging_gate (
      .clk         (clk),
      .enable      (staging_write && access_rights && (access_index[1:0] == 2'(w))),
      .test_enable (scan_en),
      .gated_clk   (rights_staging_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge rights_staging_clk[w]) begin
      word <= access_data;
    end

    assign rights_staging[32*w+:32] = word;
  end

  // H2 TARGET AND BUS TABLES
  assign target_enable  = (h1_valid && h1_hit && !h1_idroute) || (h1_bubble && access_target);
  assign target_write   = h1_bubble && access_target && access_write;
  assign target_address = h1_bubble ? access_index[6:0] : target_row;

  sram_128x64 target_table (
    .clk          (clk),
    .chip_enable  (target_enable),
    .write_enable (target_write),
    .address      (target_address),
    .write_data   ({access_data, target_staging}),
    .read_data    (target_entry)
  );

  assign bus_enable  = (h1_valid && h1_idroute) || (h1_bubble && access_bus);
  assign bus_write   = h1_bubble && access_bus && access_write;
  assign bus_address = h1_bubble ? access_index[7:0] : bus_row;

  sram_256x32 bus_table (
    .clk          (clk),
    .chip_enable  (bus_enable),
    .write_enable (bus_write),
    .address      (bus_address),
    .write_data   (access_data),
    .read_data    (bus_entry)
  );

  // H3 RIGHTS TABLE
  // The row comes straight from a table output, so only a 2:1 mux with early selects
  // stands between the two macros.
  assign h2_idroute     = h2_data[1] && h2_data[agent_pkg::HDR_IDROUTE];
  assign rights_enable  = (h2_valid && (h2_hit || h2_idroute)) || (h2_bubble && access_rights);
  assign rights_write   = h2_bubble && access_rights && access_write;
  assign rights_address = h2_bubble ? access_index[9:2] : (h2_idroute ? bus_entry[11:4] : target_entry[11:4]);

  sram_256x128 rights_table (
    .clk          (clk),
    .chip_enable  (rights_enable),
    .write_enable (rights_write),
    .address      (rights_address),
    .write_data   ({access_data, rights_staging}),
    .read_data    (rights_row)
  );

  // H3 ROUTE RESULT
  assign target = h2_idroute ? bus_entry[agent_pkg::BUS_PBR_LO+:12] : target_entry[agent_pkg::TARGET_PBR_LO+:12];
  assign miss   = h2_idroute ? !bus_entry[agent_pkg::BUS_VALID] : (!h2_hit || !target_entry[agent_pkg::TARGET_VALID]);

  // H3 DPA DIVIDE
  // Quotient bit i of the whole offset is bit i-(s+k) of floor(O[51:s+k] / 3), so the
  // divider needs no shifter in front. Bits below s stay and the k way bits drop out.
  assign offset_address = {h2_offset_upper, h2_data[ADDR+27:ADDR]};

  divide_by_three #(
    .WIDTH (44)
  ) dpa_divide (
    .dividend (offset_address[51:8]),
    .quotient (quotient)
  );

  assign compact_source = h2_three ? {quotient, 8'd0} : offset_address;
  assign shifted        = compact_source >> h2_ways_log;

  for (genvar j = 0; j < 52; j++) begin : keep
    assign keep_mask[j] = (6'(j) < (6'd8 + 6'(h2_granularity)));
  end

  assign compacted = (offset_address & keep_mask) | (shifted & ~keep_mask);

  // H3 REGISTER
  clock_gate h3_gate (
    .clk         (clk),
    .enable      (h2_valid),
    .test_enable (scan_en),
    .gated_clk   (h3_clk)
  );

  always_ff @(posedge h3_clk) begin
    h3_data       <= h2_data;
    h3_miss       <= miss;
    h3_target     <= target;
    h3_dpa_offset <= target_entry[agent_pkg::TARGET_OFFSET_LO+:24];
    h3_compacted  <= compacted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h3_valid  <= 1'b0;
      h3_bubble <= 1'b0;
    end else begin
      h3_valid  <= h2_valid;
      h3_bubble <= h2_bubble;
    end
  end

  // H4 RIGHTS COLUMN SELECT
  // The bit within each byte is picked first, from registers, so the late row passes
  // only the 16-to-1 select by T[3:0].
  assign right_column = h3_target[3:0];
  assign right_bit    = {h3_data[1] && h3_data[agent_pkg::HDR_IDROUTE], h3_data[1:0]};

  for (genvar c = 0; c < 16; c++) begin : column
    assign column_rights[c] = rights_row[8*c+right_bit];
  end

  assign right = column_rights[right_column];

  // TABLE READ
  assign table_read_load = (h2_bubble && (access_target || access_bus)) || (h3_bubble && access_rights);
  assign rights_word     = rights_row[32*access_index[1:0]+:32];
  assign entry_word      = access_bus ? bus_entry : (access_index[7] ? target_entry[63:32] : target_entry[31:0]);
  assign table_read_data = access_rights ? rights_word : entry_word;

endmodule
