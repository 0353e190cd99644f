// Redirect decision, DPA add and east header rewrite of stage H4.
module rewrite (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [11:0]  agent_id,

  input  logic         h3_valid,
  input  logic [159:0] h3_data,
  input  logic         h3_miss,
  input  logic [11:0]  h3_target,
  input  logic [23:0]  h3_dpa_offset,
  input  logic [51:0]  h3_compacted,
  input  logic         right,

  output logic         enq_valid,
  output logic [159:0] enq_data,
  output logic [11:0]  enq_dest,
  output logic [3:0]   enq_flags
);

  localparam int ADDR = agent_pkg::HDR_ADDR_LO;
  localparam int SRC  = agent_pkg::HDR_SRC_LO;

  logic         h4_clk;
  logic         memory_class;
  logic         idroute;
  logic         redirect;
  logic         translate;
  logic [23:0]  dpa_upper;
  logic [51:0]  address;
  logic [11:0]  source;
  logic [159:0] data;
  logic [3:0]   flags;

  assign memory_class = !h3_data[1];
  assign idroute      = h3_data[1] && h3_data[agent_pkg::HDR_IDROUTE];

  // DPA ADD
  assign dpa_upper = h3_compacted[51:28] + h3_dpa_offset;

  // REDIRECT DECISION
  assign redirect  = h3_miss || !right;
  assign translate = !redirect && memory_class;

  // REWRITE
  assign address = translate ? {dpa_upper, h3_compacted[27:0]} : h3_data[ADDR+:52];
  assign source  = h3_data[SRC+:12];
  assign data    = {h3_data[159:SRC+12], source, address, h3_data[ADDR-1:0]};

  always_comb begin
    flags                             = '0;
    flags[agent_pkg::FLAG_REDIRECTED] = redirect;
    flags[agent_pkg::FLAG_TRANSLATED] = translate;
    flags[agent_pkg::FLAG_MISS]       = h3_miss;
    flags[agent_pkg::FLAG_IDROUTED]   = idroute;
  end

  // H4 REGISTER
  clock_gate h4_gate (
    .clk         (clk),
    .enable      (h3_valid),
    .test_enable (scan_en),
    .gated_clk   (h4_clk)
  );

  always_ff @(posedge h4_clk) begin
    enq_data  <= data;
    enq_dest  <= h3_target;
    enq_flags <= flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= h3_valid;
    end
  end

endmodule
