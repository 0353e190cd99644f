// Register access broadcast to the ports through a station, with a registered return.
module config_network #(
  parameter int PORTS = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // ACCESS FROM THE BRIDGE
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // BROADCAST TO THE PORTS
  output logic [PORTS-1:0]      cfg_valid,
  output logic                  cfg_write,
  output logic [2:0]            cfg_space,
  output logic [10:0]           cfg_index,
  output logic [31:0]           cfg_wdata,
  input  logic [PORTS-1:0]      cfg_done,
  input  logic [PORTS*32-1:0]   cfg_rdata
);

  logic        root_valid;
  logic        root_write;
  logic [1:0]  root_port;
  logic [2:0]  root_space;
  logic [10:0] root_index;
  logic [31:0] root_wdata;
  logic        root_mapped;
  logic        busy;
  logic        port_done;
  logic        finish;
  logic [31:0] port_rdata;

  // ROOT STAGE
  // The fields load every cycle without an enable, because the bridge holds
  // them from one access to the next.
  always_ff @(posedge clk) begin
    root_write  <= access_write;
    root_port   <= access_address[15:14];
    root_space  <= access_address[13:11];
    root_index  <= access_address[10:0];
    root_wdata  <= access_wdata;
    root_mapped <= (access_address[13:11] <= 3'd4) & (int'(access_address[15:14]) < PORTS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= access_valid;
    end
  end

  // STATION TOWARD THE PORTS
  always_ff @(posedge clk) begin
    cfg_write <= root_write;
    cfg_space <= root_space;
    cfg_index <= root_index;
    cfg_wdata <= root_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        cfg_valid[port] <= root_valid & root_mapped & (int'(root_port) == port);
      end
    end
  end

  // RETURN
  // A done from a port counts only while the access is busy, so one that
  // arrives after a reset dropped its access is ignored.
  always_comb begin
    port_done  = 1'b0;
    port_rdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (int'(root_port) == port) begin
        port_done  = cfg_done[port];
        port_rdata = cfg_rdata[port*32 +: 32];
      end
    end
  end

  assign finish = busy & ((root_valid & ~root_mapped) | (root_mapped & port_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (access_valid) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      access_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      access_rdata <= root_mapped ? port_rdata : 32'd0;
    end
  end

endmodule
