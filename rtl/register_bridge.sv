// Four-phase register port in mgmt, carried into core by a synchronized request and acknowledge.
module register_bridge (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        bridge_rst,      // mgmt reset synchronized into core, not merged with core_rst

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_flag;     // mgmt, level toward core
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        start;
  logic        request_seen;
  logic        waiting_low;      // core, after a mgmt reset
  logic        busy;
  logic        core_ack;         // core, level toward mgmt
  logic        outstanding;      // access still in the configuration network
  logic        launch;
  logic        finish;
  logic [31:0] core_rdata;

  // MGMT HALF
  bit_sync ack_sync (
    .clk      (mgmt_clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // A new access waits for the synchronized acknowledge to read low. After a
  // mgmt reset this keeps an acknowledge of a dropped access from being taken
  // for the next one.
  assign start = reg_req & ~request_flag & ~reg_ack & ~ack_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request_flag <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (start) begin
        request_flag <= 1'b1;
      end
      if (request_flag & ack_seen) begin
        request_flag <= 1'b0;
        reg_ack      <= 1'b1;
      end
      if (reg_ack & ~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (start) begin
      held_write   <= reg_write;
      held_address <= reg_addr;
      held_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (request_flag & ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // CORE HALF
  bit_sync request_sync (
    .clk      (core_clk),
    .data_in  (request_flag),
    .data_out (request_seen)
  );

  // The core reset asserts at any point of a cycle, so launch and finish take
  // a registered copy of it, which every flop that they load samples alike.
  logic core_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  // After a mgmt reset the request synchronizer may still hold the request of
  // the dropped access, so the core half waits for it to read low first. An
  // access left in the network by that reset still holds the network, and the
  // next launch waits for its done.
  assign launch = request_seen & ~waiting_low & ~busy & ~core_ack & ~outstanding & ~core_rst_q;

  // A core reset drops the access in the network, so it ends here with data 0.
  assign finish = busy & (access_done | core_rst_q);

  always_ff @(posedge core_clk) begin
    if (bridge_rst) begin
      waiting_low  <= 1'b1;
      busy         <= 1'b0;
      core_ack     <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= launch;
      if (waiting_low & ~request_seen) begin
        waiting_low <= 1'b0;
      end
      if (launch) begin
        busy <= 1'b1;
      end
      if (finish) begin
        busy     <= 1'b0;
        core_ack <= 1'b1;
      end
      if (core_ack & ~request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding <= 1'b0;
    end else if (access_valid) begin
      outstanding <= 1'b1;
    end else if (access_done) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      core_rdata <= access_done ? access_rdata : 32'd0;
    end
  end

endmodule
