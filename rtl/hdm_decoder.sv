// HDM decoder with shadow and active settings and its address range compare.
module hdm_decoder #(
  parameter int NUMBER = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write,
  input  logic [10:0] index,
  input  logic [23:0] write_data,
  input  logic        commit,
  output logic [31:0] read_data,      // shadow field, 0 unless addressed

  input  logic [23:0] upper_address,  // address bits [51:28] at H0
  output logic        hit,
  output logic [23:0] base,
  output logic [2:0]  granularity,
  output logic [2:0]  ways_log,
  output logic        ways_three
);

  logic        selected;
  logic        write_base;
  logic        write_size;
  logic        write_control;
  logic        base_clk;
  logic        size_clk;
  logic        control_clk;
  logic        active_clk;

  logic [23:0] shadow_base;
  logic [23:0] shadow_size;
  logic [2:0]  shadow_granularity;
  logic [3:0]  shadow_ways;
  logic        shadow_enable;

  logic [23:0] active_base;
  logic [24:0] active_limit;
  logic [2:0]  active_granularity;
  logic [2:0]  active_ways_log;
  logic        active_three;
  logic        active_enable;

  logic [2:0]  decoded_ways_log;
  logic        decoded_three;

  // FIELD ADDRESS
  assign selected      = (index[10:7] == 4'd0) && (index[6:3] == 4'(NUMBER));
  assign write_base    = write && selected && (index[2:0] == agent_pkg::DEC_BASE);
  assign write_size    = write && selected && (index[2:0] == agent_pkg::DEC_SIZE);
  assign write_control = write && selected && (index[2:0] == agent_pkg::DEC_CONTROL);

  always_comb begin
    read_data = '0;
    if (selected) begin
      case (index[2:0])
        agent_pkg::DEC_BASE:    read_data = {8'd0, shadow_base};
        agent_pkg::DEC_SIZE:    read_data = {8'd0, shadow_size};
        agent_pkg::DEC_CONTROL: read_data = {24'd0, shadow_granularity, shadow_ways, shadow_enable};
        default:                read_data = '0;
      endcase
    end
  end

  // SHADOW COPY
  clock_gate base_gate (
    .clk         (clk),
    .enable      (write_base),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate size_gate (
    .clk         (clk),
    .enable      (write_size),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  clock_gate control_gate (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge base_clk) begin
    shadow_base <= write_data[23:0];
  end

  always_ff @(posedge size_clk) begin
    shadow_size <= write_data[23:0];
  end

  always_ff @(posedge control_clk) begin
    shadow_granularity <= write_data[7:5];
    shadow_ways        <= write_data[4:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_enable <= 1'b0;
    end else if (write_control) begin
      shadow_enable <= write_data[0];
    end
  end

  // WAYS CODE
  always_comb begin
    decoded_ways_log = 3'd0;
    decoded_three    = 1'b0;
    case (shadow_ways)
      agent_pkg::WAYS_1:  decoded_ways_log = 3'd0;
      agent_pkg::WAYS_2:  decoded_ways_log = 3'd1;
      agent_pkg::WAYS_4:  decoded_ways_log = 3'd2;
      agent_pkg::WAYS_8:  decoded_ways_log = 3'd3;
      agent_pkg::WAYS_16: decoded_ways_log = 3'd4;
      agent_pkg::WAYS_3: begin
        decoded_ways_log = 3'd0;
        decoded_three    = 1'b1;
      end
      agent_pkg::WAYS_6: begin
        decoded_ways_log = 3'd1;
        decoded_three    = 1'b1;
      end
      agent_pkg::WAYS_12: begin
        decoded_ways_log = 3'd2;
        decoded_three    = 1'b1;
      end
      default: decoded_ways_log = 3'd0;
    endcase
  end

  // ACTIVE COPY
  // The limit is summed at commit so that H1 holds two parallel compares.
  clock_gate active_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_base        <= shadow_base;
    active_limit       <= {1'b0, shadow_base} + {1'b0, shadow_size};
    active_granularity <= shadow_granularity;
    active_ways_log    <= decoded_ways_log;
    active_three       <= decoded_three;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_enable <= 1'b0;
    end else if (commit) begin
      active_enable <= shadow_enable;
    end
  end

  // RANGE COMPARE
  assign hit         = active_enable && (upper_address >= active_base) && ({1'b0, upper_address} < active_limit);
  assign base        = active_base;
  assign granularity = active_granularity;
  assign ways_log    = active_ways_log;
  assign ways_three  = active_three;

endmodule
