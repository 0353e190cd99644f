// Port-quad access agent: four port slices, the register bridge and the configuration network.
module quad_agent #(
  parameter int DECODERS = 4
) (
  input  logic core_clk,
  input  logic mgmt_clk,
  input  logic core_rst_n,
  input  logic mgmt_rst_n,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // PORT 0
  input  logic west_hdr0_valid,
  input  logic [159:0] west_hdr0_data,
  output logic [4:0] west_hdr0_credit,
  output logic west_cpl0_valid,
  output logic [127:0] west_cpl0_data,
  input  logic west_cpl0_credit,
  output logic east_hdr0_valid,
  output logic [159:0] east_hdr0_data,
  output logic [11:0] east_hdr0_dest,
  output logic [3:0] east_hdr0_flags,
  input  logic [3:0] east_hdr0_credit,
  input  logic east_cpl0_valid,
  input  logic [127:0] east_cpl0_data,
  output logic east_cpl0_credit,

  // PORT 1
  input  logic west_hdr1_valid,
  input  logic [159:0] west_hdr1_data,
  output logic [4:0] west_hdr1_credit,
  output logic west_cpl1_valid,
  output logic [127:0] west_cpl1_data,
  input  logic west_cpl1_credit,
  output logic east_hdr1_valid,
  output logic [159:0] east_hdr1_data,
  output logic [11:0] east_hdr1_dest,
  output logic [3:0] east_hdr1_flags,
  input  logic [3:0] east_hdr1_credit,
  input  logic east_cpl1_valid,
  input  logic [127:0] east_cpl1_data,
  output logic east_cpl1_credit,

  // PORT 2
  input  logic west_hdr2_valid,
  input  logic [159:0] west_hdr2_data,
  output logic [4:0] west_hdr2_credit,
  output logic west_cpl2_valid,
  output logic [127:0] west_cpl2_data,
  input  logic west_cpl2_credit,
  output logic east_hdr2_valid,
  output logic [159:0] east_hdr2_data,
  output logic [11:0] east_hdr2_dest,
  output logic [3:0] east_hdr2_flags,
  input  logic [3:0] east_hdr2_credit,
  input  logic east_cpl2_valid,
  input  logic [127:0] east_cpl2_data,
  output logic east_cpl2_credit,

  // PORT 3
  input  logic west_hdr3_valid,
  input  logic [159:0] west_hdr3_data,
  output logic [4:0] west_hdr3_credit,
  output logic west_cpl3_valid,
  output logic [127:0] west_cpl3_data,
  input  logic west_cpl3_credit,
  output logic east_hdr3_valid,
  output logic [159:0] east_hdr3_data,
  output logic [11:0] east_hdr3_dest,
  output logic [3:0] east_hdr3_flags,
  input  logic [3:0] east_hdr3_credit,
  input  logic east_cpl3_valid,
  input  logic [127:0] east_cpl3_data,
  output logic east_cpl3_credit
);

  // RESETS
  logic core_rst;
  logic mgmt_rst;

  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  reset_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .reset_n(mgmt_rst_n),
    .test_mode(test_mode),
    .rst(mgmt_rst)
  );

  // The core half of the bridge also follows the mgmt reset, so that an access in flight is dropped on both sides.
  logic mgmt_rst_in_core;

  reset_sync u_mgmt_reset_in_core (
    .clk(core_clk),
    .reset_n(mgmt_rst_n),
    .test_mode(test_mode),
    .rst(mgmt_rst_in_core)
  );

  // Both domains in reset, as at power-on, give the tracker generation a known value.
  logic generation_clear;

  assign generation_clear = core_rst & mgmt_rst_in_core;

  // REGISTER BRIDGE
  logic access_valid;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  register_bridge u_bridge (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .bridge_rst(mgmt_rst_in_core),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // CONFIGURATION NETWORK
  logic [3:0] cfg_valid;
  logic cfg_write;
  logic [2:0] cfg_space;
  logic [10:0] cfg_index;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_done;
  logic [127:0] cfg_rdata;

  config_network #(.PORTS(4)) u_config (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  // PORT 0 SLICE
  agent_port #(.DECODERS(DECODERS)) u_port0 (
    .clk(core_clk),
    .rst(core_rst),
    .generation_clear(generation_clear),
    .scan_en(scan_en),
    .west_hdr_valid(west_hdr0_valid),
    .west_hdr_data(west_hdr0_data),
    .west_hdr_credit(west_hdr0_credit),
    .west_cpl_valid(west_cpl0_valid),
    .west_cpl_data(west_cpl0_data),
    .west_cpl_credit(west_cpl0_credit),
    .east_hdr_valid(east_hdr0_valid),
    .east_hdr_data(east_hdr0_data),
    .east_hdr_dest(east_hdr0_dest),
    .east_hdr_flags(east_hdr0_flags),
    .east_hdr_credit(east_hdr0_credit),
    .east_cpl_valid(east_cpl0_valid),
    .east_cpl_data(east_cpl0_data),
    .east_cpl_credit(east_cpl0_credit),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done[0]),
    .cfg_rdata(cfg_rdata[0*32 +: 32])
  );

  // PORT 1 SLICE
  agent_port #(.DECODERS(DECODERS)) u_port1 (
    .clk(core_clk),
    .rst(core_rst),
    .generation_clear(generation_clear),
    .scan_en(scan_en),
    .west_hdr_valid(west_hdr1_valid),
    .west_hdr_data(west_hdr1_data),
    .west_hdr_credit(west_hdr1_credit),
    .west_cpl_valid(west_cpl1_valid),
    .west_cpl_data(west_cpl1_data),
    .west_cpl_credit(west_cpl1_credit),
    .east_hdr_valid(east_hdr1_valid),
    .east_hdr_data(east_hdr1_data),
    .east_hdr_dest(east_hdr1_dest),
    .east_hdr_flags(east_hdr1_flags),
    .east_hdr_credit(east_hdr1_credit),
    .east_cpl_valid(east_cpl1_valid),
    .east_cpl_data(east_cpl1_data),
    .east_cpl_credit(east_cpl1_credit),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done[1]),
    .cfg_rdata(cfg_rdata[1*32 +: 32])
  );

  // PORT 2 SLICE
  agent_port #(.DECODERS(DECODERS)) u_port2 (
    .clk(core_clk),
    .rst(core_rst),
    .generation_clear(generation_clear),
    .scan_en(scan_en),
    .west_hdr_valid(west_hdr2_valid),
    .west_hdr_data(west_hdr2_data),
    .west_hdr_credit(west_hdr2_credit),
    .west_cpl_valid(west_cpl2_valid),
    .west_cpl_data(west_cpl2_data),
    .west_cpl_credit(west_cpl2_credit),
    .east_hdr_valid(east_hdr2_valid),
    .east_hdr_data(east_hdr2_data),
    .east_hdr_dest(east_hdr2_dest),
    .east_hdr_flags(east_hdr2_flags),
    .east_hdr_credit(east_hdr2_credit),
    .east_cpl_valid(east_cpl2_valid),
    .east_cpl_data(east_cpl2_data),
    .east_cpl_credit(east_cpl2_credit),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done[2]),
    .cfg_rdata(cfg_rdata[2*32 +: 32])
  );

  // PORT 3 SLICE
  agent_port #(.DECODERS(DECODERS)) u_port3 (
    .clk(core_clk),
    .rst(core_rst),
    .generation_clear(generation_clear),
    .scan_en(scan_en),
    .west_hdr_valid(west_hdr3_valid),
    .west_hdr_data(west_hdr3_data),
    .west_hdr_credit(west_hdr3_credit),
    .west_cpl_valid(west_cpl3_valid),
    .west_cpl_data(west_cpl3_data),
    .west_cpl_credit(west_cpl3_credit),
    .east_hdr_valid(east_hdr3_valid),
    .east_hdr_data(east_hdr3_data),
    .east_hdr_dest(east_hdr3_dest),
    .east_hdr_flags(east_hdr3_flags),
    .east_hdr_credit(east_hdr3_credit),
    .east_cpl_valid(east_cpl3_valid),
    .east_cpl_data(east_cpl3_data),
    .east_cpl_credit(east_cpl3_credit),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done[3]),
    .cfg_rdata(cfg_rdata[3*32 +: 32])
  );

  // Scan insertion rewires the chain outputs.
  assign scan_out = 8'b0;

endmodule
