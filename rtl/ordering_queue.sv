// Header ordering queue of one port with oldest-eligible departure and west credit return.
module ordering_queue
  import agent_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 enq_valid,
  input  logic [HDR_W-1:0]     enq_data,
  input  logic [PBR_W-1:0]     enq_dest,
  input  logic [3:0]           enq_flags,
  input  logic [PBR_W-1:0]     agent_id,
  input  logic [PBR_W-1:0]     host_id,
  input  logic                 configured,

  input  logic [3:0]           east_credit,
  input  logic                 credit_hold,

  input  logic                 tracker_ready,
  input  logic [5:0]           alloc_entry,
  input  logic                 generation,
  output logic                 alloc_valid,
  output logic [63:0]          alloc_data,

  output logic                 east_valid,
  output logic [HDR_W-1:0]     east_data,
  output logic [PBR_W-1:0]     east_dest,
  output logic [3:0]           east_flags,
  output logic [4:0]           west_credit
);

  localparam int ENTRIES   = 16;
  localparam int PAYLOAD_W = HDR_W + PBR_W + 4;
  localparam int DEST_LO   = HDR_W;
  localparam int FLAGS_LO  = HDR_W + PBR_W;

  // CROSSBAR CREDIT INPUT
  logic [3:0] east_credit_q;

  always_ff @(posedge clk) begin
    east_credit_q <= rst ? 4'b0 : east_credit;
  end

  // ENTRY ALLOCATION
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] free_lowest;
  logic [ENTRIES-1:0] write_entry;
  logic               enq_accept;

  assign free_lowest = ~valid & (valid + 16'd1);
  assign enq_accept  = enq_valid & ~rst;
  assign write_entry = enq_accept ? free_lowest : '0;

  // ENTRY PAYLOAD
  logic [ENTRIES-1:0][PAYLOAD_W-1:0] payload;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [PAYLOAD_W-1:0] stored;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {enq_flags, enq_dest, enq_data};
    end

    assign payload[i] = stored;
  end

  // AGE ORDER
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) age (
    .clk    (clk),
    .rst    (rst),
    .insert (write_entry),
    .older  (older)
  );

  // ENTRY ATTRIBUTES
  logic [ENTRIES-1:0]      is_req;
  logic [ENTRIES-1:0]      is_rwd;
  logic [ENTRIES-1:0]      is_posted;
  logic [ENTRIES-1:0]      is_nonposted_io;
  logic [3:0][ENTRIES-1:0] class_onehot;
  logic [ENTRIES-1:0]      redirected;
  logic [ENTRIES-1:0]      shared;
  logic [ENTRIES-1:0]      allocates;  // redirected non-posted, takes a tracker entry
  logic [ENTRIES-1:0]      posted_queued;
  logic [ENTRIES-1:0]      barrier_queued;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_attribute
    assign is_req[i]          = payload[i][HDR_CLASS_LO +: 2] == CLASS_REQ;
    assign is_rwd[i]          = payload[i][HDR_CLASS_LO +: 2] == CLASS_RWD;
    assign is_posted[i]       = payload[i][HDR_CLASS_LO +: 2] == CLASS_P;
    assign is_nonposted_io[i] = payload[i][HDR_CLASS_LO +: 2] == CLASS_NP;
    assign redirected[i]      = payload[i][FLAGS_LO + FLAG_REDIRECTED];
    assign shared[i]          = payload[i][HDR_SHARED];
    assign allocates[i]       = redirected[i] & ~is_posted[i];
    assign class_onehot[0][i] = is_req[i];
    assign class_onehot[1][i] = is_rwd[i];
    assign class_onehot[2][i] = is_posted[i];
    assign class_onehot[3][i] = is_nonposted_io[i];
    assign posted_queued[i]   = valid[i] & is_posted[i];
    assign barrier_queued[i]  = valid[i] & redirected[i] & (is_rwd[i] | is_posted[i]);
  end

  // ORDERING STATE
  // Whether an older posted header or an older redirected barrier is still
  // queued is kept in a flop per entry. It is prepared from the entries that
  // stay, so that the departure select is not one more AND-OR deep.
  logic [ENTRIES-1:0] older_posted;
  logic [ENTRIES-1:0] older_barrier;
  logic [ENTRIES-1:0] posted_staying;
  logic [ENTRIES-1:0] barrier_staying;

  assign posted_staying  = posted_queued & ~depart_select;
  assign barrier_staying = barrier_queued & ~depart_select;

  // Every entry still queued is older than the one written.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (rst) begin
        older_posted[i]  <= 1'b0;
        older_barrier[i] <= 1'b0;
      end else if (write_entry[i]) begin
        older_posted[i]  <= |posted_staying;
        older_barrier[i] <= |barrier_staying;
      end else begin
        older_posted[i]  <= |(older[i] & posted_staying);
        older_barrier[i] <= |(older[i] & barrier_staying);
      end
    end
  end

  // CROSSBAR CREDIT COUNTERS
  logic [3:0][4:0] credit_count;
  logic [3:0]      credit_available;
  logic [3:0]      credit_spent;

  // Both outcomes of a departure are prepared from the flops, so that the
  // late departure select only steers a mux in front of each counter.
  for (genvar c = 0; c < 4; c++) begin : g_class_credit
    logic [4:0] count_kept;
    logic [4:0] count_spent;

    assign count_kept  = credit_count[c] + {4'b0, east_credit_q[c]};
    assign count_spent = count_kept - 5'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[c]     <= 5'd0;
        credit_available[c] <= 1'b0;
      end else if (credit_spent[c]) begin
        credit_count[c]     <= count_spent;
        credit_available[c] <= count_spent != 5'd0;
      end else begin
        credit_count[c]     <= count_kept;
        credit_available[c] <= count_kept != 5'd0;
      end
    end
  end

  // ELIGIBILITY
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] depart_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_eligible
    logic has_credit;
    logic ordering_blocked;
    logic tracker_blocked;

    assign has_credit       = credit_available[payload[i][HDR_CLASS_LO +: 2]];
    assign ordering_blocked = (is_nonposted_io[i] & older_posted[i]) | ((is_req[i] | is_posted[i]) & older_barrier[i]);
    assign tracker_blocked  = allocates[i] & ~tracker_ready;
    assign eligible[i]      = valid[i] & has_credit & ~ordering_blocked & ~tracker_blocked;
  end

  // OLDEST ELIGIBLE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_select
    assign depart_select[i] = eligible[i] & ~|(older[i] & eligible);
  end

  // DEPARTURE CONTROL
  logic depart;
  logic depart_shared;
  logic depart_redirected;

  assign depart            = |eligible;
  assign depart_shared     = |(depart_select & shared);
  assign depart_redirected = |(depart_select & redirected);
  assign alloc_valid       = |(depart_select & allocates);

  for (genvar c = 0; c < 4; c++) begin : g_spent
    assign credit_spent[c] = |(depart_select & class_onehot[c]);
  end

  // DEPARTURE MUX
  // The dest, source and tag of a header that is rewritten are masked in a
  // second mux, so that the rewrite adds a single gate after the select. A
  // redirected header takes HOST_ID and AGENT_ID here, as it departs.
  logic [ENTRIES-1:0]   keep_source;
  logic [ENTRIES-1:0]   keep_tag;
  logic [PAYLOAD_W-1:0] depart_payload;
  logic [PBR_W-1:0]     kept_dest;
  logic [PBR_W-1:0]     kept_source;
  logic [TAG_W-1:0]     kept_tag;
  logic [HDR_W-1:0]     depart_data;

  assign keep_source = depart_select & ~redirected;
  assign keep_tag    = depart_select & ~allocates;

  always_comb begin
    depart_payload = '0;
    kept_dest      = '0;
    kept_source    = '0;
    kept_tag       = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      depart_payload |= {PAYLOAD_W{depart_select[i]}} & payload[i];
      kept_dest      |= {PBR_W{keep_source[i]}} & payload[i][DEST_LO +: PBR_W];
      kept_source    |= {PBR_W{keep_source[i]}} & payload[i][HDR_SRC_LO +: PBR_W];
      kept_tag       |= {TAG_W{keep_tag[i]}} & payload[i][HDR_TAG_LO +: TAG_W];
    end
  end

  assign depart_data = depart_payload[HDR_W-1:0];

  // ENTRY VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~depart_select) | write_entry;
    end
  end

  // TRACKER ALLOCATION
  logic [TAG_W-1:0] redirect_tag;

  assign redirect_tag = {9'b0, generation, alloc_entry};

  always_comb begin
    alloc_data                            = '0;
    alloc_data[TRACK_SRC_LO +: PBR_W]     = depart_data[HDR_SRC_LO +: PBR_W];
    alloc_data[TRACK_REQID_LO +: REQID_W] = depart_data[HDR_REQID_LO +: REQID_W];
    alloc_data[TRACK_TAG_LO +: TAG_W]     = depart_data[HDR_TAG_LO +: TAG_W];
    alloc_data[TRACK_IO]                  = depart_data[HDR_CLASS_LO + 1];
    alloc_data[TRACK_TWO]                 = ~depart_data[HDR_CLASS_LO + 1] & (depart_data[HDR_OPCODE_LO +: 4] == MEM_OPCODE_TWO_RESPONSES);
  end

  // HEADER REWRITE
  logic [HDR_W-1:0] east_data_next;

  always_comb begin
    east_data_next                        = depart_data;
    east_data_next[HDR_SRC_LO +: PBR_W]   = kept_source | (depart_redirected ? agent_id : '0);
    east_data_next[HDR_TAG_LO +: TAG_W]   = kept_tag | (alloc_valid ? redirect_tag : '0);
  end

  // EAST OUTPUT REGISTER
  // The reset arrives late through its tree, so it gates only the output
  // register. Every state flop that a departure moves is reset first.
  always_ff @(posedge clk) begin
    east_valid <= depart & ~rst;
  end

  always_ff @(posedge clk) begin
    east_data  <= east_data_next;
    east_dest  <= kept_dest | (depart_redirected ? host_id : '0);
    east_flags <= depart_payload[FLAGS_LO +: 4];
  end

  // INITIAL CREDIT GRANT
  // The credits go out once CREDIT_WAIT_CYCLES have passed since the release
  // and the port is configured, so that no header arrives before HOST_ID,
  // AGENT_ID and the decoders are set. The count stops one short of the
  // dedicated grant until then.
  logic [3:0] wait_count;
  logic       wait_advance;
  logic       grant_dedicated;
  logic       grant_shared;

  assign wait_advance = wait_count != 4'(CREDIT_WAIT_CYCLES + 1)
                        && (configured || wait_count != 4'(CREDIT_WAIT_CYCLES - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 4'd0;
    end else if (wait_advance) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign grant_dedicated = wait_count == 4'(CREDIT_WAIT_CYCLES - 1);
  assign grant_shared    = wait_count == 4'(CREDIT_WAIT_CYCLES);

  // WEST CREDIT RETURN
  // A class holds a single dedicated credit, so at most one return of each
  // dedicated bit is ever owed and a flag per class is enough.
  logic [3:0] return_dedicated;
  logic [3:0] owed_dedicated;
  logic [3:0] owed_dedicated_all;

  for (genvar c = 0; c < 4; c++) begin : g_return
    assign return_dedicated[c] = credit_spent[c] & ~depart_shared;
  end

  assign owed_dedicated_all = owed_dedicated | return_dedicated | {4{grant_dedicated}};

  // The shared count is likewise prepared for both values of the late return.
  logic       return_shared;
  logic [3:0] owed_shared;
  logic [3:0] owed_shared_early;
  logic [3:0] owed_shared_returned;
  logic [3:0] owed_shared_kept;
  logic       send_shared;

  assign return_shared        = depart & depart_shared;
  assign owed_shared_early    = owed_shared + (grant_shared ? 4'(SHARED_CREDITS) : 4'd0);
  assign owed_shared_returned = credit_hold ? owed_shared_early + 4'd1 : owed_shared_early;
  assign owed_shared_kept     = (credit_hold || owed_shared_early == 4'd0) ? owed_shared_early : owed_shared_early - 4'd1;
  assign send_shared          = ~credit_hold & (return_shared | (owed_shared_early != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_dedicated <= 4'b0;
      owed_shared    <= 4'd0;
      west_credit    <= 5'b0;
    end else begin
      owed_dedicated <= credit_hold ? owed_dedicated_all : 4'b0;
      owed_shared    <= return_shared ? owed_shared_returned : owed_shared_kept;
      west_credit    <= {send_shared, credit_hold ? 4'b0 : owed_dedicated_all};
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enq_valid && &valid));
      assert ((owed_dedicated & return_dedicated) == 4'b0);
    end
  end

endmodule
