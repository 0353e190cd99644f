// One port's slice of the agent: lookup pipeline, ordering queue, redirect tracker and completion path.
module agent_port
  import agent_pkg::*;
#(
  parameter int DECODERS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic generation_clear,
  input  logic scan_en,

  // WEST CHANNELS
  input  logic west_hdr_valid,
  input  logic [HDR_W-1:0] west_hdr_data,
  output logic [4:0] west_hdr_credit,
  output logic west_cpl_valid,
  output logic [CPL_W-1:0] west_cpl_data,
  input  logic west_cpl_credit,

  // EAST CHANNELS
  output logic east_hdr_valid,
  output logic [HDR_W-1:0] east_hdr_data,
  output logic [PBR_W-1:0] east_hdr_dest,
  output logic [3:0] east_hdr_flags,
  input  logic [3:0] east_hdr_credit,
  input  logic east_cpl_valid,
  input  logic [CPL_W-1:0] east_cpl_data,
  output logic east_cpl_credit,

  // CONFIGURATION ACCESS
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [2:0] cfg_space,
  input  logic [10:0] cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata
);

  // ACCESS ROUTING
  logic port_access;
  logic register_done;
  logic [31:0] register_rdata;
  logic pipeline_done;
  logic [31:0] pipeline_rdata;

  assign port_access = cfg_space == SPACE_PORT;
  assign cfg_done = register_done | pipeline_done;
  assign cfg_rdata = register_done ? register_rdata : pipeline_rdata;

  // PORT REGISTERS
  logic [PBR_W-1:0] agent_id;
  logic [PBR_W-1:0] host_id;
  logic tracker_enable;
  logic commit;
  logic configured;
  logic drop_pulse;
  logic generation;

  port_registers u_registers (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid & port_access),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(register_done),
    .cfg_rdata(register_rdata),
    .agent_id(agent_id),
    .host_id(host_id),
    .tracker_enable(tracker_enable),
    .commit(commit),
    .configured(configured),
    .drop_pulse(drop_pulse),
    .generation(generation)
  );

  // LOOKUP PIPELINE, H0 TO H5
  logic credit_hold;
  logic enq_valid;
  logic [HDR_W-1:0] enq_data;
  logic [PBR_W-1:0] enq_dest;
  logic [3:0] enq_flags;

  header_pipeline #(.DECODERS(DECODERS)) u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .west_valid(west_hdr_valid),
    .west_data(west_hdr_data),
    .cfg_valid(cfg_valid & ~port_access),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(pipeline_done),
    .cfg_rdata(pipeline_rdata),
    .commit(commit),
    .agent_id(agent_id),
    .credit_hold(credit_hold),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_dest(enq_dest),
    .enq_flags(enq_flags)
  );

  // ORDERING QUEUE AND DEPARTURE, H6
  logic tracker_ready;
  logic [TRACKER_INDEX_W-1:0] alloc_entry;
  logic alloc_valid;
  logic [63:0] alloc_data;

  ordering_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_dest(enq_dest),
    .enq_flags(enq_flags),
    .agent_id(agent_id),
    .host_id(host_id),
    .configured(configured),
    .east_credit(east_hdr_credit),
    .credit_hold(credit_hold),
    .tracker_ready(tracker_ready),
    .alloc_entry(alloc_entry),
    .generation(generation),
    .alloc_valid(alloc_valid),
    .alloc_data(alloc_data),
    .east_valid(east_hdr_valid),
    .east_data(east_hdr_data),
    .east_dest(east_hdr_dest),
    .east_flags(east_hdr_flags),
    .west_credit(west_hdr_credit)
  );

  // REDIRECT TRACKER
  logic lookup_valid;
  logic [TRACKER_INDEX_W-1:0] lookup_entry;
  logic entry_valid;
  logic entry_first;
  logic [63:0] entry_data;
  logic release_valid;
  logic first_valid;

  redirect_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .generation_clear(generation_clear),
    .scan_en(scan_en),
    .tracker_enable(tracker_enable),
    .tracker_ready(tracker_ready),
    .alloc_entry(alloc_entry),
    .generation(generation),
    .alloc_valid(alloc_valid),
    .alloc_data(alloc_data),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .entry_valid(entry_valid),
    .entry_first(entry_first),
    .entry_data(entry_data),
    .release_valid(release_valid),
    .first_valid(first_valid)
  );

  // COMPLETION PATH, C0 TO C4
  completion_path u_completion (
    .clk(clk),
    .rst(rst),
    .agent_id(agent_id),
    .east_cpl_valid(east_cpl_valid),
    .east_cpl_data(east_cpl_data),
    .east_cpl_credit(east_cpl_credit),
    .west_cpl_valid(west_cpl_valid),
    .west_cpl_data(west_cpl_data),
    .west_cpl_credit(west_cpl_credit),
    .drop_pulse(drop_pulse),
    .generation(generation),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .entry_valid(entry_valid),
    .entry_first(entry_first),
    .entry_data(entry_data),
    .release_valid(release_valid),
    .first_valid(first_valid)
  );

endmodule
