`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  BURST       = 128;    // pseudo-random bits at the head of each stream
  localparam int  MIN_COMPARE = 64;     // bits compared at the deepest candidate length
  localparam int  MARGIN      = BURST + MIN_COMPARE;
  localparam int  MAX_CYCLES  = 4096;
  localparam real PERIOD_NS   = 10.0;   // 100 MHz tester clock

  // TESTER
  // Both clock trees are driven from one source in shift mode.
  logic       shift_clk = 1'b0;
  logic [7:0] scan_in   = 8'h00;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  quad_agent dut (
    .core_clk         (shift_clk),
    .mgmt_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .mgmt_rst_n       (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (16'h0),
    .reg_wdata        (32'h0),
    .west_hdr0_valid  (1'b0),
    .west_hdr0_data   (160'h0),
    .west_cpl0_credit (1'b0),
    .east_hdr0_credit (4'h0),
    .east_cpl0_valid  (1'b0),
    .east_cpl0_data   (128'h0),
    .west_hdr1_valid  (1'b0),
    .west_hdr1_data   (160'h0),
    .west_cpl1_credit (1'b0),
    .east_hdr1_credit (4'h0),
    .east_cpl1_valid  (1'b0),
    .east_cpl1_data   (128'h0),
    .west_hdr2_valid  (1'b0),
    .west_hdr2_data   (160'h0),
    .west_cpl2_credit (1'b0),
    .east_hdr2_credit (4'h0),
    .east_cpl2_valid  (1'b0),
    .east_cpl2_data   (128'h0),
    .west_hdr3_valid  (1'b0),
    .west_hdr3_data   (160'h0),
    .west_cpl3_credit (1'b0),
    .east_hdr3_credit (4'h0),
    .east_cpl3_valid  (1'b0),
    .east_cpl3_data   (128'h0)
  );

  // EXPECTED CHAINS
  int lengths [CHAINS];
  int inverts [CHAINS];

  // STREAMS
  // Bit t of sent is on scan_in before clock edge t, bit t of seen is
  // scan_out after edge t-1, so a chain of L flops gives seen[t] = sent[t-L].
  // A short pseudo-random burst is followed by zeros, because every flop
  // that the stream toggles sets the functional logic switching. A stream
  // that is random throughout runs more than three times longer.
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [30:0]           lfsr [CHAINS];

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("SCAN FAIL %s", message);
  endfunction

  initial begin
    int cycles;
    int length;
    int invert;
    int longest;
    int total;
    int fits;
    int measured;
    int inverted;
    logic [MAX_CYCLES-1:0] window;
    logic [MAX_CYCLES-1:0] compared;
    logic [MAX_CYCLES-1:0] expected;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert)) begin
        $fatal(1, "SCAN FAIL no expected length or inversion for chain %0d", c);
      end
      lengths[c] = length;
      inverts[c] = invert;
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL chains of %0d flops exceed the %0d-cycle stream", longest, MAX_CYCLES);
    end

    // Shift, sampling and driving between the rising edges
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h2545f491 ^ (31'(c) << 20) ^ 31'(c + 1);
      sent[c] = '0;
      seen[c] = 'x;
    end
    #1.0;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = t < BURST ? lfsr[c][30] : 1'b0;
        scan_in[c] = sent[c][t];
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
      end
      @(negedge shift_clk);
    end

    // Every length up to the last one with MIN_COMPARE bits is tried, in
    // both polarities, and exactly one must fit.
    window = ~({MAX_CYCLES{1'b1}} << cycles);
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      fits = 0;
      measured = 0;
      inverted = 0;
      for (int depth = 1; depth <= cycles - MIN_COMPARE; depth++) begin
        compared = window & ({MAX_CYCLES{1'b1}} << depth);
        for (int polarity = 0; polarity < 2; polarity++) begin
          expected = (sent[c] << depth) ^ {MAX_CYCLES{polarity[0]}};
          if (((seen[c] ^ expected) & compared) === '0) begin
            fits++;
            measured = depth;
            inverted = polarity;
          end
        end
      end
      if (fits == 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] follows scan_in[%0d] at no length from 1 to %0d",
                       c, c, c, cycles - MIN_COMPARE));
      end else if (fits > 1) begin
        fail($sformatf("chain %0d: %0d lengths fit the pattern", c, fits));
      end else if (measured != lengths[c] || inverted != inverts[c]) begin
        fail($sformatf("chain %0d: measured %0d flops%0s, expected %0d flops%0s", c,
                       measured, inverted ? " inverted" : "", lengths[c], inverts[c] ? " inverted" : ""));
      end else begin
        total += measured;
        $display("SCAN chain %0d: %0d flops, %0s, as expected", c, measured, inverted ? "inverted" : "not inverted");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycles);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
