// Port register space: agent and host IDs, control, dropped count and generation.
module port_registers
  import agent_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CONFIGURATION ACCESS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // REGISTER VALUES
  output logic [11:0] agent_id,
  output logic [11:0] host_id,
  output logic        tracker_enable,
  output logic        commit,
  output logic        configured,

  // STATUS
  input  logic        drop_pulse,
  input  logic        generation
);

  logic write_agent;
  logic write_host;
  logic write_control;
  logic dropped_full;
  logic agent_clk;
  logic host_clk;
  logic dropped_clk;
  logic read_clk;
  logic [31:0] dropped;
  logic [31:0] read_value;

  // DECODE
  assign write_agent   = cfg_valid & cfg_write & (cfg_index == REG_AGENT_ID);
  assign write_host    = cfg_valid & cfg_write & (cfg_index == REG_HOST_ID);
  assign write_control = cfg_valid & cfg_write & (cfg_index == REG_CONTROL);

  // IDENTIFIERS
  clock_gate agent_gate (
    .clk         (clk),
    .enable      (rst | write_agent),
    .test_enable (scan_en),
    .gated_clk   (agent_clk)
  );

  always_ff @(posedge agent_clk) begin
    if (rst) begin
      agent_id <= '0;
    end else begin
      agent_id <= cfg_wdata[11:0];
    end
  end

  clock_gate host_gate (
    .clk         (clk),
    .enable      (rst | write_host),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (rst) begin
      host_id <= '0;
    end else begin
      host_id <= cfg_wdata[11:0];
    end
  end

  // CONTROL AND COMMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_enable <= 1'b0;
      commit         <= 1'b0;
    end else begin
      if (write_control) begin
        tracker_enable <= cfg_wdata[0];
      end
      commit <= write_control & cfg_wdata[1];
    end
  end

  // CONFIGURED
  // Set by the first commit after a core reset that follows writes of both
  // AGENT_ID and HOST_ID. The west credits wait for it.
  logic agent_written;
  logic host_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      agent_written <= 1'b0;
      host_written  <= 1'b0;
      configured    <= 1'b0;
    end else begin
      if (write_agent) begin
        agent_written <= 1'b1;
      end
      if (write_host) begin
        host_written <= 1'b1;
      end
      if (commit & agent_written & host_written) begin
        configured <= 1'b1;
      end
    end
  end

  // DROPPED COUNT
  // The count saturates at all ones, so a long run of drops never reads as a small number.
  assign dropped_full = &dropped;

  clock_gate dropped_gate (
    .clk         (clk),
    .enable      (rst | (drop_pulse & ~dropped_full)),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 32'd1;
    end
  end

  // READ RETURN
  always_comb begin
    case (cfg_index)
      REG_AGENT_ID:   read_value = {20'd0, agent_id};
      REG_HOST_ID:    read_value = {20'd0, host_id};
      REG_CONTROL:    read_value = {31'd0, tracker_enable};
      REG_DROPPED:    read_value = dropped;
      REG_GENERATION: read_value = {31'd0, generation};
      default:        read_value = '0;
    endcase
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_valid;
    end
  end

endmodule
