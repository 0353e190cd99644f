// Redirect tracker of one port: entry state, allocation, lookup and release.
module redirect_tracker
  import agent_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        generation_clear,  // both domains in reset
  input  logic                        scan_en,
  input  logic                        tracker_enable,

  output logic                        tracker_ready,
  output logic [TRACKER_INDEX_W-1:0]  alloc_entry,
  output logic                        generation,
  input  logic                        alloc_valid,
  input  logic [63:0]                 alloc_data,

  input  logic                        lookup_valid,   // C1
  input  logic [TRACKER_INDEX_W-1:0]  lookup_entry,
  output logic                        entry_valid,    // C2
  output logic                        entry_first,
  output logic [63:0]                 entry_data,
  input  logic                        release_valid,
  input  logic                        first_valid
);

  localparam int GROUPS  = 8;
  localparam int GROUP_W = TRACKER_ENTRIES / GROUPS;

  // GENERATION
  // The generation survives a core reset alone, which toggles it once, at the
  // second rising edge after the reset asserts. The reset asserts at any
  // point of a cycle, so only rst_q samples it; the toggle is taken from the
  // rising edge of rst_q, which both rst_qq and generation sample as a timed
  // signal. A reset of both domains, as at power-on, clears it, which is safe
  // because the tracker then stays disabled until stale completions are gone.
  logic rst_q;
  logic rst_qq;

  always_ff @(posedge clk) begin
    rst_q  <= rst;
    rst_qq <= rst_q;
  end

  always_ff @(posedge clk) begin
    if (generation_clear) begin
      generation <= 1'b0;
    end else if (rst_q & ~rst_qq) begin
      generation <= ~generation;
    end
  end

  // LOWEST FREE ENTRY
  // The entry to allocate and the ready flag are flops. Their next values are
  // prepared from the entry state, and the late allocation and release only
  // steer the last mux.
  logic [TRACKER_ENTRIES-1:0] valid;
  logic [TRACKER_ENTRIES-1:0] free_now;
  logic [TRACKER_ENTRIES-1:0] free_after_alloc;
  logic                       free_available;
  logic                       one_free;
  logic                       two_free;
  logic [TRACKER_INDEX_W-1:0] second_entry;
  logic [TRACKER_INDEX_W-1:0] lookup_entry_q;
  logic [TRACKER_INDEX_W-1:0] released_entry;
  logic                       release_taken;
  logic [TRACKER_INDEX_W-1:0] entry_kept;
  logic [TRACKER_INDEX_W-1:0] entry_allocated;

  function automatic logic [TRACKER_INDEX_W:0] lowest(logic [TRACKER_ENTRIES-1:0] free);
    logic [GROUPS-1:0]      group_free;
    logic [GROUPS-1:0][2:0] group_index;
    logic [2:0]             first_group;

    for (int g = 0; g < GROUPS; g++) begin
      group_free[g]  = |free[g*GROUP_W +: GROUP_W];
      group_index[g] = 3'd0;
      for (int b = GROUP_W - 1; b >= 0; b--) begin
        if (free[g*GROUP_W + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    first_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end
    return {|group_free, first_group, group_index[first_group]};
  endfunction

  assign free_now         = ~valid;
  assign free_after_alloc = free_now & ~(TRACKER_ENTRIES'(1) << alloc_entry);
  assign one_free         = |free_now;
  assign {two_free, second_entry} = lowest(free_after_alloc);

  // A release frees the entry looked up in C1, which is lower or higher than
  // the candidates.
  assign released_entry  = lookup_entry_q;
  assign release_taken   = release_valid & valid[released_entry];
  assign entry_kept      = (~one_free | released_entry < alloc_entry) ? released_entry : alloc_entry;
  assign entry_allocated = (~two_free | released_entry < second_entry) ? released_entry : second_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_entry    <= '0;
      free_available <= 1'b1;
    end else begin
      case ({alloc_valid, release_taken})
        2'b00:   alloc_entry <= alloc_entry;
        2'b01:   alloc_entry <= entry_kept;
        2'b10:   alloc_entry <= second_entry;
        default: alloc_entry <= entry_allocated;
      endcase
      free_available <= two_free | (one_free & ~alloc_valid) | release_taken;
    end
  end

  assign tracker_ready = tracker_enable & free_available;

  // LOOKUP STAGE
  logic [TRACKER_INDEX_W-1:0] alloc_entry_q;
  logic                       alloc_valid_q;
  logic [TRACKER_ENTRIES-1:0] first;

  always_ff @(posedge clk) begin
    lookup_entry_q <= lookup_entry;
    alloc_entry_q  <= alloc_entry;
  end

  always_ff @(posedge clk) begin
    alloc_valid_q <= ~rst & alloc_valid;
  end

  // The macro returns the old word for an entry written in the lookup cycle,
  // so an entry allocated in that cycle is reported as not valid.
  assign entry_valid = valid[lookup_entry_q] & ~(alloc_valid_q & (alloc_entry_q == lookup_entry_q));
  assign entry_first = first[lookup_entry_q];

  // ENTRY STATE
  logic state_enable;
  logic state_clk;

  assign state_enable = rst | alloc_valid | release_valid | first_valid;

  clock_gate state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic allocate;
    logic release_entry;
    logic mark_first;

    assign allocate      = alloc_valid & (alloc_entry == e[TRACKER_INDEX_W-1:0]);
    assign release_entry = release_valid & (lookup_entry_q == e[TRACKER_INDEX_W-1:0]);
    assign mark_first    = first_valid & (lookup_entry_q == e[TRACKER_INDEX_W-1:0]);

    always_ff @(posedge state_clk) begin
      if (rst) begin
        valid[e] <= 1'b0;
        first[e] <= 1'b0;
      end else begin
        valid[e] <= (valid[e] & ~release_entry) | allocate;
        first[e] <= (first[e] & ~allocate) | mark_first;
      end
    end
  end

  // ENTRY DATA
  regfile_64x64 entry_store (
    .clk           (clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_entry),
    .read_data     (entry_data),
    .write_enable  (alloc_valid),
    .write_address (alloc_entry),
    .write_data    (alloc_data)
  );

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!alloc_valid || tracker_ready);
    end
  end

endmodule
