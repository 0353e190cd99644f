// Completion path of one port from the east input to the west output register.
module completion_path
  import agent_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [PBR_W-1:0]            agent_id,

  input  logic                        east_cpl_valid,
  input  logic [CPL_W-1:0]            east_cpl_data,
  output logic                        east_cpl_credit,
  output logic                        west_cpl_valid,
  output logic [CPL_W-1:0]            west_cpl_data,
  input  logic                        west_cpl_credit,
  output logic                        drop_pulse,

  input  logic                        generation,
  output logic                        lookup_valid,
  output logic [TRACKER_INDEX_W-1:0]  lookup_entry,
  input  logic                        entry_valid,
  input  logic                        entry_first,
  input  logic [63:0]                 entry_data,
  output logic                        release_valid,
  output logic                        first_valid
);

  // C0 EAST INPUT REGISTER
  logic             c0_valid;
  logic [CPL_W-1:0] c0_data;

  always_ff @(posedge clk) begin
    c0_valid <= ~rst & east_cpl_valid;
  end

  always_ff @(posedge clk) begin
    c0_data <= east_cpl_data;
  end

  // C1 TRACKER READ
  logic             c1_valid;
  logic             c1_lookup;
  logic [CPL_W-1:0] c1_data;

  assign lookup_valid = c0_valid & (c0_data[CPL_DEST_LO +: PBR_W] == agent_id) & (c0_data[CPL_TAG_LO + 7 +: 9] == 9'd0);
  assign lookup_entry = c0_data[CPL_TAG_LO +: TRACKER_INDEX_W];

  always_ff @(posedge clk) begin
    c1_valid  <= ~rst & c0_valid;
    c1_lookup <= ~rst & lookup_valid;
  end

  always_ff @(posedge clk) begin
    c1_data <= c0_data;
  end

  // C2 MATCH
  logic match;
  logic drop;

  // Every valid entry was allocated after the last reset, so the current
  // generation stands for the one saved with the entry.
  assign match = c1_lookup & entry_valid & (c1_data[CPL_TAG_LO + 6] == generation);
  assign drop  = c1_lookup & ~match;

  // C2 RELEASE
  logic [12:0] bytes_carried;
  logic        io_last;
  logic        mem_last;

  // A byte count of 0 stands for 4096, more than one completion carries, so
  // it never releases by count.
  assign bytes_carried = {1'b0, c1_data[CPL_LEN_LO +: 10], 2'b00} - {11'b0, c1_data[CPL_LADDR_LO +: 2]};
  assign io_last       = (c1_data[CPL_LEN_LO +: 10] == 10'd0) | (c1_data[CPL_STATUS_LO +: 3] != 3'd0) |
                         ((c1_data[CPL_BCOUNT_LO +: 12] != 12'd0) & ({1'b0, c1_data[CPL_BCOUNT_LO +: 12]} <= bytes_carried));
  assign mem_last      = ~entry_data[TRACK_TWO] | entry_first;
  assign release_valid = match & (entry_data[TRACK_IO] ? io_last : mem_last);
  assign first_valid   = match & ~entry_data[TRACK_IO] & entry_data[TRACK_TWO] & ~entry_first;

  // C2 REWRITE
  logic [CPL_W-1:0] c2_data_next;

  always_comb begin
    c2_data_next = c1_data;
    if (match) begin
      c2_data_next[CPL_DEST_LO +: PBR_W]    = entry_data[TRACK_SRC_LO +: PBR_W];
      c2_data_next[CPL_REQID_LO +: REQID_W] = entry_data[TRACK_REQID_LO +: REQID_W];
      c2_data_next[CPL_TAG_LO +: TAG_W]     = entry_data[TRACK_TAG_LO +: TAG_W];
    end
  end

  // C2 REGISTER
  logic             c2_valid;
  logic [CPL_W-1:0] c2_data;

  always_ff @(posedge clk) begin
    c2_valid   <= ~rst & c1_valid & ~drop;
    drop_pulse <= ~rst & drop;
  end

  always_ff @(posedge clk) begin
    c2_data <= c2_data_next;
  end

  // C3 BUS STATION
  logic             c3_valid;
  logic [CPL_W-1:0] c3_data;

  always_ff @(posedge clk) begin
    c3_valid <= ~rst & c2_valid;
  end

  always_ff @(posedge clk) begin
    c3_data <= c2_data;
  end

  // C4 WEST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    west_cpl_valid <= ~rst & c3_valid;
  end

  always_ff @(posedge clk) begin
    west_cpl_data <= c3_data;
  end

  // CREDIT PASS-THROUGH
  // A west credit and a drop credit in the same cycle leave one after the
  // other, so the surplus waits in a counter. It stays below the completion
  // credits that the crossbar holds toward this port.
  logic       west_cpl_credit_q;
  logic [5:0] credit_owed;
  logic [5:0] credit_owed_all;
  logic       credit_send;

  assign credit_owed_all = credit_owed + {5'b0, west_cpl_credit_q} + {5'b0, drop_pulse};
  assign credit_send     = credit_owed_all != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_cpl_credit_q <= 1'b0;
      credit_owed       <= 6'd0;
      east_cpl_credit   <= 1'b0;
    end else begin
      west_cpl_credit_q <= west_cpl_credit;
      credit_owed       <= credit_owed_all - {5'b0, credit_send};
      east_cpl_credit   <= credit_send;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit_owed != 6'd63);
    end
  end

endmodule
