`timescale 1ns / 1ps

module xcheck_tb;

  localparam int PORTS        = 4;
  localparam int HEADERS      = 10;
  localparam int CPL_SLOTS    = 16;
  localparam int CHECK_START  = 3;     // core cycles after the release of core_rst_n
  localparam int IDLE_CYCLES  = 200;
  localparam int LAST_CYCLE   = 5000;
  localparam int REG_TIMEOUT  = 100;   // mgmt cycles
  localparam int OUTPUTS      = 64;

  localparam logic [11:0] HOST_ID      = 12'h0f0;
  localparam logic [11:0] FOREIGN_DEST = 12'h7ab;
  localparam logic [7:0]  BUS_NUMBER   = 8'd5;
  localparam logic [23:0] HIT_UNIT     = 24'h000010;
  localparam logic [23:0] MISS_UNIT    = 24'h000300;
  localparam logic [5:0]  FREE_ENTRY   = 6'd40;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // PINS
  // Data inputs are X whenever their valid or request is low, so that
  // nothing but qualified data can reach the control outputs.
  logic                  core_rst_n = 1'b1;
  logic                  mgmt_rst_n = 1'b1;
  logic                  scan_en    = 1'b0;
  logic                  test_mode  = 1'b0;
  logic [7:0]            scan_in    = 8'h00;
  wire  [7:0]            scan_out;

  logic                  reg_req    = 1'b0;
  logic                  reg_write  = 1'bx;
  logic [15:0]           reg_addr   = 'x;
  logic [31:0]           reg_wdata  = 'x;
  wire                   reg_ack;
  wire  [31:0]           reg_rdata;

  logic [PORTS-1:0]      west_hdr_valid  = '0;
  logic [PORTS*160-1:0]  west_hdr_data   = 'x;
  wire  [PORTS*5-1:0]    west_hdr_credit;
  wire  [PORTS-1:0]      west_cpl_valid;
  wire  [PORTS*128-1:0]  west_cpl_data;
  logic [PORTS-1:0]      west_cpl_credit = '0;
  wire  [PORTS-1:0]      east_hdr_valid;
  wire  [PORTS*160-1:0]  east_hdr_data;
  wire  [PORTS*12-1:0]   east_hdr_dest;
  wire  [PORTS*4-1:0]    east_hdr_flags;
  logic [PORTS*4-1:0]    east_hdr_credit = '0;
  logic [PORTS-1:0]      east_cpl_valid  = '0;
  logic [PORTS*128-1:0]  east_cpl_data   = 'x;
  wire  [PORTS-1:0]      east_cpl_credit;

  `define XCHECK_PORT(N) \
    .west_hdr``N``_valid  (west_hdr_valid[N]), \
    .west_hdr``N``_data   (west_hdr_data[N*160 +: 160]), \
    .west_hdr``N``_credit (west_hdr_credit[N*5 +: 5]), \
    .west_cpl``N``_valid  (west_cpl_valid[N]), \
    .west_cpl``N``_data   (west_cpl_data[N*128 +: 128]), \
    .west_cpl``N``_credit (west_cpl_credit[N]), \
    .east_hdr``N``_valid  (east_hdr_valid[N]), \
    .east_hdr``N``_data   (east_hdr_data[N*160 +: 160]), \
    .east_hdr``N``_dest   (east_hdr_dest[N*12 +: 12]), \
    .east_hdr``N``_flags  (east_hdr_flags[N*4 +: 4]), \
    .east_hdr``N``_credit (east_hdr_credit[N*4 +: 4]), \
    .east_cpl``N``_valid  (east_cpl_valid[N]), \
    .east_cpl``N``_data   (east_cpl_data[N*128 +: 128]), \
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
    `XCHECK_PORT(0),
    `XCHECK_PORT(1),
    `XCHECK_PORT(2),
    `XCHECK_PORT(3)
  );

  `undef XCHECK_PORT

  // RUN STATE
  int    cycle = -1;            // core cycles since the release of core_rst_n
  bit    released = 1'b0;
  bit    checking = 1'b0;
  bit    traffic_on = 1'b0;
  int    failures = 0;
  int    samples = 0;
  string output_name  [OUTPUTS];
  int    output_first [OUTPUTS];
  int    output_count [OUTPUTS];
  int    output_total = 0;

  always @(posedge core_clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("XCHECK FAIL %s", message);
  endfunction

  // First unknown cycle per output
  function automatic void unknown(string name);
    int slot;
    slot = -1;
    for (int i = 0; i < output_total; i++) begin
      if (output_name[i] == name) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      slot = output_total;
      output_total++;
      output_name[slot]  = name;
      output_first[slot] = cycle;
      output_count[slot] = 0;
      fail($sformatf("%s unknown at cycle %0d", name, cycle));
    end
    output_count[slot]++;
  endfunction

  // FIELDS
  function automatic logic [159:0] header(logic [1:0] kind, bit idroute, logic [3:0] opcode, logic [51:0] address,
                                          logic [11:0] source, logic [15:0] requester, logic [15:0] tag,
                                          logic [15:0] handle);
    logic [159:0] result;
    result            = '0;
    result[1:0]       = kind;
    result[2]         = idroute;
    result[7:4]       = opcode;
    result[59:8]      = address;
    result[71:60]     = source;
    result[87:72]     = requester;
    result[103:88]    = tag;
    result[113:104]   = 10'd1;
    result[121:114]   = 8'hff;
    result[137:122]   = handle;
    return result;
  endfunction

  function automatic logic [127:0] completion(logic [11:0] dest, logic [15:0] requester, logic [15:0] tag, bit io);
    logic [127:0] result;
    result          = '0;
    result[11:0]    = dest;
    result[27:12]   = requester;
    result[43:28]   = tag;
    result[44]      = io;
    result[59:48]   = io ? 12'd4 : 12'd0;
    result[69:60]   = io ? 10'd1 : 10'd0;
    result[92:77]   = 16'h00c3;
    return result;
  endfunction

  function automatic logic [11:0] agent_id(int p);
    return 12'h100 + 12'(p);
  endfunction

  function automatic logic [11:0] target_id(int p);
    return 12'h200 + 12'(p);
  endfunction

  function automatic logic [15:0] address(int p, logic [2:0] space, logic [10:0] index);
    return {2'(p), space, index};
  endfunction

  // Headers of every class and outcome
  function automatic logic [159:0] port_header(int p, int k);
    logic [51:0] hit;
    logic [51:0] miss;
    logic [51:0] routed;
    logic [11:0] source;
    hit    = {HIT_UNIT, 28'(p * 32'h100000 + k * 32'h40)};
    miss   = {MISS_UNIT, 28'(k * 32'h40)};
    routed = 52'(BUS_NUMBER) << 16;
    source = 12'h010 + 12'(p);
    case (k)
      0:       return header(2'd0, 1'b0, 4'd0, hit,    source, 16'h0100, 16'h0020, 16'(k));
      1:       return header(2'd2, 1'b0, 4'd0, hit,    source, 16'h0101, 16'h0021, 16'(k));
      2:       return header(2'd1, 1'b0, 4'd2, hit,    source, 16'h0102, 16'h0022, 16'(k));
      3:       return header(2'd3, 1'b0, 4'd0, hit,    source, 16'h0103, 16'h0023, 16'(k));
      4:       return header(2'd3, 1'b1, 4'd0, routed, source, 16'h0104, 16'h0024, 16'(k));
      5:       return header(2'd0, 1'b0, 4'd0, miss,   source, 16'h0105, 16'h0025, 16'(k));
      6:       return header(2'd2, 1'b0, 4'd0, miss,   source, 16'h0106, 16'h0026, 16'(k));
      7:       return header(2'd0, 1'b0, 4'd1, miss,   source, 16'h0107, 16'h0027, 16'(k));
      8:       return header(2'd0, 1'b0, 4'd0, hit,    source, 16'h0108, 16'h0028, 16'(k));
      default: return header(2'd1, 1'b0, 4'd0, miss,   source, 16'h0109, 16'h0029, 16'(k));
    endcase
  endfunction

  // REGISTER PORT
  // The read data is checked for reads only. A write acknowledge returns
  // whatever the addressed field read, which software ignores.
  bit reg_stalled  = 1'b0;
  bit read_pending = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    if (reg_stalled) begin
      return;
    end
    @(negedge mgmt_clk);
    read_pending = !write;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? data : 'x;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      reg_stalled = 1'b1;
      fail($sformatf("register access to %h not acknowledged at cycle %0d", addr, cycle));
      return;
    end
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      reg_stalled = 1'b1;
      fail($sformatf("acknowledge of %h not lowered at cycle %0d", addr, cycle));
    end
    read_pending = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, addr, 'x, value);
    if (!reg_stalled && value !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, value, expected));
    end
  endtask

  // Decoder 0 maps 256 MB units 0x10 to 0x1f with one way onto target row 0.
  // The rights row of the target allows Req, P and ID-routed NP only, so RwD
  // and address-routed NP headers that hit are redirected too.
  task automatic program_port(int p);
    reg_write_word(address(p, 3'd0, 11'd0), 32'(agent_id(p)));
    reg_write_word(address(p, 3'd0, 11'd1), 32'(HOST_ID));
    reg_write_word(address(p, 3'd1, 11'd0), 32'(HIT_UNIT));
    reg_write_word(address(p, 3'd1, 11'd1), 32'h10);
    reg_write_word(address(p, 3'd1, 11'd2), 32'h01);
    reg_write_word(address(p, 3'd2, 11'h000), {20'h00002, target_id(p)});
    reg_write_word(address(p, 3'd2, 11'h080), 32'h10);
    reg_write_word(address(p, 3'd3, 11'(BUS_NUMBER)), {19'd0, 1'b1, target_id(p)});
    reg_write_word(address(p, 3'd4, 11'h080), 32'h85 << (8 * p));
    reg_write_word(address(p, 3'd4, 11'h081), 32'h0);
    reg_write_word(address(p, 3'd4, 11'h082), 32'h0);
    reg_write_word(address(p, 3'd4, 11'h083), 32'h0);
    reg_write_word(address(p, 3'd0, 11'd2), 32'h3);
  endtask

  // PORT PARTNERS
  int           headers_sent [PORTS];
  int           headers_east [PORTS];
  int           cpl_expected [PORTS];
  int           cpl_west     [PORTS];
  int           cpl_written  [PORTS];
  int           cpl_sent     [PORTS];
  logic [127:0] cpl_queue    [PORTS][CPL_SLOTS];

  function automatic void queue_cpl(int p, logic [127:0] data, bit delivered);
    if (cpl_written[p] - cpl_sent[p] < CPL_SLOTS) begin
      cpl_queue[p][cpl_written[p] % CPL_SLOTS] = data;
      cpl_written[p]++;
      if (delivered) begin
        cpl_expected[p]++;
      end
    end else begin
      fail($sformatf("port %0d completion queue full at cycle %0d", p, cycle));
    end
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_partner
    int           dedicated [4];
    int           shared_credits;
    int           xbar_cpl_credits;
    int           cpl_returns;

    initial begin
      for (int c = 0; c < 4; c++) begin
        dedicated[c] = 0;
      end
      shared_credits   = 0;
      xbar_cpl_credits = 0;
      cpl_returns      = 0;
      cpl_written[p]   = 0;
      cpl_sent[p]      = 0;
      headers_sent[p]  = 0;
      headers_east[p]  = 0;
      cpl_expected[p]  = 0;
      cpl_west[p]      = 0;
    end

    // Outputs are sampled and inputs driven on the falling edge.
    always @(negedge core_clk) begin
      logic [4:0]   credit;
      logic [159:0] east;
      logic [159:0] next;
      logic [1:0]   kind;
      logic [15:0]  tag;
      bit           use_shared;
      bit           send;

      // West header credits
      credit = west_hdr_credit[p*5 +: 5];
      for (int c = 0; c < 4; c++) begin
        if (released && credit[c] === 1'b1) begin
          dedicated[c]++;
        end
      end
      if (released && credit[4] === 1'b1) begin
        shared_credits++;
      end

      // The crossbar answers every redirected request that took a tracker
      // entry with the tag it received. A host cannot return an unknown bit,
      // so an X in the tag goes back as 0.
      if (east_hdr_valid[p] === 1'b1) begin
        headers_east[p]++;
        east = east_hdr_data[p*160 +: 160];
        kind = east[1:0];
        if (east_hdr_flags[p*4] === 1'b1 && kind !== 2'd2) begin
          for (int b = 0; b < 16; b++) begin
            tag[b] = east[88 + b] === 1'b1;
          end
          queue_cpl(p, completion(agent_id(p), 16'h00f0, tag, kind === 2'd3), 1'b1);
          if (kind === 2'd0 && east[7:4] === 4'd1) begin
            queue_cpl(p, completion(agent_id(p), 16'h00f0, tag, 1'b0), 1'b1);
          end
        end
      end
      if (east_cpl_credit[p] === 1'b1) begin
        xbar_cpl_credits++;
      end

      // Completion credits for every delivery
      if (west_cpl_valid[p] === 1'b1) begin
        cpl_west[p]++;
        cpl_returns++;
      end

      // Next inputs
      east_hdr_credit[p*4 +: 4] = (cycle >= 10 && cycle < 18) ? 4'hf : 4'h0;

      if (cycle >= 10 && cycle < 18) begin
        west_cpl_credit[p] = 1'b1;
      end else if (cycle >= 18 && cpl_returns > 0) begin
        west_cpl_credit[p] = 1'b1;
        cpl_returns--;
      end else begin
        west_cpl_credit[p] = 1'b0;
      end

      send = 1'b0;
      use_shared = 1'b0;
      if (traffic_on && headers_sent[p] < HEADERS) begin
        next = port_header(p, headers_sent[p]);
        kind = next[1:0];
        if (dedicated[kind] > 0) begin
          send = 1'b1;
        end else if (shared_credits > 0) begin
          send = 1'b1;
          use_shared = 1'b1;
        end
      end
      if (send) begin
        if (use_shared) begin
          shared_credits--;
        end else begin
          dedicated[kind]--;
        end
        next[3] = use_shared;
        west_hdr_valid[p] = 1'b1;
        west_hdr_data[p*160 +: 160] = next;
        headers_sent[p]++;
      end else begin
        west_hdr_valid[p] = 1'b0;
        west_hdr_data[p*160 +: 160] = 'x;
      end

      if (cpl_sent[p] < cpl_written[p] && xbar_cpl_credits > 0) begin
        east_cpl_valid[p] = 1'b1;
        east_cpl_data[p*128 +: 128] = cpl_queue[p][cpl_sent[p] % CPL_SLOTS];
        cpl_sent[p]++;
        xbar_cpl_credits--;
      end else begin
        east_cpl_valid[p] = 1'b0;
        east_cpl_data[p*128 +: 128] = 'x;
      end
    end
  end

  // CHECKER
  // The check goes through a function because Icarus misjudges $isunknown
  // of an indexed part-select used directly as a condition.
  function automatic bit unknown_bits(logic [159:0] value);
    return $isunknown(value);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if (unknown_bits(scan_out)) unknown("scan_out");
      if (unknown_bits(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && read_pending && unknown_bits(reg_rdata)) unknown("reg_rdata");
      for (int p = 0; p < PORTS; p++) begin
        if (unknown_bits(west_hdr_credit[p*5 +: 5])) unknown($sformatf("west_hdr%0d_credit", p));
        if (unknown_bits(west_cpl_valid[p])) unknown($sformatf("west_cpl%0d_valid", p));
        if (unknown_bits(east_hdr_valid[p])) unknown($sformatf("east_hdr%0d_valid", p));
        if (unknown_bits(east_cpl_credit[p])) unknown($sformatf("east_cpl%0d_credit", p));
        if (west_cpl_valid[p] === 1'b1 && unknown_bits(west_cpl_data[p*128 +: 128]))
          unknown($sformatf("west_cpl%0d_data", p));
        if (east_hdr_valid[p] === 1'b1) begin
          if (unknown_bits(east_hdr_data[p*160 +: 160])) unknown($sformatf("east_hdr%0d_data", p));
          if (unknown_bits(east_hdr_dest[p*12 +: 12])) unknown($sformatf("east_hdr%0d_dest", p));
          if (unknown_bits(east_hdr_flags[p*4 +: 4])) unknown($sformatf("east_hdr%0d_flags", p));
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    bit done;
    int headers_total;
    int cpl_total;

    // Flops start unknown, then both resets are asserted with the clocks running
    #3.0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #60.0;
    mgmt_rst_n = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    released = 1'b1;
    wait (cycle == CHECK_START);
    checking = 1'b1;

    // Registers
    for (int p = 0; p < PORTS; p++) begin
      program_port(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read_check(address(p, 3'd0, 11'd0), 32'(agent_id(p)));
      reg_read_check(address(p, 3'd2, 11'h080), 32'h10);
    end
    if (!reg_stalled) begin
      $display("XCHECK registers programmed at cycle %0d", cycle);
    end

    // Completions, then headers
    // The second completion looks up a free entry and must be dropped.
    for (int p = 0; p < PORTS; p++) begin
      queue_cpl(p, completion(FOREIGN_DEST, 16'h0042, 16'h1234, 1'b1), 1'b1);
      queue_cpl(p, completion(agent_id(p), 16'h00f0, {10'd0, FREE_ENTRY}, 1'b0), 1'b0);
    end
    traffic_on = 1'b1;

    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (headers_east[p] < HEADERS || cpl_west[p] < cpl_expected[p]) begin
          done = 1'b0;
        end
      end
    end while (!done && cycle < LAST_CYCLE);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    for (int p = 0; p < PORTS; p++) begin
      reg_read_check(address(p, 3'd0, 11'd3), 32'd1);
    end

    // Verdict
    for (int p = 0; p < PORTS; p++) begin
      if (headers_east[p] != HEADERS) begin
        fail($sformatf("port %0d: %0d of %0d headers left east", p, headers_east[p], HEADERS));
      end
      if (cpl_west[p] != cpl_expected[p]) begin
        fail($sformatf("port %0d: %0d of %0d completions left west", p, cpl_west[p], cpl_expected[p]));
      end
    end
    for (int i = 0; i < output_total; i++) begin
      $display("XCHECK %s unknown in %0d of %0d sampled cycles, first at cycle %0d",
               output_name[i], output_count[i], samples, output_first[i]);
    end
    headers_total = 0;
    cpl_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      headers_total += headers_east[p];
      cpl_total += cpl_west[p];
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d cycles from cycle %0d, %0d headers and %0d completions, no unknown output",
               samples, CHECK_START, headers_total, cpl_total);
      $finish;
    end
    $display("XCHECK FAIL: %0d failures, %0d outputs unknown", failures, output_total);
    $fatal(1, "x-check failed");
  end

endmodule
