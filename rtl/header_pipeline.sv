// Header lookup pipeline of one port, from the west input register to the queue write.
module header_pipeline #(
  parameter int DECODERS = 8  // 4 to 8, the target table rows hold 8 decoders of 16 ways
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         west_valid,
  input  logic [159:0] west_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_space,
  input  logic [10:0]  cfg_index,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  input  logic         commit,
  input  logic [11:0]  agent_id,
  output logic         credit_hold,
  output logic         enq_valid,
  output logic [159:0] enq_data,
  output logic [11:0]  enq_dest,
  output logic [3:0]   enq_flags
);

  logic         h0_valid;
  logic [159:0] h0_data;
  logic         inject;
  logic         access_write;
  logic [2:0]   access_space;
  logic [10:0]  access_index;
  logic [31:0]  access_data;
  logic         decoder_write;
  logic         staging_write;

  logic [31:0]  decoder_read_data [DECODERS];
  logic [DECODERS-1:0] hit;
  logic [23:0]  base [DECODERS];
  logic [2:0]   granularity [DECODERS];
  logic [2:0]   ways_log [DECODERS];
  logic [DECODERS-1:0] ways_three;

  logic         h1_valid;
  logic         h1_bubble;
  logic         h1_hit;
  logic         h1_idroute;
  logic [6:0]   target_row;
  logic [7:0]   bus_row;
  logic         h2_valid;
  logic         h2_bubble;
  logic [159:0] h2_data;
  logic         h2_hit;
  logic [2:0]   h2_granularity;
  logic [2:0]   h2_ways_log;
  logic         h2_three;
  logic [23:0]  h2_offset_upper;

  logic         h3_valid;
  logic         h3_bubble;
  logic [159:0] h3_data;
  logic         h3_miss;
  logic [11:0]  h3_target;
  logic [23:0]  h3_dpa_offset;
  logic [51:0]  h3_compacted;
  logic         right;
  logic         table_read_load;
  logic [31:0]  table_read_data;

  // H0 AND REGISTER ACCESS
  ingress #(
    .DECODERS (DECODERS)
  ) port_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .west_valid        (west_valid),
    .west_data         (west_data),
    .h0_valid          (h0_valid),
    .h0_data           (h0_data),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_space         (cfg_space),
    .cfg_index         (cfg_index),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .credit_hold       (credit_hold),
    .access_write      (access_write),
    .access_space      (access_space),
    .access_index      (access_index),
    .access_data       (access_data),
    .decoder_write     (decoder_write),
    .staging_write     (staging_write),
    .inject            (inject),
    .decoder_read_data (decoder_read_data),
    .table_read_load   (table_read_load),
    .table_read_data   (table_read_data),
    .h3_bubble         (h3_bubble)
  );

  // DECODER COUNT
  // Decoder numbers select target table rows with three bits, and the table
  // holds rows for 8 decoders, so a count outside 4 to 8 fails elaboration.
  if (DECODERS < 4 || DECODERS > 8) begin : g_decoders_out_of_range
    $fatal(1, "DECODERS is %0d; the RTL supports 4 to 8", DECODERS);
  end

  // H1 DECODERS
  for (genvar d = 0; d < DECODERS; d++) begin : decoder
    hdm_decoder #(
      .NUMBER (d)
    ) hdm (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .write         (decoder_write),
      .index         (access_index),
      .write_data    (access_data[23:0]),
      .commit        (commit),
      .read_data     (decoder_read_data[d]),
      .upper_address (h0_data[agent_pkg::HDR_ADDR_LO+28+:24]),
      .hit           (hit[d]),
      .base          (base[d]),
      .granularity   (granularity[d]),
      .ways_log      (ways_log[d]),
      .ways_three    (ways_three[d])
    );
  end

  // H1 AND H2 SELECT
  decode_select #(
    .DECODERS (DECODERS)
  ) select (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .h0_valid        (h0_valid),
    .h0_data         (h0_data),
    .inject          (inject),
    .hit             (hit),
    .base            (base),
    .granularity     (granularity),
    .ways_log        (ways_log),
    .ways_three      (ways_three),
    .h1_valid        (h1_valid),
    .h1_bubble       (h1_bubble),
    .h1_hit          (h1_hit),
    .h1_idroute      (h1_idroute),
    .target_row      (target_row),
    .bus_row         (bus_row),
    .h2_valid        (h2_valid),
    .h2_bubble       (h2_bubble),
    .h2_data         (h2_data),
    .h2_hit          (h2_hit),
    .h2_granularity  (h2_granularity),
    .h2_ways_log     (h2_ways_log),
    .h2_three        (h2_three),
    .h2_offset_upper (h2_offset_upper)
  );

  // H2 TO H4 TABLES
  lookup tables (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .access_write    (access_write),
    .access_space    (access_space),
    .access_index    (access_index[9:0]),
    .access_data     (access_data),
    .staging_write   (staging_write),
    .h1_valid        (h1_valid),
    .h1_bubble       (h1_bubble),
    .h1_hit          (h1_hit),
    .h1_idroute      (h1_idroute),
    .target_row      (target_row),
    .bus_row         (bus_row),
    .h2_valid        (h2_valid),
    .h2_bubble       (h2_bubble),
    .h2_data         (h2_data),
    .h2_hit          (h2_hit),
    .h2_granularity  (h2_granularity),
    .h2_ways_log     (h2_ways_log),
    .h2_three        (h2_three),
    .h2_offset_upper (h2_offset_upper),
    .h3_valid        (h3_valid),
    .h3_bubble       (h3_bubble),
    .h3_data         (h3_data),
    .h3_miss         (h3_miss),
    .h3_target       (h3_target),
    .h3_dpa_offset   (h3_dpa_offset),
    .h3_compacted    (h3_compacted),
    .right           (right),
    .table_read_load (table_read_load),
    .table_read_data (table_read_data)
  );

  // H4 REWRITE
  rewrite east_rewrite (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .agent_id      (agent_id),
    .h3_valid      (h3_valid),
    .h3_data       (h3_data),
    .h3_miss       (h3_miss),
    .h3_target     (h3_target),
    .h3_dpa_offset (h3_dpa_offset),
    .h3_compacted  (h3_compacted),
    .right         (right),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_dest      (enq_dest),
    .enq_flags     (enq_flags)
  );

endmodule
