module quad_agent_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import agent_pkg::*;
  import bench_pkg::*;

  localparam real MGMT_PERIOD_NS = 4.0;
  localparam int  HEADER_LATENCY = 7;
  localparam int  COMPLETION_LATENCY = 5;
  localparam int  DROP_BURST = 16500;  // carries DROPPED past bit 14
  localparam int  QUEUE_ENTRIES = 16;
  localparam int  ORDER_DEPTH = 64;
  localparam int  CPL_JOBS = 32768;
  localparam int  CPL_EXPECTS = 1024;

  // CLOCKS AND RESETS
  real  period_ns;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The mgmt clock starts at an offset so that its edges drift against the core clock.
  initial begin
    #1.3;
    forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // PINS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         west_hdr_valid  [PORTS];
  logic [159:0] west_hdr_data   [PORTS];
  logic [4:0]   west_hdr_credit [PORTS];
  logic         west_cpl_valid  [PORTS];
  logic [127:0] west_cpl_data   [PORTS];
  logic         west_cpl_credit [PORTS];
  logic         east_hdr_valid  [PORTS];
  logic [159:0] east_hdr_data   [PORTS];
  logic [11:0]  east_hdr_dest   [PORTS];
  logic [3:0]   east_hdr_flags  [PORTS];
  logic [3:0]   east_hdr_credit [PORTS];
  logic         east_cpl_valid  [PORTS];
  logic [127:0] east_cpl_data   [PORTS];
  logic         east_cpl_credit [PORTS];

  `define QUAD_AGENT_PORT(N) \
    .west_hdr``N``_valid  (west_hdr_valid[N]), \
    .west_hdr``N``_data   (west_hdr_data[N]), \
    .west_hdr``N``_credit (west_hdr_credit[N]), \
    .west_cpl``N``_valid  (west_cpl_valid[N]), \
    .west_cpl``N``_data   (west_cpl_data[N]), \
    .west_cpl``N``_credit (west_cpl_credit[N]), \
    .east_hdr``N``_valid  (east_hdr_valid[N]), \
    .east_hdr``N``_data   (east_hdr_data[N]), \
    .east_hdr``N``_dest   (east_hdr_dest[N]), \
    .east_hdr``N``_flags  (east_hdr_flags[N]), \
    .east_hdr``N``_credit (east_hdr_credit[N]), \
    .east_cpl``N``_valid  (east_cpl_valid[N]), \
    .east_cpl``N``_data   (east_cpl_data[N]), \
    .east_cpl``N``_credit (east_cpl_credit[N])

  quad_agent dut (
    .core_clk   (core_clk),
    .mgmt_clk   (mgmt_clk),
    .core_rst_n (core_rst_n),
    .mgmt_rst_n (mgmt_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    `QUAD_AGENT_PORT(0),
    `QUAD_AGENT_PORT(1),
    `QUAD_AGENT_PORT(2),
    `QUAD_AGENT_PORT(3)
  );

  `undef QUAD_AGENT_PORT

  // RUN STATE
  string  test_name;
  int     seed;
  int     failures;
  longint cycle;
  bit     engine_on;
  bit     partner_reset;
  bit     junk_on;
  bit     reg_abort;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  longint first_input_edge;

  // CASES
  record_t     vectors [MAX_VECTORS];
  int          vector_count;
  logic [48:0] config_words [MAX_WRITES];
  int          config_count;
  logic [129:0] release_cases [64];

  // Pools, queues and lists are fixed arrays with counts, because Icarus
  // takes no unpacked array of queues.
  localparam int POOL_ALL = 0;
  localparam int POOL_FORWARDED = 1;
  localparam int POOL_FORWARDED_CLASS = 2;
  localparam int POOL_TRACKED = 3;
  localparam int POOL_TRACKED_CLASS = 4;
  localparam int POOL_REDIRECTED_P = 5;
  localparam int POOL_KINDS = 6;

  int pool_item    [PORTS][POOL_KINDS][4][MAX_VECTORS];
  int pool_size    [PORTS][POOL_KINDS][4];
  int pool_collide [PORTS][2];

  // PORT CONTROLLER, HEADER SIDE
  int     send_item    [PORTS][MAX_VECTORS];
  int     send_head    [PORTS];
  int     send_count   [PORTS];
  bit     ded_held     [PORTS][4];
  int     shared_held  [PORTS];
  int     owed_ded     [PORTS][4];
  int     owed_shared  [PORTS];
  int     next_seq     [PORTS];
  int     refill_mode  [PORTS];  // 0 none, 1 forwarded vectors, 2 every vector
  longint first_credit_cycle [PORTS];
  bit     agent_written      [PORTS];  // written since the last core reset
  bit     host_written       [PORTS];
  longint configure_cycle    [PORTS];  // request of the configuring commit, or -1
  longint first_send_cycle   [PORTS];

  // HEADERS IN FLIGHT
  bit               flight_valid  [PORTS][SLOTS];
  int               flight_vector [PORTS][SLOTS];
  int               flight_seq    [PORTS][SLOTS];
  longint           flight_sent   [PORTS][SLOTS];
  logic [HDR_W-1:0] flight_header [PORTS][SLOTS];
  int               flight_entry  [PORTS][SLOTS];
  int               flight_latency[PORTS][SLOTS];
  int               order_item    [PORTS][ORDER_DEPTH];
  int               order_count   [PORTS];

  // CROSSBAR, HEADER CREDITS
  int     probe_class;           // class of the credits driven around cycle 0, or -1
  longint probe_ignored_edge;
  longint probe_taken_edge;
  int     xbar_given   [PORTS][4];  // granted and not yet used, counted when decided
  int     xbar_visible [PORTS][4];  // granted and not yet used, counted at the pins
  int     xbar_limit   [PORTS][4];
  int     xbar_rate    [PORTS][4];
  bit     xbar_hold    [PORTS][4];
  longint xbar_start   [PORTS];

  // COMPLETIONS
  cpl_job_t    cpl_job          [PORTS][CPL_JOBS];
  int          cpl_job_head     [PORTS];
  int          cpl_job_count    [PORTS];
  cpl_expect_t cpl_expect       [PORTS][CPL_EXPECTS];
  int          cpl_expect_head  [PORTS];
  int          cpl_expect_count [PORTS];
  int          cpl_credit [PORTS];
  bit          cpl_fill   [PORTS];
  int          pc_pending [PORTS];
  longint      pc_start   [PORTS];
  int          dropped_expected [PORTS];
  longint      first_ccredit_cycle  [PORTS];
  longint      first_cpl_send_cycle [PORTS];

  // TRACKER MODEL
  bit          tr_valid     [PORTS][64];
  bit          tr_gen       [PORTS][64];
  logic [11:0] tr_source    [PORTS][64];
  logic [15:0] tr_requester [PORTS][64];
  logic [15:0] tr_tag       [PORTS][64];
  bit          tr_io        [PORTS][64];
  bit          tr_two       [PORTS][64];
  int          tr_count     [PORTS][64];
  bit          generation   [PORTS];
  bit          tracker_on   [PORTS];
  bit          auto_cpl     [PORTS];
  logic [11:0] agent_id     [PORTS];

  // SCENARIOS RUN PER PORT
  // Icarus gives the concurrent calls of an automatic task one copy of each
  // local array, so the forked scenarios keep their arrays here, per port.
  int refill_pair [PORTS][2];
  int queued_seq  [PORTS][QUEUE_ENTRIES];
  int reset_seq   [PORTS];

  // DECODER SWAP
  longint commit_request [PORTS];
  longint commit_ack     [PORTS];
  int     max_old_seq    [PORTS];
  int     min_new_seq    [PORTS];
  int     routed_old     [PORTS];
  int     routed_new     [PORTS];

  // FIGURES
  bit     measure_latency;
  int     header_latency_max;
  int     completion_latency_max;
  int     header_latency_bound;
  int     completion_latency_bound;
  int     latency_sent        [PORTS];
  int     latency_headers     [PORTS];
  int     latency_completions [PORTS];
  longint hdr_taken_edge      [PORTS];
  longint cpl_taken_edge      [PORTS];
  longint window_start;
  longint window_end;
  int     window_headers     [PORTS];
  int     window_completions [PORTS];
  real    access_max_ns;

  // NEXT DRIVE
  logic         next_hdr_valid   [PORTS];
  logic [159:0] next_hdr_data    [PORTS];
  logic [3:0]   next_xbar_credit [PORTS];
  logic         next_cpl_valid   [PORTS];
  logic [127:0] next_cpl_data    [PORTS];
  logic         next_pc_credit   [PORTS];

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    failures++;
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // CASE RECORDS
  function automatic logic [HDR_W-1:0] vec_header(int index);
    return vectors[index][HDR_W-1:0];
  endfunction

  function automatic logic [1:0] vec_class(int index);
    return vectors[index][1:0];
  endfunction

  function automatic int vec_port(int index);
    return int'(vectors[index][REC_PORT +: 2]);
  endfunction

  function automatic logic [3:0] vec_flags(int index, bit alternative);
    return alternative ? vectors[index][REC_FLAGS_B +: 4] : vectors[index][REC_FLAGS_A +: 4];
  endfunction

  function automatic logic [11:0] vec_dest(int index, bit alternative);
    return alternative ? vectors[index][REC_DEST_B +: 12] : vectors[index][REC_DEST_A +: 12];
  endfunction

  function automatic logic [HDR_W-1:0] vec_data(int index, bit alternative);
    return alternative ? vectors[index][REC_DATA_B +: HDR_W] : vectors[index][REC_DATA_A +: HDR_W];
  endfunction

  function automatic bit vec_redirected(int index);
    return vectors[index][REC_FLAGS_A + FLAG_REDIRECTED];
  endfunction

  function automatic bit vec_tracked(int index, bit alternative);
    logic [3:0] flags;
    flags = vec_flags(index, alternative);
    return flags[FLAG_REDIRECTED] && vec_class(index) != CLASS_P;
  endfunction

  function automatic int append_vector(record_t word);
    if (vector_count >= MAX_VECTORS) begin
      fail("vector table full");
      return 0;
    end
    vectors[vector_count] = word;
    vector_count++;
    return vector_count - 1;
  endfunction

  // POOLS OF CASE VECTORS
  // Pools without a class keep their vectors under class 0.
  function automatic void pool_add(int p, int pool, int cls, int index);
    pool_item[p][pool][cls][pool_size[p][pool][cls]] = index;
    pool_size[p][pool][cls]++;
  endfunction

  function automatic int pool_count(int p, int pool, int cls);
    return pool_size[p][pool][cls];
  endfunction

  function automatic int pool_entry(int p, int pool, int cls, int position);
    return pool_item[p][pool][cls][position];
  endfunction

  function automatic void build_pools();
    for (int p = 0; p < PORTS; p++) begin
      pool_collide[p][0] = -1;
      pool_collide[p][1] = -1;
      for (int pool = 0; pool < POOL_KINDS; pool++)
        for (int c = 0; c < 4; c++)
          pool_size[p][pool][c] = 0;
    end
    for (int i = 0; i < vector_count; i++) begin
      int p;
      int c;
      p = vec_port(i);
      c = int'(vec_class(i));
      pool_add(p, POOL_ALL, 0, i);
      if (!vec_redirected(i)) begin
        pool_add(p, POOL_FORWARDED, 0, i);
        pool_add(p, POOL_FORWARDED_CLASS, c, i);
      end else if (c == int'(CLASS_P)) begin
        pool_add(p, POOL_REDIRECTED_P, 0, i);
      end else begin
        pool_add(p, POOL_TRACKED, 0, i);
        pool_add(p, POOL_TRACKED_CLASS, c, i);
      end
      if (vectors[i][REC_KIND +: 4] == 4'(KIND_COLLIDE_FORWARDED))
        pool_collide[p][0] = i;
      if (vectors[i][REC_KIND +: 4] == 4'(KIND_COLLIDE_REDIRECTED))
        pool_collide[p][1] = i;
    end
  endfunction

  function automatic int pick(int p, int pool, int cls);
    int size;
    if (pool != POOL_FORWARDED_CLASS && pool != POOL_TRACKED_CLASS)
      cls = 0;
    size = pool_count(p, pool, cls);
    if (size == 0) begin
      fail($sformatf("port %0d: no case vector of kind %0d class %0d", p, pool, cls));
      return 0;
    end
    return pool_entry(p, pool, cls, $urandom_range(size - 1));
  endfunction

  // HEADER QUEUE OF THE SENDER
  function automatic void send_push(int p, int index);
    if (send_count[p] >= MAX_VECTORS) begin
      fail($sformatf("port %0d: send queue full", p));
      return;
    end
    send_item[p][(send_head[p] + send_count[p]) % MAX_VECTORS] = index;
    send_count[p]++;
  endfunction

  function automatic int send_front(int p);
    return send_item[p][send_head[p]];
  endfunction

  function automatic void send_pop(int p);
    send_head[p] = (send_head[p] + 1) % MAX_VECTORS;
    send_count[p]--;
  endfunction

  // HEADERS IN FLIGHT, OLDEST FIRST
  function automatic void order_push(int p, int seq);
    if (order_count[p] >= ORDER_DEPTH) begin
      fail($sformatf("port %0d: more than %0d headers in flight", p, ORDER_DEPTH));
      return;
    end
    order_item[p][order_count[p]] = seq;
    order_count[p]++;
  endfunction

  function automatic void order_remove(int p, int position);
    for (int i = position; i + 1 < order_count[p]; i++)
      order_item[p][i] = order_item[p][i + 1];
    order_count[p]--;
  endfunction

  // COMPLETION QUEUES
  function automatic void cpl_job_push(int p, cpl_job_t job);
    if (cpl_job_count[p] >= CPL_JOBS) begin
      fail($sformatf("port %0d: completion queue full", p));
      return;
    end
    cpl_job[p][(cpl_job_head[p] + cpl_job_count[p]) % CPL_JOBS] = job;
    cpl_job_count[p]++;
  endfunction

  function automatic cpl_job_t cpl_job_front(int p);
    return cpl_job[p][cpl_job_head[p]];
  endfunction

  function automatic void cpl_job_pop(int p);
    cpl_job_head[p] = (cpl_job_head[p] + 1) % CPL_JOBS;
    cpl_job_count[p]--;
  endfunction

  function automatic void cpl_expect_push(int p, cpl_expect_t expected);
    if (cpl_expect_count[p] >= CPL_EXPECTS) begin
      fail($sformatf("port %0d: more than %0d completions expected", p, CPL_EXPECTS));
      return;
    end
    cpl_expect[p][(cpl_expect_head[p] + cpl_expect_count[p]) % CPL_EXPECTS] = expected;
    cpl_expect_count[p]++;
  endfunction

  function automatic cpl_expect_t cpl_expect_pop(int p);
    cpl_expect_t expected;
    expected = cpl_expect[p][cpl_expect_head[p]];
    cpl_expect_head[p] = (cpl_expect_head[p] + 1) % CPL_EXPECTS;
    cpl_expect_count[p]--;
    return expected;
  endfunction

  // PARTNER RESET
  function automatic void clear_partner_state();
    for (int p = 0; p < PORTS; p++) begin
      send_head[p] = 0;
      send_count[p] = 0;
      order_count[p] = 0;
      cpl_job_head[p] = 0;
      cpl_job_count[p] = 0;
      cpl_expect_head[p] = 0;
      cpl_expect_count[p] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        flight_valid[p][s] = 1'b0;
        flight_seq[p][s] = -1;
        flight_entry[p][s] = -1;
      end
      for (int c = 0; c < 4; c++) begin
        ded_held[p][c] = 1'b0;
        owed_ded[p][c] = 0;
        xbar_given[p][c] = 0;
        xbar_visible[p][c] = 0;
      end
      for (int e = 0; e < 64; e++)
        tr_valid[p][e] = 1'b0;
      shared_held[p] = 0;
      owed_shared[p] = 0;
      refill_mode[p] = 0;
      cpl_fill[p] = 1'b0;
      cpl_credit[p] = 0;
      pc_pending[p] = 0;
      dropped_expected[p] = 0;
      generation[p] = ~generation[p];
      tracker_on[p] = 1'b0;
      agent_id[p] = '0;
      agent_written[p] = 1'b0;
      host_written[p] = 1'b0;
      configure_cycle[p] = -1;
      next_hdr_valid[p] = 1'b0;
      next_xbar_credit[p] = '0;
      next_cpl_valid[p] = 1'b0;
      next_pc_credit[p] = 1'b0;
    end
  endfunction

  // The release falls mid-cycle, so cycle 0 begins at the second rising edge
  // after it and its inputs are sampled at the third. The bypass releases at
  // once, and the first edge already samples.
  function automatic void start_partners();
    first_input_edge = reset_release_cycle + (test_mode ? 1 : 3);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 4; c++)
        owed_ded[p][c] = 1;
      owed_shared[p] = SHARED_CREDITS;
      xbar_start[p] = reset_release_cycle + CREDIT_WAIT_CYCLES;
      pc_start[p] = reset_release_cycle + CREDIT_WAIT_CYCLES;
      pc_pending[p] = CPL_BUFFER;
      first_credit_cycle[p] = -1;
      first_send_cycle[p] = -1;
      first_ccredit_cycle[p] = -1;
      first_cpl_send_cycle[p] = -1;
    end
  endfunction

  function automatic void zero_pins();
    for (int p = 0; p < PORTS; p++) begin
      west_hdr_valid[p] = 1'b0;
      west_hdr_data[p] = '0;
      west_cpl_credit[p] = 1'b0;
      east_hdr_credit[p] = '0;
      east_cpl_valid[p] = 1'b0;
      east_cpl_data[p] = '0;
    end
  endfunction

  // The reset falls at the given fraction of a cycle after a rising edge.
  task automatic assert_core_reset(input real fraction = 0.3);
    @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b0;
    partner_reset = 1'b1;
    reset_assert_cycle = cycle;
    clear_partner_state();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    zero_pins();
    reset_release_cycle = cycle;
    start_partners();
    partner_reset = 1'b0;
  endtask

  // OUTPUTS AROUND A CORE RESET
  function automatic void reset_output_check(int p);
    if (cycle < reset_assert_cycle + 2)
      return;
    if (!partner_reset && cycle > reset_release_cycle + CREDIT_WAIT_CYCLES)
      return;
    if (east_hdr_valid[p] !== 1'b0 || west_cpl_valid[p] !== 1'b0 || east_cpl_credit[p] !== 1'b0
        || west_hdr_credit[p] !== 5'b0)
      fail($sformatf("port %0d: valid or credit output not low during or right after core reset", p));
  endfunction

  // EAST HEADERS
  // Icarus fails on a return or a break out of a loop body that declares
  // variables, so loops that leave early declare theirs outside.
  function automatic bit older_blocked(int p, int position);
    int cls;
    int slot;
    int other;
    cls = int'(hdr_class(flight_header[p][order_item[p][position] % SLOTS]));
    for (int j = 0; j < position; j++) begin
      slot = order_item[p][j] % SLOTS;
      other = int'(hdr_class(flight_header[p][slot]));
      if (cls == int'(CLASS_NP) && other == int'(CLASS_P))
        return 1'b1;
      if ((cls == int'(CLASS_REQ) || cls == int'(CLASS_P)) && vec_redirected(flight_vector[p][slot])
          && (other == int'(CLASS_RWD) || other == int'(CLASS_P)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_order(int p, int seq, int cls);
    int slot;
    int other;
    bit redirected;
    for (int i = 0; i < order_count[p]; i++) begin
      if (order_item[p][i] == seq)
        break;
      slot = order_item[p][i] % SLOTS;
      other = int'(hdr_class(flight_header[p][slot]));
      redirected = vec_redirected(flight_vector[p][slot]);
      if (cls == int'(CLASS_NP) && other == int'(CLASS_P))
        fail($sformatf("port %0d: NP header %0d passed the older P header %0d", p, seq, order_item[p][i]));
      else if ((cls == int'(CLASS_REQ) || cls == int'(CLASS_P)) && redirected
               && (other == int'(CLASS_RWD) || other == int'(CLASS_P)))
        fail($sformatf("port %0d: header %0d of class %0d passed the older redirected header %0d",
                       p, seq, cls, order_item[p][i]));
      else if (!vec_tracked(flight_vector[p][slot], 1'b0) && xbar_visible[p][other] >= 4
               && !older_blocked(p, i))
        fail($sformatf("port %0d: header %0d left before the older header %0d, which could leave",
                       p, seq, order_item[p][i]));
    end
  endfunction

  function automatic void tracker_allocate(int p, int slot, logic [15:0] tag);
    int entry;
    logic [HDR_W-1:0] header;
    entry = int'(tag[5:0]);
    header = flight_header[p][slot];
    if (tag[15:7] != 9'b0)
      fail($sformatf("port %0d: redirected tag %h has upper bits set", p, tag));
    if (tag[6] != generation[p])
      fail($sformatf("port %0d: redirected tag %h carries the wrong generation", p, tag));
    if (!tracker_on[p])
      fail($sformatf("port %0d: redirected request left while the tracker is disabled", p));
    if (tr_valid[p][entry])
      fail($sformatf("port %0d: tracker entry %0d allocated while still in use", p, entry));
    tr_valid[p][entry] = 1'b1;
    tr_gen[p][entry] = tag[6];
    tr_source[p][entry] = header[HDR_SRC_LO +: PBR_W];
    tr_requester[p][entry] = header[HDR_REQID_LO +: REQID_W];
    tr_tag[p][entry] = header[HDR_TAG_LO +: TAG_W];
    tr_io[p][entry] = header[1];
    tr_two[p][entry] = !header[1] && header[HDR_OPCODE_LO +: 4] == MEM_OPCODE_TWO_RESPONSES;
    tr_count[p][entry] = 0;
    flight_entry[p][slot] = entry;
    if (auto_cpl[p])
      push_responses(p, entry, cycle + longint'($urandom_range(40, 2)), $urandom_range(2));
  endfunction

  function automatic void east_step(int p);
    logic [HDR_W-1:0] data;
    logic [HDR_W-1:0] header;
    logic [HDR_W-1:0] expect_a;
    logic [HDR_W-1:0] expect_b;
    logic [15:0] handle;
    logic [15:0] tag;
    int  slot;
    int  index;
    int  seq;
    int  cls;
    int  latency;
    bit  tracked_a;
    bit  tracked_b;
    bit  match_a;
    bit  match_b;
    bit  alternative;

    if ($isunknown(east_hdr_valid[p])) begin
      fail($sformatf("port %0d: east_hdr_valid unknown", p));
      return;
    end
    if (east_hdr_valid[p] !== 1'b1)
      return;

    data = east_hdr_data[p];
    handle = data[HDR_HANDLE_LO +: 16];
    slot = int'(handle) % SLOTS;
    if (!flight_valid[p][slot] || 16'(flight_seq[p][slot]) != handle) begin
      fail($sformatf("port %0d: unexpected east header, handle %h dest %h flags %b", p, handle,
                     east_hdr_dest[p], east_hdr_flags[p]));
      return;
    end

    index = flight_vector[p][slot];
    seq = flight_seq[p][slot];
    header = flight_header[p][slot];
    cls = int'(hdr_class(header));
    tag = data[HDR_TAG_LO +: TAG_W];
    alternative = vectors[index][REC_ALT];

    tracked_a = vec_tracked(index, 1'b0);
    expect_a = hdr_with_handle(vec_data(index, 1'b0), handle, header[HDR_SHARED]);
    if (tracked_a)
      expect_a = hdr_with_tag(expect_a, tag);
    match_a = data === expect_a && east_hdr_dest[p] === vec_dest(index, 1'b0)
              && east_hdr_flags[p] === vec_flags(index, 1'b0);

    tracked_b = alternative && vec_tracked(index, 1'b1);
    expect_b = hdr_with_handle(vec_data(index, 1'b1), handle, header[HDR_SHARED]);
    if (tracked_b)
      expect_b = hdr_with_tag(expect_b, tag);
    match_b = alternative && data === expect_b && east_hdr_dest[p] === vec_dest(index, 1'b1)
              && east_hdr_flags[p] === vec_flags(index, 1'b1);

    if (!match_a && !match_b) begin
      fail($sformatf("port %0d: east header %0d differs\n  sent     %h\n  got      %h dest %h flags %b\n  expected %h dest %h flags %b",
                     p, seq, header, data, east_hdr_dest[p], east_hdr_flags[p], expect_a,
                     vec_dest(index, 1'b0), vec_flags(index, 1'b0)));
    end

    if (alternative && match_a && !match_b) begin
      routed_old[p]++;
      if (seq > max_old_seq[p])
        max_old_seq[p] = seq;
      if (seq > min_new_seq[p])
        fail($sformatf("port %0d: header %0d routed by the old decoders after header %0d used the new ones",
                       p, seq, min_new_seq[p]));
      if (flight_sent[p][slot] > commit_ack[p])
        fail($sformatf("port %0d: header %0d sent after the commit was acknowledged used the old decoders", p, seq));
    end
    if (alternative && match_b && !match_a) begin
      routed_new[p]++;
      if (seq < min_new_seq[p])
        min_new_seq[p] = seq;
      if (seq < max_old_seq[p])
        fail($sformatf("port %0d: header %0d routed by the new decoders before header %0d used the old ones",
                       p, seq, max_old_seq[p]));
      if (cycle < commit_request[p])
        fail($sformatf("port %0d: header %0d used the new decoders before the commit", p, seq));
    end

    check_order(p, seq, cls);

    if (xbar_visible[p][cls] <= 0)
      fail($sformatf("port %0d: header %0d of class %0d left without a crossbar credit", p, seq, cls));
    else
      xbar_visible[p][cls]--;
    if (xbar_given[p][cls] > 0)
      xbar_given[p][cls]--;

    if (header[HDR_SHARED])
      owed_shared[p]++;
    else
      owed_ded[p][cls]++;

    if (match_b && !match_a ? tracked_b : tracked_a)
      tracker_allocate(p, slot, tag);

    latency = int'(cycle - flight_sent[p][slot]);
    flight_latency[p][slot] = latency;
    if (measure_latency) begin
      latency_headers[p]++;
      if (latency > header_latency_max)
        header_latency_max = latency;
      if (latency != HEADER_LATENCY)
        fail($sformatf("port %0d: uncontended header latency %0d cycles", p, latency));
    end
    if (cycle >= window_start && cycle < window_end)
      window_headers[p]++;

    flight_valid[p][slot] = 1'b0;
    for (int i = 0; i < order_count[p]; i++) begin
      if (order_item[p][i] == seq) begin
        order_remove(p, i);
        break;
      end
    end
  endfunction

  // WEST COMPLETIONS AND CREDITS
  function automatic void west_step(int p);
    cpl_expect_t expected;
    int latency;

    if ($isunknown(west_cpl_valid[p]) || $isunknown(west_hdr_credit[p]) || $isunknown(east_cpl_credit[p]))
      fail($sformatf("port %0d: unknown valid or credit output", p));

    if (west_cpl_valid[p] === 1'b1) begin
      if (cpl_expect_count[p] == 0) begin
        fail($sformatf("port %0d: unexpected west completion %h", p, west_cpl_data[p]));
      end else begin
        expected = cpl_expect_pop(p);
        if (west_cpl_data[p] !== expected.data)
          fail($sformatf("port %0d: west completion differs\n  got      %h\n  expected %h", p,
                         west_cpl_data[p], expected.data));
        latency = int'(cycle - expected.sent);
        if (measure_latency) begin
          latency_completions[p]++;
          if (latency > completion_latency_max)
            completion_latency_max = latency;
        end
        if (latency != COMPLETION_LATENCY)
          fail($sformatf("port %0d: completion latency %0d cycles", p, latency));
      end
      pc_pending[p]++;
      if (cycle >= window_start && cycle < window_end)
        window_completions[p]++;
    end

    for (int c = 0; c < 4; c++) begin
      if (west_hdr_credit[p][c] === 1'b1) begin
        if (ded_held[p][c])
          fail($sformatf("port %0d: dedicated credit of class %0d returned while held", p, c));
        else if (owed_ded[p][c] == 0)
          fail($sformatf("port %0d: dedicated credit of class %0d returned with none owed", p, c));
        else
          owed_ded[p][c]--;
        ded_held[p][c] = 1'b1;
      end
    end
    if (west_hdr_credit[p][4] === 1'b1) begin
      if (owed_shared[p] == 0)
        fail($sformatf("port %0d: shared credit returned with none owed", p));
      else
        owed_shared[p]--;
      shared_held[p]++;
    end
    // The first west credit waits for the commit that configures the port,
    // and for CREDIT_WAIT_CYCLES after the release.
    if (west_hdr_credit[p] !== 5'b0 && first_credit_cycle[p] < 0) begin
      first_credit_cycle[p] = cycle;
      if (configure_cycle[p] < 0)
        fail($sformatf("port %0d: west credit before the port was configured", p));
      if (cycle < reset_release_cycle + CREDIT_WAIT_CYCLES)
        fail($sformatf("port %0d: first west credit %0d cycles after the reset release", p,
                       cycle - reset_release_cycle));
    end

    if (east_cpl_credit[p] === 1'b1) begin
      cpl_credit[p]++;
      if (cpl_credit[p] > CPL_BUFFER)
        fail($sformatf("port %0d: more completion credits than the port controller gave", p));
      if (first_ccredit_cycle[p] < 0)
        first_ccredit_cycle[p] = cycle;
    end

    for (int c = 0; c < 4; c++)
      if (east_hdr_credit[p][c] === 1'b1 && cycle >= first_input_edge)
        xbar_visible[p][c]++;
  endfunction

  // PORT CONTROLLER SENDS HEADERS
  function automatic void sender_step(int p);
    int index;
    int cls;
    int slot;
    logic shared;

    next_hdr_valid[p] = 1'b0;
    if (refill_mode[p] != 0 && send_count[p] < 2)
      send_push(p, pick(p, refill_mode[p] == 1 ? POOL_FORWARDED : POOL_ALL, 0));
    if (send_count[p] == 0)
      return;

    index = send_front(p);
    cls = int'(vec_class(index));
    if (ded_held[p][cls]) begin
      ded_held[p][cls] = 1'b0;
      shared = 1'b0;
    end else if (shared_held[p] > 0) begin
      shared_held[p]--;
      shared = 1'b1;
    end else begin
      return;
    end

    send_pop(p);
    slot = next_seq[p] % SLOTS;
    if (flight_valid[p][slot])
      fail($sformatf("port %0d: header %0d still in flight after %0d more", p, flight_seq[p][slot], SLOTS));
    flight_valid[p][slot] = 1'b1;
    flight_vector[p][slot] = index;
    flight_seq[p][slot] = next_seq[p];
    flight_sent[p][slot] = cycle + 1;
    hdr_taken_edge[p] = cycle + 1;
    flight_entry[p][slot] = -1;
    flight_header[p][slot] = hdr_with_handle(vec_header(index), 16'(next_seq[p]), shared);
    order_push(p, next_seq[p]);
    if (first_send_cycle[p] < 0)
      first_send_cycle[p] = cycle + 1;
    next_hdr_valid[p] = 1'b1;
    next_hdr_data[p] = flight_header[p][slot];
    next_seq[p]++;
  endfunction

  // CROSSBAR GRANTS HEADER CREDITS
  function automatic void xbar_step(int p);
    next_xbar_credit[p] = '0;
    if (probe_class >= 0 && (cycle + 1 == probe_ignored_edge || cycle + 1 == probe_taken_edge))
      next_xbar_credit[p][probe_class] = 1'b1;
    if (cycle < xbar_start[p])
      return;
    for (int c = 0; c < 4; c++) begin
      if (!xbar_hold[p][c] && xbar_given[p][c] < xbar_limit[p][c]
          && $urandom_range(99) < 32'(xbar_rate[p][c])) begin
        next_xbar_credit[p][c] = 1'b1;
        xbar_given[p][c]++;
      end
    end
  endfunction

  // COMPLETION SOURCES
  function automatic logic [CPL_W-1:0] ordinary_cpl(int p);
    logic [CPL_W-1:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if ($urandom_range(3) == 0) begin
      data[CPL_DEST_LO +: PBR_W] = agent_id[p];
      data[CPL_TAG_LO + 7 +: 9] = 9'($urandom_range(511, 1));
    end else if (data[CPL_DEST_LO +: PBR_W] == agent_id[p]) begin
      data[CPL_DEST_LO] = ~data[CPL_DEST_LO];
    end
    return data;
  endfunction

  function automatic void push_cpl(int p, logic [CPL_W-1:0] data, longint not_before, int release_rule);
    cpl_job_t job;
    job.data = data;
    job.not_before = not_before;
    job.release_rule = release_rule;
    cpl_job_push(p, job);
  endfunction

  // Splits go first, and the last completion releases the entry.
  function automatic void push_responses(int p, int entry, longint not_before, int splits);
    logic [CPL_W-1:0] data;
    int length;
    int laddr;
    int room;
    if (tr_io[p][entry]) begin
      for (int i = 0; i < splits; i++) begin
        length = $urandom_range(64, 1);
        laddr = $urandom_range(127);
        data = cpl_make(agent_id[p], 16'($urandom), '0, 1'b1, 3'd0,
                        12'(4 * length - (laddr % 4) + $urandom_range(200, 1)), 10'(length), 7'(laddr));
        push_cpl(p, cpl_with_lookup(data, agent_id[p], tr_gen[p][entry], 6'(entry)), not_before, -1);
      end
      length = $urandom_range(64, 1);
      laddr = $urandom_range(127);
      case ($urandom_range(2))
        0: data = cpl_make(agent_id[p], 16'($urandom), '0, 1'b1, 3'd0, 12'($urandom), 10'd0, 7'(laddr));
        1: data = cpl_make(agent_id[p], 16'($urandom), '0, 1'b1, 3'($urandom_range(7, 1)), 12'($urandom),
                           10'(length), 7'(laddr));
        // A byte count of 0 or above the room never releases, so the last
        // completion keeps its count between 1 and the room.
        default: begin
          room = 4 * length - (laddr % 4);
          data = cpl_make(agent_id[p], 16'($urandom), '0, 1'b1, 3'd0,
                          12'(room - $urandom_range(room > 3 ? 3 : room - 1)), 10'(length), 7'(laddr));
        end
      endcase
      push_cpl(p, cpl_with_lookup(data, agent_id[p], tr_gen[p][entry], 6'(entry)), not_before, -1);
    end else begin
      for (int i = tr_count[p][entry]; i < (tr_two[p][entry] ? 2 : 1); i++) begin
        data = cpl_make(agent_id[p], 16'($urandom), '0, 1'b0, 3'($urandom), 12'($urandom), 10'($urandom),
                        7'($urandom));
        push_cpl(p, cpl_with_lookup(data, agent_id[p], tr_gen[p][entry], 6'(entry)), not_before, -1);
      end
    end
  endfunction

  function automatic void predict_cpl(int p, cpl_job_t job);
    cpl_expect_t expected;
    logic [CPL_W-1:0] data;
    logic [CPL_W-1:0] rewritten;
    int  entry;
    bit  release_entry;

    data = job.data;
    expected.data = data;
    expected.sent = cycle + 1;
    if (data[CPL_DEST_LO +: PBR_W] != agent_id[p] || data[CPL_TAG_LO + 7 +: 9] != 9'b0) begin
      cpl_expect_push(p, expected);
      return;
    end

    entry = int'(data[CPL_TAG_LO +: 6]);
    if (!tr_valid[p][entry] || tr_gen[p][entry] != data[CPL_TAG_LO + 6]) begin
      dropped_expected[p]++;
      return;
    end

    rewritten = data;
    rewritten[CPL_DEST_LO +: PBR_W] = tr_source[p][entry];
    rewritten[CPL_REQID_LO +: REQID_W] = tr_requester[p][entry];
    rewritten[CPL_TAG_LO +: TAG_W] = tr_tag[p][entry];
    expected.data = rewritten;
    cpl_expect_push(p, expected);

    if (tr_io[p][entry]) begin
      release_entry = io_release(data);
      if (job.release_rule >= 0 && release_entry != bit'(job.release_rule))
        fail($sformatf("port %0d: release rule of the bench and of the reference model differ", p));
    end else begin
      release_entry = !tr_two[p][entry] || tr_count[p][entry] == 1;
    end
    if (release_entry)
      tr_valid[p][entry] = 1'b0;
    else
      tr_count[p][entry]++;
  endfunction

  function automatic void cpl_step(int p);
    cpl_job_t job;
    next_cpl_valid[p] = 1'b0;
    if (cpl_fill[p] && cpl_job_count[p] < 2)
      push_cpl(p, ordinary_cpl(p), 0, -1);
    if (cpl_credit[p] == 0 || cpl_job_count[p] == 0)
      return;
    job = cpl_job_front(p);
    if (job.not_before > cycle)
      return;
    cpl_job_pop(p);
    cpl_credit[p]--;
    predict_cpl(p, job);
    cpl_taken_edge[p] = cycle + 1;
    if (first_cpl_send_cycle[p] < 0)
      first_cpl_send_cycle[p] = cycle + 1;
    next_cpl_valid[p] = 1'b1;
    next_cpl_data[p] = job.data;
  endfunction

  function automatic void pc_step(int p);
    next_pc_credit[p] = 1'b0;
    if (cycle >= pc_start[p] && pc_pending[p] > 0) begin
      next_pc_credit[p] = 1'b1;
      pc_pending[p]--;
    end
  endfunction

  // TRANSFERS TAKEN AT THE INPUT PINS
  // Latencies count from the rising edge at which the agent samples a header
  // or a completion at its input pins, so that edge is checked against the
  // pins here rather than taken from the driver's schedule.
  function automatic void taken_check(int p);
    logic [HDR_W-1:0] data;
    int slot;
    if ((west_hdr_valid[p] === 1'b1) != (hdr_taken_edge[p] == cycle))
      fail($sformatf("port %0d: west_hdr_valid at the pins disagrees with the sender", p));
    if (west_hdr_valid[p] === 1'b1) begin
      data = west_hdr_data[p];
      slot = int'(data[HDR_HANDLE_LO +: 16]) % SLOTS;
      if (!flight_valid[p][slot] || flight_sent[p][slot] != cycle)
        fail($sformatf("port %0d: header taken at the west pins in cycle %0d is counted from cycle %0d", p, cycle,
                       flight_sent[p][slot]));
    end
    if ((east_cpl_valid[p] === 1'b1) != (cpl_taken_edge[p] == cycle))
      fail($sformatf("port %0d: east_cpl_valid at the pins disagrees with the crossbar", p));
  endfunction

  // CYCLE ENGINE
  // Outputs are sampled on the rising edge and inputs change on the falling edge.
  always @(posedge core_clk) begin
    cycle++;
    if (engine_on) begin
      for (int p = 0; p < PORTS; p++) begin
        reset_output_check(p);
        if (partner_reset) begin
          next_hdr_valid[p] = 1'b0;
          next_xbar_credit[p] = '0;
          next_cpl_valid[p] = 1'b0;
          next_pc_credit[p] = 1'b0;
        end else begin
          taken_check(p);
          east_step(p);
          west_step(p);
          sender_step(p);
          xbar_step(p);
          cpl_step(p);
          pc_step(p);
        end
      end
    end
  end

  // Partners in reset drive noise, which the agent must ignore.
  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (engine_on && partner_reset && junk_on) begin
        west_hdr_valid[p] = 1'($urandom);
        west_hdr_data[p] = {$urandom, $urandom, $urandom, $urandom, $urandom};
        west_cpl_credit[p] = 1'($urandom);
        east_hdr_credit[p] = 4'($urandom);
        east_cpl_valid[p] = 1'($urandom);
        east_cpl_data[p] = {$urandom, $urandom, $urandom, $urandom};
      end else if (!engine_on || partner_reset) begin
        west_hdr_valid[p] = 1'b0;
        west_cpl_credit[p] = 1'b0;
        east_hdr_credit[p] = '0;
        east_cpl_valid[p] = 1'b0;
      end else begin
        west_hdr_valid[p] = next_hdr_valid[p];
        west_hdr_data[p] = next_hdr_valid[p] ? next_hdr_data[p] : '0;
        west_cpl_credit[p] = next_pc_credit[p];
        east_hdr_credit[p] = next_xbar_credit[p];
        east_cpl_valid[p] = next_cpl_valid[p];
        east_cpl_data[p] = next_cpl_valid[p] ? next_cpl_data[p] : '0;
      end
    end
  end

  // REGISTER MASTER
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real elapsed_ns, input bit immediate = 1'b0);
    int  waited;
    int  port;
    real start;
    bit  configuring;

    rdata = '0;
    configuring = 1'b0;
    elapsed_ns = 0.0;
    port = int'(address[15:14]);
    if (!immediate)
      @(negedge mgmt_clk);
    if (reg_abort)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    if (write && address[13:0] == {SPACE_PORT, REG_CONTROL} && wdata[0])
      tracker_on[port] = 1'b1;
    if (write && address[13:0] == {SPACE_PORT, REG_AGENT_ID})
      agent_written[port] = 1'b1;
    if (write && address[13:0] == {SPACE_PORT, REG_HOST_ID})
      host_written[port] = 1'b1;
    if (write && address[13:0] == {SPACE_PORT, REG_CONTROL} && wdata[1] && agent_written[port]
        && host_written[port] && configure_cycle[port] < 0) begin
      configure_cycle[port] = cycle;
      configuring = 1'b1;
    end
    start = $realtime;

    waited = 0;
    do begin
      @(posedge mgmt_clk);
      if (reg_abort)
        return;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("no reg_ack for address %h", address));
      reg_req = 1'b0;
      return;
    end
    elapsed_ns = $realtime - start;
    rdata = reg_rdata;
    if (configuring && first_credit_cycle[port] < 0 && !partner_reset)
      fail($sformatf("port %0d: no west credit by the acknowledge of the configuring commit", port));
    if (write && address[13:0] == {SPACE_PORT, REG_AGENT_ID})
      agent_id[port] = wdata[11:0];
    if (write && address[13:0] == {SPACE_PORT, REG_CONTROL} && !wdata[0])
      tracker_on[port] = 1'b0;

    @(negedge mgmt_clk);
    if (reg_abort)
      return;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      if (reg_abort)
        return;
      waited++;
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("reg_ack stuck high after address %h", address));
  endtask

  task automatic reg_wr(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    real elapsed;
    reg_access(1'b1, address, data, ignored, elapsed);
  endtask

  task automatic reg_rd(logic [15:0] address, output logic [31:0] data);
    real elapsed;
    reg_access(1'b0, address, '0, data, elapsed);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_rd(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // The bound is 60 core cycles plus the crossings: three core cycles into core and four mgmt cycles back.
  task automatic reg_timed(bit write, logic [15:0] address, logic [31:0] wdata, logic [31:0] expected);
    logic [31:0] data;
    real elapsed;
    real bound;
    bound = 63.0 * period_ns + 4.0 * MGMT_PERIOD_NS;
    reg_access(write, address, wdata, data, elapsed);
    if (elapsed > access_max_ns)
      access_max_ns = elapsed;
    if (elapsed > bound)
      fail($sformatf("register access %h took %0.1f ns, bound %0.1f ns", address, elapsed, bound));
    if (!write && data !== expected)
      fail($sformatf("register %h reads %h under traffic, expected %h", address, data, expected));
  endtask

  // CASE FILES
  task automatic read_config(string name);
    for (int i = 0; i < MAX_WRITES; i++)
      config_words[i] = '0;
    $readmemh({"tests/cases/", name}, config_words);
    config_count = 0;
    while (config_count < MAX_WRITES && config_words[config_count][48] === 1'b1)
      config_count++;
    if (config_count == 0)
      fail($sformatf("no register writes in %s", name));
  endtask

  task automatic load_config(string name, bit skip_control);
    read_config(name);
    for (int i = 0; i < config_count; i++) begin
      if (skip_control && config_words[i][45:32] == {SPACE_PORT, REG_CONTROL})
        continue;
      reg_wr(config_words[i][47:32], config_words[i][31:0]);
    end
  endtask

  function automatic logic [31:0] config_value(logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < config_count; i++)
      if (config_words[i][47:32] == address)
        value = config_words[i][31:0];
    return value;
  endfunction

  task automatic read_vectors(string name);
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '0;
    $readmemh({"tests/cases/", name}, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][REC_PRESENT] === 1'b1)
      vector_count++;
    if (vector_count == 0)
      fail($sformatf("no header vectors in %s", name));
    build_pools();
  endtask

  task automatic read_generations();
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      reg_rd(reg_address(p, SPACE_PORT, REG_GENERATION), data);
      if ($isunknown(data[0]))
        fail($sformatf("port %0d: generation unknown", p));
      if (data[0] !== 1'b0)
        fail($sformatf("port %0d: generation %b after a reset of both domains, expected 0", p, data[0]));
      generation[p] = data[0];
    end
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_departed(int p, int limit);
    int waited;
    waited = 0;
    while ((send_count[p] != 0 || order_count[p] != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("port %0d: %0d headers still waiting", p, send_count[p] + order_count[p]));
  endtask

  task automatic wait_completions(int p, int limit);
    int waited;
    waited = 0;
    while ((cpl_job_count[p] != 0 || cpl_expect_count[p] != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("port %0d: %0d completions still waiting", p, cpl_job_count[p] + cpl_expect_count[p]));
  endtask

  function automatic int push_header(int p, int index);
    int seq;
    seq = next_seq[p] + send_count[p];
    send_push(p, index);
    return seq;
  endfunction

  function automatic bit departed(int p, int seq);
    int slot;
    slot = seq % SLOTS;
    return seq < next_seq[p] && !(flight_valid[p][slot] && flight_seq[p][slot] == seq);
  endfunction

  function automatic int entry_of(int p, int seq);
    int slot;
    slot = seq % SLOTS;
    if (flight_seq[p][slot] != seq || flight_entry[p][slot] < 0) begin
      fail($sformatf("port %0d: header %0d took no tracker entry", p, seq));
      return 0;
    end
    return flight_entry[p][slot];
  endfunction

  function automatic int valid_entries(int p);
    int count;
    count = 0;
    for (int e = 0; e < 64; e++)
      count += int'(tr_valid[p][e]);
    return count;
  endfunction

  function automatic void set_traffic(int p, int refill, bit completions, bit responses);
    refill_mode[p] = refill;
    cpl_fill[p] = completions;
    auto_cpl[p] = responses;
  endfunction

  // ENDING A RUN
  task automatic quiesce();
    int  waited;
    bit  busy;
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 0, 1'b0, auto_cpl[p]);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        busy |= send_count[p] != 0 || order_count[p] != 0 || cpl_job_count[p] != 0
                || cpl_expect_count[p] != 0 || pc_pending[p] != 0;
    end while (busy && waited < 5000);
    for (int p = 0; p < PORTS; p++) begin
      if (send_count[p] != 0 || order_count[p] != 0)
        fail($sformatf("port %0d: %0d headers never left east", p, send_count[p] + order_count[p]));
      if (cpl_job_count[p] != 0 || cpl_expect_count[p] != 0)
        fail($sformatf("port %0d: %0d completions never came out west", p, cpl_job_count[p] + cpl_expect_count[p]));
    end

    wait_cycles(80);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 4; c++)
        if (!ded_held[p][c] || owed_ded[p][c] != 0)
          fail($sformatf("port %0d: dedicated credit of class %0d not returned", p, c));
      if (shared_held[p] != SHARED_CREDITS || owed_shared[p] != 0)
        fail($sformatf("port %0d: sender holds %0d shared credits", p, shared_held[p]));
      if (cpl_credit[p] != CPL_BUFFER)
        fail($sformatf("port %0d: crossbar holds %0d completion credits, expected %0d", p, cpl_credit[p],
                       CPL_BUFFER));
    end
    for (int p = 0; p < PORTS; p++)
      reg_expect(reg_address(p, SPACE_PORT, REG_DROPPED), 32'(dropped_expected[p]));
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real header_rate;
    real completion_rate;
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1, 1'b1, 1'b1);
    wait_cycles(300);
    window_start = cycle + 1;
    window_end = window_start + 2000;
    while (cycle < window_end + 2)
      wait_cycles(1);
    header_rate = 1.0;
    completion_rate = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      if (real'(window_headers[p]) / 2000.0 < header_rate)
        header_rate = real'(window_headers[p]) / 2000.0;
      if (real'(window_completions[p]) / 2000.0 < completion_rate)
        completion_rate = real'(window_completions[p]) / 2000.0;
    end
    $display("FIGURE header_rate %0.4f", header_rate);
    $display("FIGURE completion_rate %0.4f", completion_rate);
    quiesce();
  endtask

  // RUN: LATENCY
  task automatic send_alone(int p, int index);
    latency_sent[p]++;
    void'(push_header(p, index));
    wait_departed(p, 200);
    wait_completions(p, 200);
    wait_cycles(12);
  endtask

  task automatic run_latency();
    int index;
    measure_latency = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      auto_cpl[p] = 1'b1;
      for (int c = 0; c < 4; c++) begin
        send_alone(p, pool_entry(p, POOL_FORWARDED_CLASS, c, 0));
        if (pool_count(p, POOL_TRACKED_CLASS, c) != 0)
          send_alone(p, pool_entry(p, POOL_TRACKED_CLASS, c, 0));
      end
      send_alone(p, pool_entry(p, POOL_REDIRECTED_P, 0, 0));
      for (int i = 0; i < pool_count(p, POOL_FORWARDED, 0); i++) begin
        index = pool_entry(p, POOL_FORWARDED, 0, i);
        if (vectors[index][HDR_IDROUTE] && vec_class(index) >= CLASS_P) begin
          send_alone(p, index);
          break;
        end
      end
      push_cpl(p, ordinary_cpl(p), 0, -1);
      wait_completions(p, 100);
    end
    measure_latency = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (latency_headers[p] == 0 || latency_headers[p] != latency_sent[p])
        fail($sformatf("port %0d: %0d of %0d headers measured", p, latency_headers[p], latency_sent[p]));
      if (latency_completions[p] == 0)
        fail($sformatf("port %0d: no completion measured", p));
    end
    $display("FIGURE header_latency %0d", header_latency_max);
    $display("FIGURE completion_latency %0d", completion_latency_max);
    if (header_latency_max > header_latency_bound)
      fail($sformatf("header latency %0d cycles, bound %0d", header_latency_max, header_latency_bound));
    if (completion_latency_max > completion_latency_bound)
      fail($sformatf("completion latency %0d cycles, bound %0d", completion_latency_max, completion_latency_bound));
    quiesce();
  endtask

  // RUN: DECODE AND RIGHTS
  task automatic send_every_vector();
    for (int p = 0; p < PORTS; p++) begin
      auto_cpl[p] = 1'b1;
      for (int i = 0; i < pool_count(p, POOL_ALL, 0); i++)
        send_push(p, pool_entry(p, POOL_ALL, 0, i));
    end
    for (int p = 0; p < PORTS; p++)
      wait_departed(p, 4000);
    quiesce();
  endtask

  task automatic run_directed();
    send_every_vector();
    if (test_name == "decode") begin
      load_config("decode_edge_config.hex", 1'b0);
      read_vectors("decode_edge_headers.hex");
      send_every_vector();
    end
  endtask

  // RUN: TRACKER
  function automatic int with_opcode(int index, logic [3:0] opcode);
    record_t word;
    word = vectors[index];
    word[HDR_OPCODE_LO +: 4] = opcode;
    word[REC_DATA_A + HDR_OPCODE_LO +: 4] = opcode;
    return append_vector(word);
  endfunction

  function automatic logic [CPL_W-1:0] partial_cpl(int p, int entry, bit generation_bit);
    return cpl_with_lookup(cpl_make('0, 16'($urandom), '0, 1'b1, 3'd0, 12'd100, 10'd1, 7'd0), agent_id[p],
                           generation_bit, 6'(entry));
  endfunction

  task automatic tracker_scenario(int p);
    int seq;
    int other;
    int entry;
    int waiting;
    int posted;
    logic [HDR_W-1:0] header;
    logic [CPL_W-1:0] data;

    auto_cpl[p] = 1'b0;

    // two responses on every entry
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      void'(push_header(p, with_opcode(pick(p, POOL_TRACKED_CLASS, i % 2), MEM_OPCODE_TWO_RESPONSES)));
    wait_departed(p, 3000);
    if (valid_entries(p) != TRACKER_ENTRIES)
      fail($sformatf("port %0d: %0d tracker entries taken, expected all", p, valid_entries(p)));
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        data = cpl_make('0, 16'($urandom), '0, 1'($urandom), 3'($urandom), 12'($urandom), 10'($urandom),
                        7'($urandom));
        push_cpl(p, cpl_with_lookup(data, agent_id[p], generation[p], 6'(e)), 0, -1);
      end
      wait_completions(p, 3000);
      if (valid_entries(p) != (round == 0 ? TRACKER_ENTRIES : 0))
        fail($sformatf("port %0d: model holds %0d entries after response round %0d", p, valid_entries(p), round));
    end

    // scarce entries
    for (int i = 0; i < 62; i++)
      void'(push_header(p, pick(p, POOL_TRACKED, 0)));
    wait_departed(p, 3000);
    if (valid_entries(p) != 62)
      fail($sformatf("port %0d: %0d tracker entries taken, expected 62", p, valid_entries(p)));

    // release rule of split CXL.io completions
    for (int i = 0; i < 64 && release_cases[i][129]; i++) begin
      seq = push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP)));
      wait_departed(p, 300);
      entry = entry_of(p, seq);
      data = cpl_with_lookup(release_cases[i][CPL_W-1:0], agent_id[p], generation[p], 6'(entry));
      push_cpl(p, data, 0, int'(release_cases[i][128]));
      push_cpl(p, partial_cpl(p, entry, generation[p]), 0, -1);
      wait_completions(p, 300);
      if (tr_valid[p][entry])
        push_responses(p, entry, 0, 0);
      wait_completions(p, 300);
    end

    // CXL.mem responses
    for (int i = 0; i < 4; i++) begin
      seq = push_header(p, with_opcode(pick(p, POOL_TRACKED_CLASS, i % 2), i < 2 ? 4'd1 : 4'(2 * i)));
      wait_departed(p, 300);
      entry = entry_of(p, seq);
      for (int r = 0; r < 3; r++) begin
        data = cpl_make('0, 16'($urandom), '0, 1'b0, 3'($urandom), 12'($urandom), 10'($urandom), 7'($urandom));
        push_cpl(p, cpl_with_lookup(data, agent_id[p], generation[p], 6'(entry)), 0, -1);
      end
      wait_completions(p, 300);
      if (tr_valid[p][entry])
        fail($sformatf("port %0d: model kept entry %0d after three responses", p, entry));
    end

    // stale generation and invalid entries
    seq = push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP)));
    wait_departed(p, 300);
    entry = entry_of(p, seq);
    push_cpl(p, partial_cpl(p, entry, ~generation[p]), 0, -1);
    push_cpl(p, partial_cpl(p, entry, generation[p]), 0, -1);
    for (int e = 0; e < 64; e++) begin
      if (!tr_valid[p][e]) begin
        push_cpl(p, partial_cpl(p, e, generation[p]), 0, -1);
        break;
      end
    end
    data = partial_cpl(p, entry, generation[p]);
    data[CPL_DEST_LO] = ~data[CPL_DEST_LO];
    push_cpl(p, data, 0, -1);
    data = partial_cpl(p, entry, generation[p]);
    data[CPL_TAG_LO + 7 +: 9] = 9'($urandom_range(511, 1));
    push_cpl(p, data, 0, -1);
    wait_completions(p, 300);
    push_responses(p, entry, 0, 1);
    wait_completions(p, 300);

    // colliding tags
    if (pool_collide[p][0] < 0 || pool_collide[p][1] < 0) begin
      fail($sformatf("port %0d: no colliding-tag vectors", p));
    end else begin
      other = push_header(p, pool_collide[p][0]);
      seq = push_header(p, pool_collide[p][1]);
      wait_departed(p, 300);
      header = flight_header[p][other % SLOTS];
      data = cpl_make(header[HDR_SRC_LO +: PBR_W], header[HDR_REQID_LO +: REQID_W], header[HDR_TAG_LO +: TAG_W],
                      1'b1, 3'd0, 12'd4, 10'd1, 7'd0);
      push_cpl(p, data, 0, -1);
      entry = entry_of(p, seq);
      push_responses(p, entry, 0, 0);
      wait_completions(p, 300);
    end

    // exhaustion
    while (valid_entries(p) < TRACKER_ENTRIES) begin
      void'(push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP))));
      wait_departed(p, 300);
    end
    waiting = push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP)));
    posted = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_P)));
    wait_cycles(150);
    if (departed(p, waiting))
      fail($sformatf("port %0d: a redirected request left with all 64 entries taken", p));
    if (!departed(p, posted))
      fail($sformatf("port %0d: a forwarded P was held behind a request waiting for the tracker", p));
    for (int e = 0; e < 64; e++) begin
      if (tr_valid[p][e]) begin
        push_responses(p, e, 0, 0);
        break;
      end
    end
    wait_departed(p, 300);

    // The last two free entries, every entry in turn. Nothing else contends, so
    // both requests must leave at the uncontended latency.
    for (int e = 1; e < TRACKER_ENTRIES; e++) begin
      push_responses(p, e - 1, 0, 0);
      push_responses(p, e, 0, 0);
      wait_completions(p, 300);
      for (int i = 0; i < 2; i++)
        refill_pair[p][i] = push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP)));
      wait_departed(p, 300);
      if (valid_entries(p) != TRACKER_ENTRIES)
        fail($sformatf("port %0d: %0d tracker entries taken after refilling entries %0d and %0d", p,
                       valid_entries(p), e - 1, e));
      for (int i = 0; i < 2; i++)
        if (flight_latency[p][refill_pair[p][i] % SLOTS] != HEADER_LATENCY)
          fail($sformatf("port %0d: request %0d into a freed entry took %0d cycles", p, refill_pair[p][i],
                         flight_latency[p][refill_pair[p][i] % SLOTS]));
    end

    for (int e = 0; e < 64; e++)
      if (tr_valid[p][e])
        push_responses(p, e, 0, $urandom_range(1));
    wait_completions(p, 3000);

    // stale completions back to back
    for (int i = 0; i < DROP_BURST; i++)
      push_cpl(p, partial_cpl(p, i % TRACKER_ENTRIES, ~generation[p]), 0, -1);
    wait_completions(p, 2 * DROP_BURST);
    auto_cpl[p] = 1'b1;
  endtask

  task automatic run_tracker();
    for (int i = 0; i < 64; i++)
      release_cases[i] = '0;
    $readmemh("tests/cases/release_cases.hex", release_cases);
    if (!release_cases[0][129])
      fail("no release cases");
    fork
      tracker_scenario(0);
      tracker_scenario(1);
      tracker_scenario(2);
      tracker_scenario(3);
    join
    quiesce();
  endtask

  // RUN: ORDERING
  task automatic drain_class(int p, int cls);
    int count;
    int waited;
    xbar_hold[p][cls] = 1'b1;
    wait_cycles(4);
    count = xbar_given[p][cls];
    repeat (count + 1)
      void'(push_header(p, pick(p, POOL_FORWARDED_CLASS, cls)));
    waited = 0;
    while ((send_count[p] != 0 || order_count[p] > 1) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
    if (order_count[p] != 1)
      fail($sformatf("port %0d: %0d headers of class %0d wait with the crossbar credits used up, expected 1",
                     p, order_count[p], cls));
  endtask

  task automatic expect_departed(int p, int seq, bit expected, string what);
    if (departed(p, seq) && !expected)
      fail($sformatf("port %0d: %s left", p, what));
    if (!departed(p, seq) && expected)
      fail($sformatf("port %0d: %s did not leave", p, what));
  endtask

  // The crossbar withholds every class until the sender has spent all 16 west
  // credits, so the queue holds a header in each entry. Every class is then
  // granted in the same cycle and each class gains a credit per cycle, so the
  // oldest header is always eligible and the queue must drain in age order.
  task automatic fill_queue(int p);
    int index;
    int cls;
    int oldest;
    int waited;
    bit reported;

    // crossbar credits used up
    for (int c = 0; c < 4; c++)
      xbar_hold[p][c] = 1'b1;
    wait_cycles(4);
    for (int c = 0; c < 4; c++)
      repeat (xbar_given[p][c])
        void'(push_header(p, pick(p, POOL_FORWARDED_CLASS, c)));
    wait_departed(p, 600);
    wait_cycles(20);
    for (int c = 0; c < 4; c++)
      if (xbar_given[p][c] != 0)
        fail($sformatf("port %0d: %0d crossbar credits of class %0d unused before the fill", p, xbar_given[p][c], c));

    // one header per entry
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      cls = i % 4;
      if (pool_count(p, POOL_FORWARDED_CLASS, cls) == 0) begin
        fail($sformatf("port %0d: no forwarded vector of class %0d", p, cls));
        return;
      end
      index = pool_entry(p, POOL_FORWARDED_CLASS, cls, (i / 4) % pool_count(p, POOL_FORWARDED_CLASS, cls));
      queued_seq[p][i] = push_header(p, index);
    end
    wait_cycles(60);
    if (send_count[p] != 0 || order_count[p] != QUEUE_ENTRIES || shared_held[p] != 0)
      fail($sformatf("port %0d: %0d headers queued, %0d unsent and %0d shared credits held with the crossbar credits withheld",
                     p, order_count[p], send_count[p], shared_held[p]));
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      expect_departed(p, queued_seq[p][i], 1'b0, $sformatf("queued header %0d without a crossbar credit", queued_seq[p][i]));

    // drain in age order
    for (int c = 0; c < 4; c++)
      xbar_hold[p][c] = 1'b0;
    oldest = 0;
    waited = 0;
    reported = 1'b0;
    while (oldest < QUEUE_ENTRIES && waited < 200) begin
      wait_cycles(1);
      waited++;
      while (oldest < QUEUE_ENTRIES && departed(p, queued_seq[p][oldest]))
        oldest++;
      for (int i = oldest + 1; i < QUEUE_ENTRIES && !reported; i++) begin
        if (departed(p, queued_seq[p][i])) begin
          fail($sformatf("port %0d: queued header %0d left before the older header %0d", p, queued_seq[p][i],
                         queued_seq[p][oldest]));
          reported = 1'b1;
        end
      end
    end
    if (oldest < QUEUE_ENTRIES)
      fail($sformatf("port %0d: %0d of %0d queued headers left after the release", p, oldest, QUEUE_ENTRIES));
  endtask

  task automatic ordering_scenario(int p);
    int np;
    int req;
    int rwd;
    int posted;
    int barrier;

    auto_cpl[p] = 1'b1;

    // NP waits behind a P without a credit, Req and RwD pass
    drain_class(p, int'(CLASS_P));
    np = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_NP)));
    req = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_REQ)));
    rwd = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_RWD)));
    wait_cycles(40);
    expect_departed(p, req, 1'b1, "Req behind a held P");
    expect_departed(p, rwd, 1'b1, "RwD behind a held P");
    expect_departed(p, np, 1'b0, "NP behind a held P");
    xbar_hold[p][CLASS_P] = 1'b0;
    wait_departed(p, 300);

    // redirected RwD holds back Req and P
    drain_class(p, int'(CLASS_RWD));
    barrier = push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_RWD)));
    np = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_NP)));
    req = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_REQ)));
    posted = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_P)));
    wait_cycles(40);
    expect_departed(p, barrier, 1'b0, "redirected RwD without a credit");
    expect_departed(p, np, 1'b1, "NP behind a redirected RwD");
    expect_departed(p, req, 1'b0, "Req behind a redirected RwD");
    expect_departed(p, posted, 1'b0, "P behind a redirected RwD");
    xbar_hold[p][CLASS_RWD] = 1'b0;
    wait_departed(p, 300);

    // redirected P holds back Req, and NP waits for the P
    drain_class(p, int'(CLASS_P));
    barrier = push_header(p, pick(p, POOL_REDIRECTED_P, 0));
    req = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_REQ)));
    rwd = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_RWD)));
    np = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_NP)));
    wait_cycles(40);
    expect_departed(p, barrier, 1'b0, "redirected P without a credit");
    expect_departed(p, req, 1'b0, "Req behind a redirected P");
    expect_departed(p, rwd, 1'b1, "RwD behind a redirected P");
    expect_departed(p, np, 1'b0, "NP behind a redirected P");
    xbar_hold[p][CLASS_P] = 1'b0;
    wait_departed(p, 300);

    // scarce crossbar credits per class
    for (int c = 0; c < 4; c++) begin
      xbar_limit[p][c] = $urandom_range(4, 1);
      xbar_rate[p][c] = 25;
    end
    refill_mode[p] = 2;
    wait_cycles(1500);
    refill_mode[p] = 0;
    wait_departed(p, 3000);
    for (int c = 0; c < 4; c++) begin
      xbar_limit[p][c] = XBAR_PLENTY;
      xbar_rate[p][c] = 100;
    end

    fill_queue(p);
  endtask

  task automatic run_ordering();
    fork
      ordering_scenario(0);
      ordering_scenario(1);
      ordering_scenario(2);
      ordering_scenario(3);
    join
    quiesce();
  endtask

  // RUN: REGISTERS
  logic [31:0] shadow         [65536];
  bit          shadow_written [65536];

  task automatic check_write(logic [15:0] address, logic [31:0] data, logic [31:0] mask);
    reg_wr(address, data);
    reg_expect(address, data & mask);
  endtask

  task automatic table_write(logic [15:0] address, logic [31:0] data);
    reg_wr(address, data);
    shadow[address] = data;
    shadow_written[address] = 1'b1;
  endtask

  task automatic run_registers();
    int rows_target [9];
    int rows_wide [10];
    logic [31:0] decoder_words [12];
    logic [31:0] data;
    logic [31:0] previous;
    logic [15:0] address;

    rows_target = '{0, 1, 2, 4, 8, 16, 32, 64, 127};
    rows_wide = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};

    // port registers
    for (int p = 0; p < PORTS; p++) begin
      check_write(reg_address(p, SPACE_PORT, REG_AGENT_ID), $urandom, 32'hFFF);
      check_write(reg_address(p, SPACE_PORT, REG_HOST_ID), $urandom, 32'hFFF);
      check_write(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h1, 32'h1);
      check_write(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h0, 32'h1);
      check_write(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h3, 32'h1);
      reg_wr(reg_address(p, SPACE_PORT, REG_DROPPED), $urandom);
      reg_expect(reg_address(p, SPACE_PORT, REG_DROPPED), 32'(dropped_expected[p]));
      reg_wr(reg_address(p, SPACE_PORT, REG_GENERATION), {31'($urandom), ~generation[p]});
      reg_expect(reg_address(p, SPACE_PORT, REG_GENERATION), {31'b0, generation[p]});
      reg_expect(reg_address(p, SPACE_PORT, 5), '0);
      reg_expect(reg_address(p, SPACE_PORT, 2047), '0);
      for (int d = 0; d < 4; d++) begin
        check_write(reg_address(p, SPACE_DECODER, d * 8 + 0), $urandom, 32'hFF_FFFF);
        check_write(reg_address(p, SPACE_DECODER, d * 8 + 1), $urandom, 32'hFF_FFFF);
        check_write(reg_address(p, SPACE_DECODER, d * 8 + 2), $urandom, 32'hFF);
      end
      reg_expect(reg_address(p, SPACE_DECODER, 3), '0);
      reg_expect(reg_address(p, SPACE_DECODER, 15 * 8), '0);

      // decoder indexes with a bit of [10:7] set select no decoder
      for (int i = 0; i < 12; i++) begin
        reg_rd(reg_address(p, SPACE_DECODER, 11'((i / 3) * 8 + i % 3)), data);
        decoder_words[i] = data;
      end
      for (int b = 7; b < 11; b++) begin
        for (int i = 0; i < 12; i++) begin
          address = reg_address(p, SPACE_DECODER, 11'((1 << b) | ((i / 3) * 8 + i % 3)));
          reg_wr(address, ~decoder_words[i]);
          if (i % 3 == b % 3)
            reg_expect(address, '0);
        end
      end
      for (int i = 0; i < 12; i++)
        reg_expect(reg_address(p, SPACE_DECODER, 11'((i / 3) * 8 + i % 3)), decoder_words[i]);
      for (int space = 5; space < 8; space++)
        reg_expect(reg_address(p, 3'(space), 0), '0);
      previous = agent_id[p];
      reg_wr(reg_address(p, 3'd5, 0), $urandom);
      reg_expect(reg_address(p, SPACE_PORT, REG_AGENT_ID), 32'(previous));
    end

    // table words of every port
    for (int p = 0; p < PORTS; p++) begin
      foreach (rows_target[i]) begin
        table_write(reg_address(p, SPACE_TARGET, rows_target[i]), $urandom);
        table_write(reg_address(p, SPACE_TARGET, 128 + rows_target[i]), $urandom);
      end
      foreach (rows_wide[i]) begin
        table_write(reg_address(p, SPACE_BUS, rows_wide[i]), $urandom);
        for (int w = 0; w < 4; w++)
          table_write(reg_address(p, SPACE_RIGHTS, rows_wide[i] * 4 + w), $urandom);
      end
    end
    for (int a = 0; a < 65536; a++)
      if (shadow_written[a])
        reg_expect(16'(a), shadow[a]);

    // staging registers
    for (int p = 0; p < PORTS; p++) begin
      address = reg_address(p, SPACE_TARGET, 5);
      table_write(address, $urandom);
      table_write(address + 16'd128, $urandom);
      reg_wr(address, ~shadow[address]);
      reg_expect(address, shadow[address]);
      reg_expect(address + 16'd128, shadow[address + 16'd128]);
      data = $urandom;
      reg_wr(address + 16'd128, data);
      reg_expect(address, ~shadow[address]);
      reg_expect(address + 16'd128, data);

      address = reg_address(p, SPACE_RIGHTS, 3 * 4);
      for (int w = 0; w < 4; w++)
        table_write(address + 16'(w), $urandom);
      for (int w = 0; w < 3; w++)
        reg_wr(address + 16'(w), ~shadow[address + 16'(w)]);
      for (int w = 0; w < 4; w++)
        reg_expect(address + 16'(w), shadow[address + 16'(w)]);
      data = $urandom;
      reg_wr(address + 16'd3, data);
      for (int w = 0; w < 3; w++)
        reg_expect(address + 16'(w), ~shadow[address + 16'(w)]);
      reg_expect(address + 16'd3, data);
    end

    // table accesses under full traffic
    load_config("base_config.hex", 1'b0);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1, 1'b1, 1'b1);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      for (int row = 64; row < 68; row++) begin
        address = reg_address(p, SPACE_TARGET, row);
        data = $urandom;
        reg_timed(1'b1, address, data, '0);
        reg_timed(1'b1, address + 16'd128, ~data, '0);
        reg_timed(1'b0, address, '0, data);
        reg_timed(1'b0, address + 16'd128, '0, ~data);
      end
      for (int row = 240; row < 244; row++) begin
        data = $urandom;
        reg_timed(1'b1, reg_address(p, SPACE_BUS, row), data, '0);
        reg_timed(1'b0, reg_address(p, SPACE_BUS, row), '0, data);
      end
      address = reg_address(p, SPACE_RIGHTS, 8'hC0 * 4);
      data = $urandom;
      for (int w = 0; w < 4; w++)
        reg_timed(1'b1, address + 16'(w), data ^ 32'(w), '0);
      for (int w = 0; w < 4; w++)
        reg_timed(1'b0, address + 16'(w), '0, data ^ 32'(w));
      reg_timed(1'b0, reg_address(p, SPACE_PORT, REG_AGENT_ID), '0, 32'(agent_id[p]));
    end

    // reads leave contents unchanged
    // Each read drives the complement of the stored value as write data, so a
    // read taken for a write would show in the second read and would misroute
    // the traffic behind it.
    for (int i = 0; i < config_count; i++) begin
      address = config_words[i][47:32];
      data = config_value(address);
      if (address[13:0] == {SPACE_PORT, REG_CONTROL})
        data = data & 32'h1;
      repeat (2)
        reg_timed(1'b0, address, ~data, data);
    end
    wait_cycles(200);
    $display("longest register access under traffic %0.1f ns", access_max_ns);
    quiesce();
  endtask

  // RUN: DECODER SWAP
  task automatic run_swap();
    logic [48:0] commits [64];
    for (int i = 0; i < 64; i++)
      commits[i] = '0;
    $readmemh("tests/cases/swap_commit.hex", commits);
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 2, 1'b1, 1'b1);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 64 && commits[i][48]; i++) begin
        if (int'(commits[i][47:46]) != p || commits[i][45:32] == {SPACE_PORT, REG_CONTROL})
          continue;
        reg_wr(commits[i][47:32], commits[i][31:0]);
      end
      wait_cycles(60);

      // Reads before the commit carry write data that would commit, disable the
      // tracker or change the shadow settings if they were taken for writes.
      for (int i = 0; i < 64 && commits[i][48]; i++) begin
        if (int'(commits[i][47:46]) != p || commits[i][45:32] == {SPACE_PORT, REG_CONTROL})
          continue;
        reg_timed(1'b0, commits[i][47:32], ~commits[i][31:0], commits[i][31:0]);
      end
      repeat (2)
        reg_timed(1'b0, reg_address(p, SPACE_PORT, REG_CONTROL), 32'hFFFF_FFFE, 32'h1);

      commit_request[p] = cycle;
      reg_wr(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h3);
      commit_ack[p] = cycle;
      wait_cycles(150);
    end
    wait_cycles(200);
    quiesce();
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d headers by the old decoders, %0d by the new", p, routed_old[p], routed_new[p]);
      if (routed_old[p] == 0 || routed_new[p] == 0)
        fail($sformatf("port %0d: swap run did not see both decoder settings", p));
    end
  endtask

  // RUN: CORE RESET
  // A copy of a vector whose east dest is the given one, for a redirected
  // header that leaves after HOST_ID is rewritten.
  function automatic int with_dest(int index, logic [11:0] dest);
    record_t word;
    word = vectors[index];
    word[REC_DEST_A +: 12] = dest;
    word[REC_DEST_B +: 12] = dest;
    return append_vector(word);
  endfunction

  // A table read under traffic, cut by a core reset that falls at the given
  // fraction of a cycle. A rights read needs a slot of the pipeline, so under
  // traffic it is still in the slice two mgmt cycles after the request.
  task automatic cut_read_reset(real fraction, bit transfers);
    logic [15:0] cut_address;
    logic [31:0] cut_data;
    bit  cut_done;
    cut_address = reg_address(1, SPACE_RIGHTS, 11'(8'h21 << 2));
    if (config_value(cut_address) == '0)
      fail("rights row of the cut read holds no right bits");
    cut_done = 1'b0;
    fork
      begin
        real spent;
        reg_access(1'b0, cut_address, '0, cut_data, spent);
        cut_done = 1'b1;
      end
    join_none
    wait (reg_req === 1'b1);
    #(2.0 * MGMT_PERIOD_NS);
    assert_core_reset(fraction);
    // a header and a completion ready for the first allowed cycle
    if (transfers)
      for (int p = 0; p < PORTS; p++) begin
        reset_seq[p] = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_P)));
        push_cpl(p, ordinary_cpl(p), 0, -1);
      end
    wait_cycles(12);
    release_core_reset();
    wait (cut_done);
    if (cut_data !== '0)
      fail($sformatf("read cut by the core reset at %0.3f of a cycle returned %h, expected 0", fraction, cut_data));
  endtask

  task automatic run_core_reset();
    int  stale_entry [PORTS];
    bit  stale_generation [PORTS];
    int  held [PORTS];
    int  passing [PORTS];
    int  entry;
    logic [31:0] data;
    logic [15:0] host_address;
    logic [11:0] new_host;
    logic [15:0] probe_address;
    logic [31:0] probe_data;
    bit  probe_done;
    real fractions [6];

    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 2, 1'b1, 1'b1);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      auto_cpl[p] = 1'b0;
      void'(push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP))));
      void'(push_header(p, pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP))));
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      stale_entry[p] = -1;
      for (int e = 0; e < 64; e++)
        if (tr_valid[p][e])
          stale_entry[p] = e;
      if (stale_entry[p] < 0)
        fail($sformatf("port %0d: no tracker entry in use before the reset", p));
      stale_generation[p] = generation[p];
    end

    // Reset in mid-traffic, cutting a register read, with a forwarded P header
    // and a completion ready for the first allowed cycle. The completion goes
    // then; the header waits for the west credits, which wait for the port
    // to be configured, and leaves forwarded.
    cut_read_reset(0.3, 1'b1);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      if (first_cpl_send_cycle[p] != first_ccredit_cycle[p] + 1)
        fail($sformatf("port %0d: first completion not in the first allowed cycle", p));
      expect_departed(p, reset_seq[p], 1'b0, "P header before the port is configured");
    end

    // state after reset
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(reg_address(p, SPACE_PORT, REG_AGENT_ID), '0);
      reg_expect(reg_address(p, SPACE_PORT, REG_HOST_ID), '0);
      reg_expect(reg_address(p, SPACE_PORT, REG_CONTROL), '0);
      reg_expect(reg_address(p, SPACE_PORT, REG_DROPPED), '0);
      reg_rd(reg_address(p, SPACE_PORT, REG_GENERATION), data);
      if (data[0] == stale_generation[p])
        fail($sformatf("port %0d: tracker generation did not toggle at reset", p));
      for (int d = 0; d < 4; d++)
        reg_expect(reg_address(p, SPACE_DECODER, d * 8 + 2),
                   config_value(reg_address(p, SPACE_DECODER, d * 8 + 2)) & ~32'h1);
    end

    // A commit after HOST_ID alone configures no port, nor do IDs and
    // decoders written without a commit after them.
    commit_with_one_id(REG_HOST_ID);
    load_config("base_config.hex", 1'b1);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      if (first_credit_cycle[p] >= 0)
        fail($sformatf("port %0d: west credit before the commit", p));

    // the commit configures the port; the waiting header leaves on the first credit
    for (int p = 0; p < PORTS; p++)
      reg_wr(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h2);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      expect_departed(p, reset_seq[p], 1'b1, "P header once the port is configured");
      if (first_send_cycle[p] != first_credit_cycle[p] + 1)
        fail($sformatf("port %0d: first header not in the first allowed cycle", p));
      for (int c = 0; c < 4; c++)
        if (!ded_held[p][c] || owed_ded[p][c] != 0)
          fail($sformatf("port %0d: dedicated credit of class %0d not granted after reset", p, c));
      if (shared_held[p] != SHARED_CREDITS || owed_shared[p] != 0)
        fail($sformatf("port %0d: %0d shared credits after reset, expected %0d", p, shared_held[p], SHARED_CREDITS));
    end

    // Tracker stays off until enabled. The redirected NP that waits for it
    // leaves with the HOST_ID written while it waited.
    for (int p = 0; p < PORTS; p++) begin
      host_address = reg_address(p, SPACE_PORT, REG_HOST_ID);
      new_host = config_value(host_address) ^ 12'h5A5;
      held[p] = push_header(p, with_dest(pick(p, POOL_TRACKED_CLASS, int'(CLASS_NP)), new_host));
      passing[p] = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_REQ)));
    end
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      expect_departed(p, held[p], 1'b0, "redirected NP with the tracker disabled");
      expect_departed(p, passing[p], 1'b1, "forwarded Req behind a request waiting for the tracker");
      host_address = reg_address(p, SPACE_PORT, REG_HOST_ID);
      reg_wr(host_address, config_value(host_address) ^ 32'h5A5);
    end
    for (int p = 0; p < PORTS; p++)
      reg_wr(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h1);
    for (int p = 0; p < PORTS; p++)
      wait_departed(p, 200);
    for (int p = 0; p < PORTS; p++) begin
      host_address = reg_address(p, SPACE_PORT, REG_HOST_ID);
      reg_wr(host_address, config_value(host_address));
    end

    // completions of the old generation are dropped
    for (int p = 0; p < PORTS; p++) begin
      entry = entry_of(p, held[p]);
      push_cpl(p, partial_cpl(p, entry, stale_generation[p]), 0, -1);
      push_cpl(p, partial_cpl(p, stale_entry[p], stale_generation[p]), 0, -1);
      push_responses(p, entry, 0, 1);
    end
    for (int p = 0; p < PORTS; p++)
      wait_completions(p, 300);
    for (int p = 0; p < PORTS; p++)
      if (dropped_expected[p] != 2)
        fail($sformatf("port %0d: bench expects %0d drops, scenario needs 2", p, dropped_expected[p]));

    // Reset in mid-traffic with the synchronizers bypassed. Without their two
    // stages the first input edge is two cycles sooner: a P credit at the
    // third edge after the release, which the synchronized reset ignores
    // (below), is taken, so of two P headers only the first can leave.
    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 2, 1'b1, 1'b1);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      xbar_hold[p][CLASS_P] = 1'b1;
    test_mode = 1'b1;
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    probe_class = int'(CLASS_P);
    probe_ignored_edge = -1;
    probe_taken_edge = reset_release_cycle + 2;
    wait_cycles(20);
    test_mode = 1'b0;
    probe_class = -1;
    commit_with_one_id(REG_AGENT_ID);
    load_config("base_config.hex", 1'b0);
    cycle0_probe_check("bypassed reset");

    // inputs around cycle 0
    // A P credit in the last cycle of the reset must be ignored and one in
    // cycle 0 taken, so of two P headers only the first can leave.
    for (int p = 0; p < PORTS; p++)
      xbar_hold[p][CLASS_P] = 1'b1;
    probe_address = reg_address(2, SPACE_PORT, REG_HOST_ID);
    probe_data = 32'($urandom_range(12'hFFF, 1));
    probe_done = 1'b0;
    assert_core_reset();
    fork
      begin
        logic [31:0] ignored;
        real spent;
        reg_access(1'b1, probe_address, probe_data, ignored, spent);
        probe_done = 1'b1;
      end
    join_none
    wait_cycles(40);
    if (reg_ack !== 1'b0 || probe_done)
      fail("register write acknowledged while the core was in reset");
    release_core_reset();
    probe_class = int'(CLASS_P);
    probe_ignored_edge = reset_release_cycle + 2;
    probe_taken_edge = reset_release_cycle + 3;
    wait (probe_done);
    wait_cycles(20);
    probe_class = -1;
    reg_expect(probe_address, probe_data);
    load_config("base_config.hex", 1'b0);
    cycle0_probe_check("synchronized reset");

    // Core resets alone at a sweep of offsets across the cycle, the last 3 ps
    // before a rising edge. Each toggles the generation once and returns 0
    // for the table read that it cuts. In zero-delay simulation no offset
    // can show a race against the edge; the sweep checks the outcome at each.
    fractions = '{0.02, 0.25, 0.5, 0.75, 0.98, 1.0 - 0.003 / period_ns};
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < PORTS; p++)
        set_traffic(p, 2, 1'b1, 1'b1);
      wait_cycles(100);
      cut_read_reset(fractions[k], 1'b0);
      for (int p = 0; p < PORTS; p++) begin
        reg_rd(reg_address(p, SPACE_PORT, REG_GENERATION), data);
        if (data[0] !== generation[p])
          fail($sformatf("port %0d: generation %b after a core reset at %0.3f of a cycle, expected %b", p, data[0],
                         fractions[k], generation[p]));
      end
      load_config("base_config.hex", 1'b0);
    end

    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 2, 1'b1, 1'b1);
    wait_cycles(300);
    quiesce();
  endtask

  // After a core reset, one ID written and a commit: no port is configured,
  // so no west credit comes.
  task automatic commit_with_one_id(logic [10:0] index);
    logic [15:0] address;
    for (int p = 0; p < PORTS; p++) begin
      address = reg_address(p, SPACE_PORT, index);
      reg_wr(address, config_value(address));
      reg_wr(reg_address(p, SPACE_PORT, REG_CONTROL), 32'h2);
    end
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      if (first_credit_cycle[p] >= 0)
        fail($sformatf("port %0d: west credit after a commit with register %0d the only ID written", p, index));
  endtask

  // Two P headers on one crossbar P credit, the one taken at the probe edge:
  // only the first can leave.
  task automatic cycle0_probe_check(string what);
    int first [PORTS];
    int second [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      first[p] = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_P)));
      second[p] = push_header(p, pick(p, POOL_FORWARDED_CLASS, int'(CLASS_P)));
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      expect_departed(p, first[p], 1'b1, {"P header on the crossbar credit of the first input edge, ", what});
      expect_departed(p, second[p], 1'b0, {"second P header with one crossbar credit, ", what});
      xbar_hold[p][CLASS_P] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++)
      wait_departed(p, 300);
  endtask

  // RUN: MGMT RESET
  task automatic run_mgmt_reset();
    logic [31:0] data;
    real elapsed;

    for (int p = 0; p < PORTS; p++)
      set_traffic(p, 1, 1'b1, 1'b1);
    wait_cycles(100);

    fork
      begin
        logic [31:0] ignored;
        real spent;
        reg_access(1'b1, reg_address(1, SPACE_TARGET, 128 + 70), $urandom, ignored, spent);
      end
    join_none
    wait (reg_req === 1'b1);
    @(posedge mgmt_clk);
    #0.7;
    if (reg_ack !== 1'b0)
      fail("table write acknowledged before the mgmt reset could interrupt it");
    mgmt_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    reg_abort = 1'b0;
    mgmt_rst_n = 1'b1;

    // an access in the first mgmt cycle after the release
    fork
      begin
        @(posedge mgmt_clk);
        if (reg_ack !== 1'b0)
          fail("reg_ack high in the first mgmt cycle after the mgmt reset");
      end
    join_none
    reg_access(1'b0, reg_address(2, SPACE_PORT, REG_AGENT_ID), '0, data, elapsed, 1'b1);
    if (data !== 32'(agent_id[2]))
      fail($sformatf("first access after mgmt reset read %h, expected %h", data, agent_id[2]));
    data = $urandom;
    reg_timed(1'b1, reg_address(3, SPACE_BUS, 241), data, '0);
    reg_timed(1'b0, reg_address(3, SPACE_BUS, 241), '0, data);
    reg_timed(1'b0, reg_address(0, SPACE_PORT, REG_HOST_ID), '0, config_value(reg_address(0, SPACE_PORT, REG_HOST_ID)));

    // A short mgmt reset while a rights read waits for a slot under traffic. The
    // read stays in the configuration network, and the next access, to another
    // port, must wait for it and return its own data.
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = reg_address(1, SPACE_RIGHTS, 11'(8'h21 << 2));
    reg_wdata = '0;
    repeat (2) @(posedge mgmt_clk);
    #0.7;
    if (reg_ack !== 1'b0)
      fail("table read acknowledged before the mgmt reset could cut it");
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    reg_access(1'b0, reg_address(2, SPACE_PORT, REG_HOST_ID), '0, data, elapsed, 1'b1);
    if (data !== config_value(reg_address(2, SPACE_PORT, REG_HOST_ID)))
      fail($sformatf("access behind a cut table read returned %h, expected %h", data,
                     config_value(reg_address(2, SPACE_PORT, REG_HOST_ID))));
    wait_cycles(200);
    quiesce();
  endtask

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: run did not finish");
    $finish;
  end

  // SEQUENCE
  initial begin
    string vector_file;
    string config_file;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    failures = 0;
    cycle = 0;
    engine_on = 1'b0;
    partner_reset = 1'b0;
    junk_on = 1'b1;
    reg_abort = 1'b0;
    measure_latency = 1'b0;
    header_latency_max = 0;
    completion_latency_max = 0;
    // latency bounds
    if (!$value$plusargs("header_latency_bound=%d", header_latency_bound))
      header_latency_bound = 9;
    if (!$value$plusargs("completion_latency_bound=%d", completion_latency_bound))
      completion_latency_bound = 5;
    window_start = -1;
    window_end = -1;
    probe_class = -1;
    probe_ignored_edge = -1;
    probe_taken_edge = -1;
    access_max_ns = 0.0;
    vector_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      next_seq[p] = 0;
      generation[p] = 1'b0;
      auto_cpl[p] = 1'b1;
      commit_request[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      commit_ack[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      max_old_seq[p] = -1;
      min_new_seq[p] = 32'h7FFF_FFFF;
      routed_old[p] = 0;
      routed_new[p] = 0;
      window_headers[p] = 0;
      window_completions[p] = 0;
      latency_sent[p] = 0;
      latency_headers[p] = 0;
      latency_completions[p] = 0;
      hdr_taken_edge[p] = -1;
      cpl_taken_edge[p] = -1;
      for (int c = 0; c < 4; c++) begin
        xbar_limit[p][c] = XBAR_PLENTY;
        xbar_rate[p][c] = 100;
        xbar_hold[p][c] = 1'b0;
      end
    end
    zero_pins();

    // Chosen by if, because Icarus takes no case on a string.
    if (test_name == "decode" || test_name == "rights" || test_name == "swap")
      vector_file = test_name;
    else
      vector_file = "base";
    config_file = {vector_file, "_config.hex"};
    read_vectors({vector_file, "_headers.hex"});

    // both resets from the start
    #0.2;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    partner_reset = 1'b1;
    reset_assert_cycle = cycle;
    clear_partner_state();
    engine_on = 1'b1;
    repeat (16) @(posedge core_clk);
    #(period_ns * 0.6);
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    zero_pins();
    reset_release_cycle = cycle;
    start_partners();
    partner_reset = 1'b0;

    load_config(config_file, 1'b0);
    read_generations();
    for (int p = 0; p < PORTS; p++)
      auto_cpl[p] = 1'b1;

    if (test_name == "workload")
      run_workload();
    else if (test_name == "latency")
      run_latency();
    else if (test_name == "decode" || test_name == "rights")
      run_directed();
    else if (test_name == "tracker")
      run_tracker();
    else if (test_name == "ordering")
      run_ordering();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "swap")
      run_swap();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "mgmt_reset")
      run_mgmt_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
