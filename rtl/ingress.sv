// West input register and register access sequencing of one port.
module ingress #(
  parameter int DECODERS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         west_valid,
  input  logic [159:0] west_data,
  output logic         h0_valid,
  output logic [159:0] h0_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_space,
  input  logic [10:0]  cfg_index,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         credit_hold,

  output logic         access_write,
  output logic [2:0]   access_space,
  output logic [10:0]  access_index,
  output logic [31:0]  access_data,
  output logic         decoder_write,
  output logic         staging_write,
  output logic         inject,          // the table access enters H1 in the empty slot

  input  logic [31:0]  decoder_read_data [DECODERS],
  input  logic         table_read_load,
  input  logic [31:0]  table_read_data,
  input  logic         h3_bubble
);

  logic        west_clk;
  logic        access_clk;
  logic        read_clk;

  logic        request_table;
  logic        request_staging;
  logic        access_table;
  logic        access_staging;
  logic        access_start;
  logic        table_wait;
  logic        table_busy;
  logic        quick;
  logic        read_load;
  logic [31:0] decoder_word;
  logic [31:0] read_word;

  // H0 INPUT REGISTER
  clock_gate west_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    h0_data <= west_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h0_valid <= 1'b0;
    end else begin
      h0_valid <= west_valid;
    end
  end

  // ACCESS CLASSIFICATION
  // Target word 0 and rights words 0 to 2 only load staging registers, so their writes
  // complete at once. Every other mapped table access needs a slot of the pipeline.
  always_comb begin
    request_table   = 1'b0;
    request_staging = 1'b0;
    case (cfg_space)
      agent_pkg::SPACE_TARGET: begin
        request_table   = (cfg_index[10:8] == 3'd0) && !(cfg_write && !cfg_index[7]);
        request_staging = (cfg_index[10:8] == 3'd0) && cfg_write && !cfg_index[7];
      end
      agent_pkg::SPACE_BUS: begin
        request_table   = (cfg_index[10:8] == 3'd0);
      end
      agent_pkg::SPACE_RIGHTS: begin
        request_table   = !cfg_index[10] && !(cfg_write && (cfg_index[1:0] != 2'd3));
        request_staging = !cfg_index[10] && cfg_write && (cfg_index[1:0] != 2'd3);
      end
      default: begin
        request_table   = 1'b0;
        request_staging = 1'b0;
      end
    endcase
  end

  // HELD ACCESS
  // The next access arrives only after cfg_done, so these hold while the slot travels.
  clock_gate access_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= cfg_write;
    access_space   <= cfg_space;
    access_index   <= cfg_index;
    access_data    <= cfg_wdata;
    access_table   <= request_table;
    access_staging <= request_staging;
  end

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (rst) begin
      access_start <= 1'b0;
      table_wait   <= 1'b0;
      table_busy   <= 1'b0;
      cfg_done     <= 1'b0;
    end else begin
      access_start <= cfg_valid;
      if (cfg_valid && request_table) begin
        table_wait <= 1'b1;
      end else if (inject) begin
        table_wait <= 1'b0;
      end
      if (cfg_valid && request_table) begin
        table_busy <= 1'b1;
      end else if (h3_bubble) begin
        table_busy <= 1'b0;
      end
      cfg_done <= quick || h3_bubble;
    end
  end

  assign inject        = table_wait && !h0_valid;
  assign quick         = access_start && !access_table;
  assign decoder_write = quick && access_write && (access_space == agent_pkg::SPACE_DECODER);
  assign staging_write = quick && access_staging;
  assign credit_hold   = (cfg_valid && request_table) || table_busy;

  // READ DATA
  always_comb begin
    decoder_word = '0;
    for (int d = 0; d < DECODERS; d++) begin
      decoder_word = decoder_word | decoder_read_data[d];
    end
  end

  assign read_load = quick || table_read_load;
  assign read_word = table_read_load ? table_read_data : ((access_space == agent_pkg::SPACE_DECODER) ? decoder_word : 32'd0);

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_word;
  end

endmodule
