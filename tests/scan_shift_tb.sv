// ===========================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int    CHAINS        = 16;
  localparam int    RESET_CYCLES  = 16;
  localparam int    TOGGLE_CYCLES = 64;
  localparam int    WALK_STEPS    = 8;
  localparam int    MAX_CYCLES    = 4096;
  localparam real   HALF_PERIOD   = 5.0;

  // =========================================================================
  // Clocks, resets and scan ports
  // =========================================================================
  logic              clk     = 1'b0;
  logic              tx_clk  = 1'b0;
  logic              reg_clk = 1'b0;
  logic              rst_n;
  logic              tx_rst_n;
  logic              reg_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // All three clocks run at 100 MHz in phase, so one edge paces every chain
  always #(HALF_PERIOD) clk     = ~clk;
  always #(HALF_PERIOD) tx_clk  = ~tx_clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  zaria_ult dut (
    .clk         (clk),
    .tx_clk      (tx_clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .tx_rst_n    (tx_rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .alloc_valid (1'b0),
    .alloc_last  (1'b0),
    .alloc_data  ('0),
    .est_valid   (1'b0),
    .est_first   (1'b0),
    .est_data    ('0),
    .tone_valid  (1'b0),
    .tone_first  (1'b0),
    .tone_data   ('0),
    .out_credit  (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .tx_in       ('0),
    .alloc_ready (),
    .out_valid   (),
    .out_first   (),
    .out_last    (),
    .out_link_up (),
    .out_data    (),
    .out_tones   (),
    .out_user    (),
    .reg_ack     (),
    .reg_rdata   (),
    .tx_out      ()
  );

  // =========================================================================
  // Stimulus stream
  // =========================================================================
  // 0011 repeated, then a walking one and a walking zero whose gaps grow by
  // one bit each step, so no shift of the stream matches itself
  function automatic int walk_length();
    int length = 0;
    for (int step = 1; step <= WALK_STEPS; step++)
      length += step + 1;
    return 2 * length;
  endfunction

  function automatic logic stream_bit(int cycle);
    int  position;
    int  half;
    int  offset;
    bit  walking_zero;
    if (cycle < 0)
      return 1'bx;
    if (cycle < TOGGLE_CYCLES)
      return cycle[1];
    position = cycle - TOGGLE_CYCLES;
    half     = walk_length() / 2;
    if (position >= 2 * half)
      return 1'b0;
    walking_zero = position >= half;
    offset       = position % half;
    for (int step = 1; step <= WALK_STEPS; step++) begin
      if (offset == 0)
        return !walking_zero;
      if (offset <= step)
        return walking_zero;
      offset -= step + 1;
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Chain table
  // =========================================================================
  int   length   [CHAINS];
  bit   invert   [CHAINS];
  logic recorded [CHAINS][MAX_CYCLES];
  int   cycles;

  initial begin
    int value;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + TOGGLE_CYCLES + walk_length() + 8;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
  end

  // =========================================================================
  // Shift
  // =========================================================================
  // Inputs change and outputs are read at the falling edge. After n rising
  // edges the output of a chain of length L holds stream bit n - L.
  int failures = 0;

  initial begin
    rst_n     = 1'b0;
    tx_rst_n  = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b1;
    scan_in   = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    tx_rst_n  = 1'b1;
    reg_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        recorded[chain][cycle] = scan_out[chain];
        scan_in[chain]         = stream_bit(cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // =========================================================================
  // Checks
  // =========================================================================
  // Only cycles from the chain length on are compared; earlier outputs come
  // from flops that started unknown.
  task automatic check_chain(int chain);
    int   unknown  = 0;
    int   mismatch = 0;
    int   first    = -1;
    logic expected;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      expected = stream_bit(cycle - length[chain]) ^ invert[chain];
      if ($isunknown(recorded[chain][cycle])) begin
        unknown++;
        if (first < 0)
          first = cycle;
      end else if (recorded[chain][cycle] !== expected) begin
        mismatch++;
        if (first < 0)
          first = cycle;
      end
    end
    if (unknown == 0 && mismatch == 0) begin
      $display("chain %2d: pass, length %0d, %s", chain, length[chain],
               invert[chain] ? "inverted" : "not inverted");
    end else begin
      failures++;
      $display("chain %2d: FAIL, %0d mismatches and %0d unknown bits from cycle %0d, expected length %0d %s, %s",
               chain, mismatch, unknown, first, length[chain],
               invert[chain] ? "inverted" : "not inverted", observed(chain));
    end
  endtask

  // The shortest delay and polarity under which the stream matches what
  // came out, to tell a wrong length from a broken chain
  function automatic string observed(int chain);
    bit matched;
    for (int delay = 1; delay < cycles - TOGGLE_CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < cycles && matched; cycle++)
          matched = recorded[chain][cycle] === (stream_bit(cycle - delay) ^ polarity[0]);
        if (matched)
          return $sformatf("observed length %0d %s", delay, polarity ? "inverted" : "not inverted");
      end
    end
    return "no length matches the output";
  endfunction

endmodule
