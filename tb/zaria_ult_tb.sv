// ===========================================================================
// zaria_ult_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns / 1ps

module zaria_ult_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int STIMULUS_DEPTH    = 1 << 19;
  localparam int EXPECT_DEPTH      = 1 << 15;
  localparam int PLAN_DEPTH        = 1 << 12;
  localparam int VICTIM_DEPTH      = 1 << 13;
  localparam int TONES             = 2048;
  localparam int LONG_SYMBOL       = 23040;
  localparam int CREDIT_POOL       = 24;
  localparam int CREDIT_MAX        = 63;
  localparam int RESERVE_MOST      = 3;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int TX_RESET_CYCLES   = 8;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int SYNC_CYCLES       = 3;
  localparam int LINK_UP_CYCLE     = 4;
  localparam int ALLOC_WAIT        = 40000;
  localparam int FINAL_WAIT        = 60000;
  localparam int REG_WAIT          = 200;
  localparam int QUIET_CYCLES      = 64;
  localparam int ERROR_PRINTS      = 60;
  localparam int ERROR_STOP        = 200;
  localparam int COUNTER_MAX       = 65535;
  localparam int SWEEP_DELAYS      = 32;
  localparam int PHASE_WAIT        = 1000;
  localparam int EDGE_TONES        = 3;
  localparam int HALF_POOL         = 6;
  localparam int HALF_SETTLE       = 48;
  localparam int EMPTY_PROCESSING  = 33;

  // leakage case: draws, symbols judged and the reference lines of a draw
  localparam int LEAK_DRAWS        = 6;
  localparam int LEAK_SYMBOLS      = 20;
  localparam int LEAK_FIRST        = 8;
  localparam int LEAK_EDGE         = 3;
  localparam int LEAK_LINES        = 1 + (LEAK_SYMBOLS - LEAK_FIRST) * LEAK_EDGE;

  localparam real TX_HALF_NS       = 0.52085;
  localparam real REG_HALF_NS      = 2.0;

  // stimulus operations
  localparam logic [7:0] OP_ALLOC      = 8'h01;
  localparam logic [7:0] OP_EST        = 8'h02;
  localparam logic [7:0] OP_EST_FIRST  = 8'h03;
  localparam logic [7:0] OP_TONE       = 8'h04;
  localparam logic [7:0] OP_TONE_FIRST = 8'h05;
  localparam logic [7:0] OP_IDLE       = 8'h06;
  localparam logic [7:0] OP_WRITE      = 8'h07;
  localparam logic [7:0] OP_READ       = 8'h08;
  localparam logic [7:0] OP_DRAIN      = 8'h09;
  localparam logic [7:0] OP_END        = 8'hFF;

  // register map
  localparam logic [15:0] ADDR_ID              = 16'h00;
  localparam logic [15:0] ADDR_CONTROL         = 16'h04;
  localparam logic [15:0] ADDR_LOOP_GAIN       = 16'h08;
  localparam logic [15:0] ADDR_PILOT_OFFSET    = 16'h0C;
  localparam logic [15:0] ADDR_STATUS          = 16'h10;
  localparam logic [15:0] ADDR_TONE_ERRORS     = 16'h14;
  localparam logic [15:0] ADDR_OVERRUNS        = 16'h18;
  localparam logic [15:0] ADDR_EARLY_ESTIMATES = 16'h1C;
  localparam logic [15:0] ADDR_ALLOC_ERRORS    = 16'h20;
  localparam logic [15:0] ADDR_SYMBOLS         = 16'h24;
  localparam logic [15:0] ADDR_ALLOCATION      = 16'h28;
  localparam logic [15:0] ADDR_CREDITS         = 16'h2C;
  localparam logic [15:0] ADDR_CREDIT_OVERFLOWS = 16'h30;

  localparam logic [31:0] STATUS_ALLOCATION      = 32'h00000008;
  localparam logic [31:0] STATUS_CREDIT_OVERFLOW = 32'h00000010;

  localparam logic [31:0] ID_VALUE             = 32'h5A554C54;
  localparam logic [31:0] CONTROL_RESET        = 32'h00000001;
  localparam logic [31:0] LOOP_GAIN_RESET      = 32'h00003131;

  // stop points for a case broken off by a reset
  localparam int STOP_NONE    = 0;
  localparam int STOP_IDLE    = 1;
  localparam int STOP_STALLED = 2;
  localparam int STOP_TONES   = 3;

  // what a case's plan says of a symbol
  localparam int PLAN_TAKEN   = 0;
  localparam int PLAN_OVERRUN = 1;
  localparam int PLAN_PINS    = 2;

  // what the pins say of a tone_first
  localparam int FATE_TAKEN   = 0;
  localparam int FATE_OVERRUN = 1;
  localparam int FATE_OPEN    = 2;

  // =========================================================================
  // Ports
  // =========================================================================
  logic         clk;
  logic         rst_n;
  logic         tx_clk;
  logic         tx_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         tone_valid;
  logic         tone_first;
  logic [127:0] tone_data;
  logic         est_valid;
  logic         est_first;
  logic [127:0] est_data;
  logic         alloc_valid;
  logic         alloc_last;
  logic [63:0]  alloc_data;
  logic         alloc_ready;
  logic         out_valid;
  logic [511:0] out_data;
  logic [2:0]   out_tones;
  logic [11:0]  out_user;
  logic         out_first;
  logic         out_last;
  logic         out_link_up;
  logic         out_credit;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [287:0] tx_in;
  logic [287:0] tx_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  zaria_ult dut (.*);

  // =========================================================================
  // Run settings
  // =========================================================================
  string       test_name;
  string       case_name;
  int unsigned seed;
  bit          stalls;
  bit          figures_enabled;
  int          start_reset_cycles;
  longint      watchdog_cycles;
  real         clk_half_ns;

  initial begin
    real period_ns;
    period_ns = 0.694;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.694;
    clk_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stalls = $test$plusargs("stalls") || test_name == "stalls";
    // a shorter start reset is only for the negative four-state run
    if (!$value$plusargs("reset_cycles=%d", start_reset_cycles))
      start_reset_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 3000000;
  end

  // =========================================================================
  // Clocks
  // =========================================================================
  initial begin
    clk = 1'b0;
    #0.001;
    forever #(clk_half_ns) clk = ~clk;
  end

  // offsets keep the three clocks' edges apart
  initial begin
    tx_clk = 1'b0;
    #0.13;
    forever #(TX_HALF_NS) tx_clk = ~tx_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.29;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // =========================================================================
  // Checking helpers
  // =========================================================================
  int errors;
  int errors_printed;

  function automatic void fail(input string message);
    errors++;
    errors_printed++;
    if (errors_printed <= ERROR_PRINTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors_printed == ERROR_PRINTS + 1)
      $display("ERROR further errors are counted, not printed");
  endfunction

  // xorshift, so that runs repeat in every simulator
  logic [31:0] stall_random;
  logic [31:0] test_random;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw_test(input int unsigned range);
    test_random = xorshift(test_random);
    return test_random % range;
  endfunction

  // =========================================================================
  // Tone plan, for naming the tone of a mismatch
  // =========================================================================
  function automatic int block_first_tone(input bit format, input int block);
    int he [8];
    int eht [8];
    he  = '{-1012, -770, -495, -253, 12, 254, 529, 771};
    eht = '{-1012, -765, -500, -253, 12, 259, 524, 771};
    return format ? eht[block] : he[block];
  endfunction

  // tone k of a unit's n-th data tone, or 9999 past its end
  function automatic int unit_tone(input int size, input bit format, input int start, input int n);
    int first [8];
    int last [8];
    int count;
    int block;
    int remaining;
    count = 0;
    block = 0;
    for (int b = 0; b < 8; b++)
      if (block_first_tone(format, b) == start)
        block = b;
    case (size)
      0: begin
        if (!format && start == -528) begin
          first[0] = -528; last[0] = -516; first[1] = -508; last[1] = -496; count = 2;
        end else if (!format && start == 496) begin
          first[0] = 496; last[0] = 508; first[1] = 516; last[1] = 528; count = 2;
        end else begin
          first[0] = start; last[0] = start + 25; count = 1;
        end
      end
      1: begin first[0] = start; last[0] = start + 51;  count = 1; end
      2: begin first[0] = start; last[0] = start + 105; count = 1; end
      3: begin first[0] = start; last[0] = start + 241; count = 1; end
      4, 5, 6: begin
        // EHT 484 units take two blocks, and 996 and 2x996 units the HE segments
        if (format && size == 4) begin
          count = 2;
          for (int s = 0; s < count; s++) begin
            first[s] = block_first_tone(1'b1, block + s);
            last[s] = first[s] + 241;
          end
        end else if (size == 4) begin
          first[0] = start; last[0] = start + 483; count = 1;
        end else if (size == 5) begin
          first[0] = start; last[0] = start + 497; first[1] = start + 503; last[1] = start + 1000; count = 2;
        end else begin
          first[0] = -1012; last[0] = -515; first[1] = -509; last[1] = -12;
          first[2] = 12;    last[2] = 509;  first[3] = 515;  last[3] = 1012; count = 4;
        end
      end
      default: count = 0;
    endcase
    remaining = n;
    for (int s = 0; s < count; s++) begin
      if (remaining <= last[s] - first[s])
        return first[s] + remaining;
      remaining -= last[s] - first[s] + 1;
    end
    return 9999;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================
  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [535:0] expected [EXPECT_DEPTH];
  int           expect_count;
  int           tone_firsts_in_case;
  string        current_case;

  // per tone_first record: plan kind, beats, first beat in expect.hex
  logic [31:0]  plan [PLAN_DEPTH];
  int           plan_count;

  // per tone below a boundary: its beat, the first beat of the unit above,
  // its place, and its value for 3, 2, 1 and 0 issued sources
  logic [547:0] victim_lines [VICTIM_DEPTH];
  logic [511:0] victim_values [int];
  int           victim_upper [int];
  bit           victims_loaded;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_plan(input string name, input string folder);
    int key;
    for (int i = 0; i < PLAN_DEPTH; i++)
      plan[i] = '1;
    plan_count = 0;
    if (!file_exists({folder, "plan.hex"}))
      fail($sformatf("case %s: no plan.hex, so no overrun decision is judged", name));
    else begin
      $readmemh({folder, "plan.hex"}, plan);
      while (plan_count < PLAN_DEPTH && plan[plan_count] !== 32'hFFFFFFFF)
        plan_count++;
      if (plan_count != tone_firsts_in_case)
        fail($sformatf("case %s: plan.hex has %0d symbols, the stimulus %0d", name, plan_count, tone_firsts_in_case));
    end

    victim_values.delete();
    victim_upper.delete();
    victims_loaded = 0;
    if (file_exists({folder, "victims.hex"})) begin
      for (int i = 0; i < VICTIM_DEPTH; i++)
        victim_lines[i] = '1;
      $readmemh({folder, "victims.hex"}, victim_lines);
      for (int i = 0; i < VICTIM_DEPTH && victim_lines[i][547:532] !== 16'hFFFF; i++) begin
        key = 4 * int'(victim_lines[i][547:532]) + int'(victim_lines[i][513:512]);
        victim_values[key] = victim_lines[i][511:0];
        victim_upper[key] = int'(victim_lines[i][531:516]);
      end
      victims_loaded = 1;
    end
  endtask
  // leakage case: H x of the victim's edge tones, and the error sums by play
  logic [127:0] leak_reference [LEAK_DRAWS * LEAK_LINES];
  bit           leakage_mode;
  int           leak_play;
  longint       leak_error [2][LEAK_DRAWS];
  int           leak_judged [2];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {4'hE, 532'b0};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      if (expect_count < 0 && expected[i][535:532] == 4'hF)
        expect_count = i;
    if (stimulus[0][135:128] == 8'h00)
      fail($sformatf("case %s: no stimulus", name));
    tone_firsts_in_case = 0;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus[i][135:128] != OP_END; i++)
      if (stimulus[i][135:128] == OP_TONE_FIRST)
        tone_firsts_in_case++;
    if (expect_count < 0) begin
      fail($sformatf("case %s: expect.hex has no end marker", name));
      expect_count = 0;
    end
    load_plan(name, folder);
    plan_index = 0;
    overruns_judged = 0;
    taken_judged = 0;
    victims_judged = 0;
    victims_by_sources = '{0, 0, 0, 0};
    current_case = name;
    leakage_mode = (name == "leakage");
    if (leakage_mode) begin
      for (int i = 0; i < LEAK_DRAWS * LEAK_LINES; i++)
        leak_reference[i] = '0;
      $readmemh({folder, "reference.hex"}, leak_reference);
      for (int draw = 0; draw < LEAK_DRAWS; draw++)
        if (leak_reference[draw * LEAK_LINES][11:0] == 12'd0)
          fail($sformatf("case %s: reference.hex has no header for draw %0d", name, draw + 1));
    end
    $display("case %s: %0d expected beats", name, expect_count);
  endtask

  // =========================================================================
  // Reset trackers
  // =========================================================================
  // A domain is certainly in reset from the fourth edge that samples its pin
  // low, and stays so for the three edges after the pin rises. The edges in
  // between depend on the synchronizer and are not judged.
  int  core_low_edges;
  int  core_high_edges;
  int  core_last_low;
  bit  core_active;
  bit  core_in_reset;
  bit  core_checked;

  int  reg_low_edges;
  int  reg_high_edges;
  int  reg_last_low;
  bit  reg_active;
  bit  reg_in_reset;
  bit  reg_checked;

  int  tx_low_edges;
  int  tx_high_edges;
  int  tx_last_low;

  // =========================================================================
  // Core side: monitor, receiver and output checks
  // =========================================================================
  longint cycle;
  bit     expect_open;
  int     expect_index;
  int     case_beats;
  int     beats_total;
  int     beat_in_unit;
  int     symbols_in_case;
  bit     symbol_open;
  int     quiet_cycles;
  int     mismatches;
  int     case_mismatches;
  int     mismatches_shown;
  int     credits_model;
  int     credits_owed;
  bit     link_seen_up;
  bit     hold_credits;
  int     hold_after_beats;
  int     hold_length;
  int     hold_cycles;
  int     stall_left;
  int     still_cycles;
  bit     trickle;
  int     trickle_steps;
  int     stalled_stops;
  int     tone_firsts_played;

  // credit line driven by the run itself, and overflows at the port
  bit     credit_manual;
  bit     [1:0] port_credits;
  int     port_counted;
  int     port_beats;
  int     overflows_model;
  int     credits_saved;
  int     first_beat_latency;
  longint first_beat_cycle;
  real    clk_rise_ns;

  // early estimate during processing
  bit     abort_active;
  int     abort_end;
  bit     abort_beats;
  bit     abort_closed;
  int     aborts_in_case;
  int     completed_in_case;
  int     ended_in_case;

  // input monitor
  bit     receiving;
  int     tone_count;
  longint tone_first_cycle;
  longint completion_cycle;
  int     completions;
  int     alloc_taken;
  int     user_size [4096];
  int     user_start [4096];
  bit     user_format [4096];

  // Buffer halves at the pins. A processed symbol holds the half of its
  // parity from its 2,048th tone to the edge that samples its last beat, or
  // for EMPTY_PROCESSING cycles when its allocation holds no unit.
  int     half_queue [$];
  longint half_freed [2];
  longint half_empty_end [2];
  bit     half_unknown;
  int     ppdu_tone_firsts;
  int     plan_index;
  int     rx_parity;
  int     rx_fate;
  int     rx_plan_index;
  int     rx_plan_kind;
  int     skip_first [$];
  int     skip_count [$];
  int     overruns_judged;
  int     taken_judged;

  // victims of an aborted symbol, judged once it has sent all it will
  int           abort_sent [int];
  int           victim_keys [$];
  logic [127:0] victim_words [$];
  int           victims_judged;
  int           victims_by_sources [4];

  // half_busy run: a pool of six credits and one credit in a chosen cycle
  bit     half_busy_run;
  bit     half_hold;
  longint half_credit_cycle;
  int     half_returned;
  int     half_point;
  int     half_point_beats;
  int     half_delay;
  int     half_symbols_played;
  int     half_point_end;
  int     half_extra_beats;
  longint half_x;
  int     pins_fate;
  int     half_fates [$];
  int     half_delays [$];
  int     half_freed_after [$];
  int     half_ppdu_symbols;

  // completion checks: C's cycle after A's last tone, its fate at the pins,
  // A's unit and the PPDU's beats sent by then
  bit     completion_run;
  int     completion_offsets [$];
  int     completion_fates [$];
  bit     completion_units [$];
  int     completion_beats [$];

  // figures
  longint symbol_first_cycle;
  int     worst_latency;
  int     worst_symbol;
  int     symbols_measured;

  task automatic show_mismatch(input logic [535:0] line);
    logic [511:0] data;
    int unit_user;
    int tone;
    data = line[511:0];
    unit_user = line[531:520];
    $display("MISMATCH case %s beat %0d (symbol %0d of the case, user 0x%03h, beat %0d of the unit)",
             current_case, expect_index, symbols_in_case - 1, unit_user, beat_in_unit);
    $display("  user/first/last/tones expected %03h/%0d/%0d/%0d got %03h/%0d/%0d/%0d",
             line[531:520], line[519], line[518], line[517:515],
             out_user, out_first, out_last, out_tones);
    for (int i = 0; i < 4; i++)
      if (out_data[128*i +: 128] !== data[128*i +: 128]) begin
        tone = unit_tone(user_size[unit_user], user_format[unit_user], user_start[unit_user], 4 * beat_in_unit + i);
        $display("  tone %0d of the beat (unit tone %0d, k %0d): expected %032h got %032h",
                 i, 4 * beat_in_unit + i, tone, data[128*i +: 128], out_data[128*i +: 128]);
      end
  endtask

  function automatic longint tone_error(input logic [127:0] got, input logic [127:0] wanted);
    longint total;
    longint difference;
    total = 0;
    for (int part = 0; part < 8; part++) begin
      difference = longint'($signed(got[16*part +: 16])) - longint'($signed(wanted[16*part +: 16]));
      total += difference * difference;
    end
    return total;
  endfunction

  // In the leakage case the boundary's six edge tones are left out of the
  // comparison, because the model's canceller is the one under test. The
  // victim's first three tones are judged against H x instead.
  task automatic leakage_beat(input logic [535:0] line, inout logic [511:0] compared, inout logic [511:0] wanted);
    logic [127:0] header;
    int           draw;
    int           symbol;
    int           count;
    int           place;
    bit           victim;
    draw = (symbols_in_case - 1) / LEAK_SYMBOLS;
    symbol = (symbols_in_case - 1) % LEAK_SYMBOLS;
    if (draw < 0 || draw >= LEAK_DRAWS)
      return;
    header = leak_reference[draw * LEAK_LINES];
    victim = (line[531:520] == header[11:0]);
    count = unit_tone_count(int'(line[531:520]));
    for (int i = 0; i < 4; i++) begin
      place = 4 * beat_in_unit + i;
      if (victim ? place < LEAK_EDGE : place >= count - LEAK_EDGE) begin
        compared[128*i +: 128] = '0;
        wanted[128*i +: 128] = '0;
      end
    end
    if (victim && line[519] && leak_play >= 0 && symbol >= LEAK_FIRST) begin
      for (int tone = 0; tone < LEAK_EDGE; tone++)
        leak_error[leak_play][draw] += tone_error(out_data[128*tone +: 128],
            leak_reference[draw * LEAK_LINES + 1 + (symbol - LEAK_FIRST) * LEAK_EDGE + tone]);
      leak_judged[leak_play]++;
    end
  endtask

  task automatic check_beat();
    logic [535:0] line;
    logic [3:0]   flags;
    logic [511:0] compared;
    logic [511:0] wanted;
    case_beats++;
    beats_total++;
    if (!expect_open) begin
      fail($sformatf("beat outside a case (user 0x%03h, tones %0d)", out_user, out_tones));
      return;
    end
    if (expect_index >= expect_count) begin
      fail($sformatf("case %s: beat %0d beyond the %0d expected (user 0x%03h)",
                     current_case, expect_index, expect_count, out_user));
      expect_index++;
      return;
    end
    if (abort_active) begin
      check_aborted_beat();
      return;
    end
    if (half_busy_run && expect_index >= half_point_end) begin
      mismatches++;
      if (half_extra_beats++ == 0)
        fail($sformatf("case %s: PPDU %0d: a beat (user 0x%03h) after the PPDU's last expected beat, so a symbol that the pins dropped as an overrun was sent",
                       current_case, half_point, out_user));
      else
        errors++;
      return;
    end
    line = expected[expect_index];
    flags = line[535:532];
    if (line[519])
      beat_in_unit = 0;
    if (flags[3])
      symbols_in_case++;
    compared = out_data;
    wanted = line[511:0];
    if (leakage_mode)
      leakage_beat(line, compared, wanted);
    if ({out_user, out_first, out_last, out_tones, compared} !== {line[531:515], wanted}) begin
      mismatches++;
      case_mismatches++;
      mismatches_shown++;
      if (mismatches_shown <= 3) begin
        fail($sformatf("case %s: beat %0d differs from the model", current_case, expect_index));
        show_mismatch(line);
      end else
        errors++;
    end
    if (flags[3]) begin
      symbol_open = 1;
      symbol_first_cycle = cycle;
      if (symbols_in_case == 1) begin
        first_beat_cycle = cycle;
        first_beat_latency = int'(cycle - completion_cycle);
      end
      if (completions > 0 && figures_enabled && !trickle && !credit_manual) begin
        symbols_measured++;
        if (cycle - completion_cycle > longint'(worst_latency))
          worst_latency = int'(cycle - completion_cycle);
      end
    end
    if (flags[2]) begin
      symbol_open = 0;
      ended_in_case++;
      free_half();
      if (figures_enabled && !trickle && !credit_manual && cycle - symbol_first_cycle > longint'(worst_symbol))
        worst_symbol = int'(cycle - symbol_first_cycle);
    end
    beat_in_unit++;
    expect_index++;
  endtask

  // tones of a unit, from its plan
  function automatic int unit_tone_count(input int user);
    int count;
    count = 0;
    while (count < TONES && unit_tone(user_size[user], user_format[user], user_start[user], count) != 9999)
      count++;
    return count;
  endfunction

  // An aborted symbol sends a prefix of its beats. The beat that ends the
  // prefix carries out_last and may be short, or hold no tone at all when the
  // abort fell on a beat boundary. The last three tones of a unit below a
  // boundary may have lost sources above that were never issued, so they are
  // held back and judged once the symbol has sent all it will.
  task automatic check_aborted_beat();
    logic [535:0] line;
    logic [3:0]   flags;
    bit           closing;
    bit           bad;
    int           count;
    line = expected[expect_index];
    flags = line[535:532];
    if (line[519])
      beat_in_unit = 0;
    if (flags[3]) begin
      symbols_in_case++;
      symbol_open = 1;
    end
    closing = out_last === 1'b1 && !(out_tones == line[517:515] && line[518]);
    bad = out_user !== line[531:520] || out_first !== line[519];
    if (!closing)
      bad = bad || out_last !== line[518] || out_tones !== line[517:515];
    else if (out_tones > line[517:515])
      bad = 1;
    count = unit_tone_count(int'(line[531:520]));
    abort_sent[expect_index] = int'(out_tones);
    for (int i = 0; i < 4; i++) begin
      if (i >= int'(out_tones))
        bad = bad || out_data[128*i +: 128] !== 128'd0;
      else if (4 * beat_in_unit + i >= count - EDGE_TONES && victim_values.exists(4 * expect_index + i)) begin
        victim_keys.push_back(4 * expect_index + i);
        victim_words.push_back(out_data[128*i +: 128]);
      end else
        bad = bad || out_data[128*i +: 128] !== line[128*i +: 128];
    end
    if (bad) begin
      mismatches++;
      case_mismatches++;
      fail($sformatf("case %s: beat %0d of an aborted symbol is not a prefix of the model's", current_case, expect_index));
      show_mismatch(line);
    end
    abort_beats = 1;
    abort_closed = (out_last === 1'b1);
    if (closing || flags[2])
      end_abort();
    else begin
      beat_in_unit++;
      expect_index++;
    end
  endtask

  function automatic void end_abort();
    abort_active = 0;
    symbol_open = 0;
    ended_in_case++;
    expect_index = abort_end + 1;
    judge_victims();
  endfunction

  // A victim takes the sources above that were issued before the abort, in
  // tone order. Tones of the unit above that were sent were issued, so they
  // set the least count; tones issued but not sent are not seen at the pins.
  function automatic void judge_victims();
    int           key;
    int           upper;
    int           least;
    int           found;
    int           user;
    logic [511:0] values;
    foreach (victim_keys[v]) begin
      key = victim_keys[v];
      upper = victim_upper[key];
      values = victim_values[key];
      least = abort_sent.exists(upper) ? abort_sent[upper] : 0;
      if (abort_sent.exists(upper + 1) || least > EDGE_TONES)
        least = EDGE_TONES;
      found = -1;
      for (int sources = EDGE_TONES; sources >= least; sources--)
        if (victim_words[v] === values[128*sources +: 128])
          found = sources;
      victims_judged++;
      if (found >= 0)
        victims_by_sources[found]++;
      else begin
        mismatches++;
        case_mismatches++;
        user = int'(expected[key / 4][531:520]);
        fail($sformatf("case %s: beat %0d of an aborted symbol, tone %0d of the beat (user 0x%03h): no count of issued sources from %0d to %0d gives it",
                       current_case, key / 4, key % 4, user, least, EDGE_TONES));
        $display("  got             %032h", victim_words[v]);
        for (int sources = EDGE_TONES; sources >= 0; sources--)
          $display("  %0d sources%s %032h", sources, sources >= least ? ":        " : " (ruled out):", values[128*sources +: 128]);
      end
    end
    victim_keys.delete();
    victim_words.delete();
    abort_sent.delete();
  endfunction

  // an estimate set that starts while a symbol is processed aborts it
  function automatic void start_abort();
    int index;
    index = expect_index;
    while (index < expect_count && !expected[index][534])
      index++;
    abort_active = 1;
    abort_end = index;
    abort_beats = 0;
    abort_closed = 0;
    aborts_in_case++;
    abort_sent.delete();
    victim_keys.delete();
    victim_words.delete();
    if (!victims_loaded)
      fail($sformatf("case %s: an abort with no victims.hex, so the tones below its boundaries cannot be judged", current_case));
  endfunction

  // =========================================================================
  // Buffer halves and overruns at the pins
  // =========================================================================
  function automatic bit half_held(input int parity);
    foreach (half_queue[i])
      if (half_queue[i] == parity)
        return 1;
    return 0;
  endfunction

  function automatic void free_half();
    int parity;
    if (half_queue.size() == 0)
      return;
    parity = half_queue.pop_front();
    half_freed[parity] = cycle;
  endfunction

  function automatic void clear_halves();
    half_queue.delete();
    half_empty_end = '{0, 0};
    half_unknown = 0;
    ppdu_tone_firsts = 0;
    skip_first.delete();
    skip_count.delete();
    rx_fate = FATE_OPEN;
    rx_plan_index = -1;
  endfunction

  function automatic void skip_symbol(input int index);
    skip_first.push_back(int'(plan[index][15:0]));
    skip_count.push_back(int'(plan[index][27:16]));
  endfunction

  // A tone_first while the half of its parity is being processed is an
  // overrun. The edge that samples the half's last beat is not judged, since
  // the block may count the beat's own cycle either way.
  function automatic void judge_tone_first();
    string half_name [2];
    int    fate;
    half_name = '{"A", "B"};
    rx_parity = ppdu_tone_firsts % 2;
    ppdu_tone_firsts++;
    rx_plan_index = -1;
    rx_plan_kind = -1;
    if (expect_open && plan_index < plan_count) begin
      rx_plan_index = plan_index;
      rx_plan_kind = int'(plan[plan_index][31:28]);
    end
    plan_index++;
    if (half_unknown || abort_active)
      fate = FATE_OPEN;
    else if (half_held(rx_parity) || cycle < half_empty_end[rx_parity])
      fate = FATE_OVERRUN;
    else if (half_freed[rx_parity] == cycle)
      fate = FATE_OPEN;
    else
      fate = FATE_TAKEN;
    if (fate == FATE_OVERRUN)
      overruns_judged++;
    else if (fate == FATE_TAKEN)
      taken_judged++;
    if (rx_plan_kind == PLAN_TAKEN && fate == FATE_OVERRUN)
      fail($sformatf("case %s: tone_first %0d of the case in cycle %0d while half %s is being processed is an overrun, but the case has the symbol taken",
                     current_case, rx_plan_index, cycle, half_name[rx_parity]));
    if (rx_plan_kind == PLAN_OVERRUN && fate == FATE_TAKEN)
      fail($sformatf("case %s: tone_first %0d of the case in cycle %0d finds half %s free, but the case has an overrun",
                     current_case, rx_plan_index, cycle, half_name[rx_parity]));
    pins_fate = fate;
    if (fate == FATE_OPEN && rx_plan_kind != PLAN_PINS)
      fate = rx_plan_kind == PLAN_OVERRUN ? FATE_OVERRUN : FATE_TAKEN;
    rx_fate = fate;
    if (rx_plan_kind == PLAN_PINS && fate == FATE_OVERRUN)
      skip_symbol(rx_plan_index);
  endfunction

  // A processed symbol with beats holds its half until its last beat. One
  // with no unit owes no beat and holds its half until its processing ends,
  // and the tone_first of that cycle is not judged either.
  function automatic void complete_half();
    if (rx_fate == FATE_OVERRUN)
      return;
    if (rx_plan_index >= 0 && plan[rx_plan_index][27:16] == 12'd0) begin
      half_empty_end[rx_parity] = cycle + EMPTY_PROCESSING;
      half_freed[rx_parity] = cycle + EMPTY_PROCESSING;
      return;
    end
    completed_in_case++;
    if (rx_plan_index >= 0)
      half_queue.push_back(rx_parity);
  endfunction

  // symbol C of a completion PPDU, counted from A's 2,048th tone
  function automatic void note_completion_point();
    completion_offsets.push_back(int'(cycle - completion_cycle));
    completion_fates.push_back(pins_fate);
    completion_units.push_back(rx_plan_index >= 2 && plan[rx_plan_index - 2][27:16] != 12'd0);
    completion_beats.push_back(case_beats - half_point_beats);
  endfunction

  // the aborted symbol has sent all that it will
  function automatic void close_abort();
    if (!abort_active)
      return;
    if (abort_beats && !abort_closed)
      fail($sformatf("case %s: the unit open at an abort was not closed with out_last", current_case));
    end_abort();
    if (quiet_cycles >= QUIET_CYCLES)
      half_unknown = 0;
  endfunction

  // =========================================================================
  // Memory activity
  // =========================================================================
  // Accesses that the stimulus calls for, compared at the end of a case with
  // the counts of the SRAM models. Half A takes the symbols of even n.
  bit          accounting;
  logic [63:0] pending_units [$];
  logic [63:0] current_units [$];
  bit          pending_complete;
  int          ppdu_symbol;
  int          estimate_tones;
  int unsigned sym_writes [2][8];
  int unsigned sym_reads [2][8];
  int unsigned est_writes [8];
  int unsigned correction_writes [2];

  // cases with no error, abort or overrun, whose schedule is known
  function automatic bit accounted(input string name);
    return (name == "workload" || name == "mixed" || name == "wide" || name == "edge_ready")
        && (test_name == "workload" || test_name == "mixed" || test_name == "wide"
            || test_name == "edge_ready" || test_name == "stalls");
  endfunction

  function automatic void start_accounting(input string name);
    accounting = accounted(name);
    pending_units.delete();
    current_units.delete();
    pending_complete = 0;
    ppdu_symbol = -1;
    estimate_tones = TONES;
    for (int half = 0; half < 2; half++) begin
      correction_writes[half] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        sym_writes[half][bank] = 0;
        sym_reads[half][bank] = 0;
      end
    end
    for (int bank = 0; bank < 8; bank++)
      est_writes[bank] = 0;
    fakeram_256x128_activity::clear();
    fakeregfile_128x64_activity::clear();
  endfunction

  // reads of a complete symbol, one for every tone of every unit
  function automatic void read_symbol(input int half);
    int size;
    bit format;
    int start;
    int tone;
    foreach (current_units[u]) begin
      size = int'(current_units[u][18:16]);
      format = current_units[u][19];
      start = int'($signed(current_units[u][30:20]));
      for (int n = 0; n < TONES; n++) begin
        tone = unit_tone(size, format, start, n);
        if (tone == 9999)
          break;
        sym_reads[half][(tone + TONES / 2) % 8]++;
      end
    end
    correction_writes[half] += current_units.size();
  endfunction

  // called at a rising edge, ahead of the input monitor
  function automatic void account_inputs();
    int half;
    if (alloc_valid === 1'b1 && alloc_ready === 1'b1) begin
      if (pending_complete) begin
        pending_units.delete();
        pending_complete = 0;
      end
      pending_units.push_back(alloc_data);
      if (alloc_last === 1'b1)
        pending_complete = 1;
    end

    if (est_valid === 1'b1) begin
      if (est_first === 1'b1) begin
        if (pending_complete) begin
          current_units = pending_units;
          pending_units.delete();
          pending_complete = 0;
        end
        ppdu_symbol = -1;
        estimate_tones = 0;
      end
      if (estimate_tones < TONES) begin
        est_writes[estimate_tones % 8]++;
        estimate_tones++;
      end
    end

    if (tone_valid === 1'b1) begin
      if (tone_first === 1'b1) begin
        ppdu_symbol++;
        sym_writes[ppdu_symbol % 2][0]++;
      end else if (receiving && tone_count < TONES && ppdu_symbol >= 0) begin
        half = ppdu_symbol % 2;
        sym_writes[half][tone_count % 8]++;
        if (tone_count == TONES - 1)
          read_symbol(half);
      end
    end
  endfunction

  // place after key in an instance name, or -1
  function automatic int key_end(input string name, input string key);
    for (int i = 0; i + key.len() <= name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return i + key.len();
    return -1;
  endfunction

  // bank digit after key in an instance name, or -1
  function automatic int name_index(input string name, input string key);
    int place;
    place = key_end(name, key);
    if (place < 0 || place >= name.len() || !(name[place] inside {["0":"7"]}))
      return -1;
    return int'(name[place]) - int'("0");
  endfunction

  function automatic void check_activity();
    int          sym_slot [2][8];
    int          est_slot [8];
    int          corr_slot;
    int          index;
    int unsigned enabled;
    int unsigned written;
    int unsigned expected;
    int unsigned bank_cycles;
    string       half_name [2];
    half_name = '{"A", "B"};
    for (int bank = 0; bank < 8; bank++) begin
      sym_slot[0][bank] = -1;
      sym_slot[1][bank] = -1;
      est_slot[bank] = -1;
    end
    corr_slot = -1;
    foreach (fakeram_256x128_activity::names[slot]) begin
      index = name_index(fakeram_256x128_activity::names[slot], "sym_a_bank");
      if (index >= 0)
        sym_slot[0][index] = slot;
      index = name_index(fakeram_256x128_activity::names[slot], "sym_b_bank");
      if (index >= 0)
        sym_slot[1][index] = slot;
      index = name_index(fakeram_256x128_activity::names[slot], "est_bank");
      if (index >= 0)
        est_slot[index] = slot;
    end
    foreach (fakeregfile_128x64_activity::names[slot])
      if (key_end(fakeregfile_128x64_activity::names[slot], "corr_table") >= 0)
        corr_slot = slot;

    // symbol banks: exactly the schedule
    bank_cycles = 0;
    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 8; bank++) begin
        if (sym_slot[half][bank] < 0) begin
          fail($sformatf("case %s: no model of symbol bank %s%0d, its activity is not checked",
                         current_case, half_name[half], bank));
          continue;
        end
        enabled = fakeram_256x128_activity::enabled[sym_slot[half][bank]];
        written = fakeram_256x128_activity::written[sym_slot[half][bank]];
        expected = sym_writes[half][bank] + sym_reads[half][bank];
        bank_cycles += enabled;
        if (enabled != expected || written != sym_writes[half][bank])
          fail($sformatf("case %s: symbol bank %s%0d enabled in %0d cycles with %0d writes, the schedule gives %0d with %0d writes",
                         current_case, half_name[half], bank, enabled, written, expected, sym_writes[half][bank]));
      end

    // estimate banks: every estimate written, at most one read for each tone read
    for (int bank = 0; bank < 8; bank++) begin
      if (est_slot[bank] < 0) begin
        fail($sformatf("case %s: no model of estimate bank %0d, its activity is not checked", current_case, bank));
        continue;
      end
      enabled = fakeram_256x128_activity::enabled[est_slot[bank]];
      written = fakeram_256x128_activity::written[est_slot[bank]];
      expected = est_writes[bank] + sym_reads[0][bank] + sym_reads[1][bank];
      bank_cycles += enabled;
      if (written != est_writes[bank] || enabled > expected)
        fail($sformatf("case %s: estimate bank %0d enabled in %0d cycles with %0d writes, the schedule allows %0d with %0d writes",
                       current_case, bank, enabled, written, expected, est_writes[bank]));
    end

    // correction table: one entry a unit and symbol, in the half of its parity
    if (corr_slot < 0)
      fail($sformatf("case %s: no model of the correction table, its writes are not checked", current_case));
    else
      for (int i = 0; i < 64; i++)
        if (fakeregfile_128x64_activity::bit_writes[64 * corr_slot + i] != correction_writes[i / 32]) begin
          fail($sformatf("case %s: correction table bit %0d written %0d times, the schedule gives %0d (%s symbols)",
                         current_case, i, fakeregfile_128x64_activity::bit_writes[64 * corr_slot + i],
                         correction_writes[i / 32], i < 32 ? "even" : "odd"));
          break;
        end

    $display("case %s: %0d bank cycles enabled, %0d correction writes, checked against the schedule",
             current_case, bank_cycles, correction_writes[0] + correction_writes[1]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    clk_rise_ns = $realtime;

    // core reset tracker
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        core_last_low = core_low_edges;
      core_high_edges++;
      core_low_edges = 0;
    end
    core_in_reset = core_active;
    core_active = (core_low_edges > SYNC_CYCLES) ||
                  (core_high_edges > 0 && core_high_edges <= SYNC_CYCLES && core_last_low > SYNC_CYCLES);
    core_in_reset = core_in_reset && core_active;

    // Outputs are judged, and the receiver answers, once a reset has acted
    // or the pin has been high long enough for the link to be up.
    if (core_in_reset || (rst_n === 1'b1 && core_high_edges > SYNC_CYCLES + LINK_UP_CYCLE))
      core_checked = 1;

    // no unknown control output once reset has acted
    if (core_checked && $isunknown({alloc_ready, out_valid, out_first, out_last, out_link_up, out_tones}))
      fail($sformatf("unknown control output: alloc_ready %b out_valid %b out_first %b out_last %b out_link_up %b out_tones %b",
                     alloc_ready, out_valid, out_first, out_last, out_link_up, out_tones));

    // nothing is offered or sent while the core is in reset
    if (core_in_reset) begin
      if (alloc_ready !== 1'b0)
        fail("alloc_ready high while the core is in reset");
      if (out_valid !== 1'b0)
        fail("out_valid high while the core is in reset");
      if (out_link_up !== 1'b0)
        fail("out_link_up high while the core is in reset");
    end

    // out_link_up rises in the fourth cycle after rst_n rises
    if (core_last_low > SYNC_CYCLES && core_high_edges > 0 && core_high_edges <= LINK_UP_CYCLE + 1) begin
      if (core_high_edges <= LINK_UP_CYCLE && out_link_up !== 1'b0)
        fail($sformatf("out_link_up high %0d edges after rst_n rose", core_high_edges));
      if (core_high_edges == LINK_UP_CYCLE + 1 && out_link_up !== 1'b1)
        fail("out_link_up not high in the fourth cycle after rst_n rose");
    end

    // alloc_ready stays low from the cycle after a tone_first until the
    // symbol's processing has ended
    if (receiving && cycle > tone_first_cycle && cycle < tone_first_cycle + LONG_SYMBOL
        && alloc_ready === 1'b1)
      fail($sformatf("alloc_ready high %0d cycles after a tone_first, while the symbol is received (tone %0d)",
                     cycle - tone_first_cycle, tone_count));
    if (symbol_open && !abort_active && alloc_ready === 1'b1)
      fail("alloc_ready high while a symbol is sent");
    if (!symbol_open && !receiving && !abort_active && !half_unknown && half_queue.size() > 0
        && alloc_ready === 1'b1)
      fail("alloc_ready high while a symbol is processed and its first beat not yet sent");

    // symbols that the pins dropped as overruns send none of their beats
    while (skip_first.size() > 0 && expect_index >= skip_first[0]) begin
      if (expect_index == skip_first[0])
        expect_index += skip_count[0];
      void'(skip_first.pop_front());
      void'(skip_count.pop_front());
    end

    // output beats
    if (out_valid === 1'b1 && core_checked) begin
      if (!(out_tones inside {[3'd1:3'd4]}) && !(out_tones == 3'd0 && out_last === 1'b1))
        fail($sformatf("beat with %0d tones and out_last %b", out_tones, out_last));
      check_beat();
      quiet_cycles = 0;
      still_cycles = 0;
    end else begin
      if (quiet_cycles < 1000000)
        quiet_cycles++;
      if (still_cycles < 1000000)
        still_cycles++;
    end

    // Credits held by the block. The port registers the credit and the
    // beat, so the credit of cycle n is counted against the beat of cycle
    // n+2, and it is settled here two edges after it was sampled.
    if (out_link_up !== 1'b1 || !core_checked) begin
      if (out_valid === 1'b1 && core_checked)
        fail("beat sent without a credit");
      port_credits = 2'b00;
      port_counted = 0;
      port_beats = 0;
    end else begin
      if (out_valid === 1'b1)
        port_beats++;
      if (port_credits[1]) begin
        if (port_counted - port_beats == CREDIT_MAX)
          overflows_model++;
        else begin
          port_counted++;
          if (out_valid === 1'b1 && port_counted - port_beats == CREDIT_MAX)
            credits_saved++;
        end
      end
      if (port_counted < port_beats) begin
        fail("beat sent without a credit");
        port_counted = port_beats;
      end
      port_credits = {port_credits[0], out_credit === 1'b1};
    end
    credits_model = port_counted - port_beats;
    if (core_in_reset)
      overflows_model = 0;

    // input monitor
    if (!core_active && rst_n === 1'b1) begin
      if (accounting)
        account_inputs();
      if (alloc_valid === 1'b1 && alloc_ready === 1'b1) begin
        alloc_taken++;
        user_size[alloc_data[11:0]] = int'(alloc_data[18:16]);
        user_format[alloc_data[11:0]] = alloc_data[19];
        user_start[alloc_data[11:0]] = int'($signed(alloc_data[30:20]));
      end
      if (est_valid === 1'b1 && est_first === 1'b1) begin
        receiving = 0;
        ppdu_tone_firsts = 0;
        half_empty_end = '{0, 0};
        if (half_queue.size() > 0) begin
          half_queue.delete();
          half_unknown = 1;
        end
      end
      if (tone_valid === 1'b1) begin
        if (tone_first === 1'b1) begin
          receiving = 1;
          tone_count = 1;
          tone_first_cycle = cycle;
          judge_tone_first();
          if (completion_run && ppdu_tone_firsts == 4)
            note_completion_point();
        end else if (receiving)
          tone_count++;
        if (receiving && tone_count == TONES) begin
          receiving = 0;
          completion_cycle = cycle;
          completions++;
          complete_half();
        end
      end
      if (receiving && cycle >= tone_first_cycle + LONG_SYMBOL)
        receiving = 0;
    end else begin
      receiving = 0;
      clear_halves();
    end

    // an abort leaves the halves unknown until the link has been quiet
    if (half_unknown && !abort_active && quiet_cycles >= QUIET_CYCLES)
      half_unknown = 0;

    // receiver: the pool after link-up, then one credit per beat
    if (credit_manual) begin
      link_seen_up = (out_link_up === 1'b1);
      credits_owed = 0;
      if (half_busy_run)
        half_receiver();
    end else if (out_link_up !== 1'b1 || !core_checked) begin
      link_seen_up = 0;
      credits_owed = 0;
      out_credit <= 1'b0;
    end else begin
      if (!link_seen_up)
        credits_owed += CREDIT_POOL;
      link_seen_up = 1;
      if (out_valid === 1'b1)
        credits_owed++;
      if (hold_after_beats > 0 && case_beats >= hold_after_beats && !hold_credits) begin
        hold_credits = 1;
        hold_cycles = 0;
      end
      if (hold_credits)
        hold_cycles++;
      if (hold_credits && hold_length > 0 && hold_cycles >= hold_length) begin
        hold_credits = 0;
        hold_after_beats = 0;
        hold_length = 0;
      end
      if (stalls) begin
        if (stall_left > 0)
          stall_left--;
        else begin
          stall_random = xorshift(stall_random);
          if (stall_random[5:0] == 6'd0)
            stall_left = 1 + int'(stall_random[11:6]);
          else if (stall_random[17:6] == 12'd0)
            stall_left = 300 + int'(stall_random[27:18]);
        end
      end

      // A block still for QUIET_CYCLES with beats owed holds fewer credits
      // than its largest reservation, the beats of a boundary's edge tones
      if (credits_owed > 0 && (stall_left > 0 || hold_credits || trickle) && still_cycles == QUIET_CYCLES
          && completed_in_case > ended_in_case) begin
        stalled_stops++;
        if (credits_model >= RESERVE_MOST)
          fail($sformatf("case %s: link stopped for %0d cycles holding %0d credits, %0d beats owed",
                         current_case, QUIET_CYCLES, credits_model, expect_count - expect_index));
      end

      if (trickle && expect_index >= expect_count)
        trickle = 0;
      if (credits_owed > 0 && stall_left == 0 && !hold_credits
          && (!trickle || (still_cycles >= QUIET_CYCLES && completed_in_case > ended_in_case))) begin
        out_credit <= 1'b1;
        credits_owed--;
        still_cycles = 0;
        if (trickle)
          trickle_steps++;
      end else
        out_credit <= 1'b0;
    end

    if (errors - mismatches >= ERROR_STOP) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not ended after %0d cycles", cycle));
      finish_run();
    end
  end

  // =========================================================================
  // Register port checks
  // =========================================================================
  int          reg_acks;
  bit          reg_acked;
  bit          reg_ack_last;
  bit          reg_req_last;
  logic [31:0] reg_rdata_last;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_high_edges == 0)
        reg_last_low = reg_low_edges;
      reg_high_edges++;
      reg_low_edges = 0;
    end
    reg_in_reset = reg_active;
    reg_active = (reg_low_edges > SYNC_CYCLES) ||
                 (reg_high_edges > 0 && reg_high_edges <= SYNC_CYCLES && reg_last_low > SYNC_CYCLES);
    reg_in_reset = reg_in_reset && reg_active;
    if (reg_in_reset || (reg_rst_n === 1'b1 && reg_high_edges > SYNC_CYCLES + 1))
      reg_checked = 1;

    if (reg_checked && $isunknown(reg_ack))
      fail("reg_ack unknown");

    if (reg_in_reset && reg_ack !== 1'b0)
      fail("reg_ack high while the register port is in reset");

    // four-phase rules, judged while the port is certainly out of reset
    if (reg_rst_n !== 1'b1 || reg_high_edges <= SYNC_CYCLES || !reg_checked) begin
      reg_acked = 0;
    end else begin
      if (reg_ack === 1'b1 && !reg_ack_last) begin
        reg_acks++;
        if (!reg_req_last)
          fail("reg_ack rose with no request");
        else if (reg_acked)
          fail("reg_ack rose twice for one request");
        reg_acked = 1;
      end
      if (reg_ack !== 1'b1 && reg_ack_last && reg_req_last)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && reg_ack_last && reg_rdata !== reg_rdata_last)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_last, reg_rdata));
      if (reg_req !== 1'b1)
        reg_acked = 0;
    end
    reg_ack_last = (reg_ack === 1'b1);
    reg_req_last = (reg_req === 1'b1);
    reg_rdata_last = reg_rdata;
  end

  // =========================================================================
  // Transmit bus: two stages on tx_clk
  // =========================================================================
  logic [31:0]  tx_count;
  logic [287:0] tx_stage1;
  logic [287:0] tx_stage2;
  bit           tx_known1;
  bit           tx_known2;
  int           tx_checked;

  function automatic logic [287:0] tx_word(input logic [31:0] count);
    logic [287:0] word;
    for (int lane = 0; lane < 9; lane++)
      word[32*lane +: 32] = (count + 32'(lane)) * 32'h9E3779B1;
    return word;
  endfunction

  always @(posedge tx_clk) begin
    bit active;
    bit unknown;
    if (tx_rst_n !== 1'b1) begin
      tx_low_edges++;
      tx_high_edges = 0;
    end else begin
      if (tx_high_edges == 0)
        tx_last_low = tx_low_edges;
      tx_high_edges++;
      tx_low_edges = 0;
    end
    active = (tx_low_edges > SYNC_CYCLES) ||
             (tx_high_edges > 0 && tx_high_edges <= SYNC_CYCLES && tx_last_low > SYNC_CYCLES);
    unknown = (tx_low_edges > 0 && tx_low_edges <= SYNC_CYCLES) ||
              (tx_high_edges > 0 && tx_last_low <= SYNC_CYCLES && tx_high_edges <= SYNC_CYCLES);

    // tx_out now shows what the stages took two edges ago
    if (tx_known2) begin
      tx_checked++;
      if (tx_out !== tx_stage2)
        fail($sformatf("tx_out %h, expected %h", tx_out[63:0], tx_stage2[63:0]));
    end

    tx_stage2 = tx_stage1;
    tx_known2 = unknown ? 1'b0 : active ? 1'b1 : tx_known1;
    if (active)
      tx_stage2 = '0;
    tx_stage1 = active ? '0 : tx_in;
    tx_known1 = !unknown;

    tx_count <= tx_count + 1;
    tx_in <= tx_word(tx_count + 1);
  end

  // =========================================================================
  // Drivers
  // =========================================================================
  bit reg_lock;
  logic [31:0] shadow_control;
  logic [31:0] shadow_loop_gain;
  logic [31:0] shadow_pilot_offset;

  task automatic clear_inputs();
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
    est_valid <= 1'b0;
    est_first <= 1'b0;
    alloc_valid <= 1'b0;
    alloc_last <= 1'b0;
  endtask

  task automatic lock_register_port();
    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1;
  endtask

  // one four-phase access; done is 0 when a register port reset ended it
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1;
        break;
      end
      waited++;
      if (waited > REG_WAIT) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
        break;
      end
    end
    reg_req <= 1'b0;
    if (done) begin
      waited = 0;
      while (reg_ack === 1'b1 && reg_rst_n === 1'b1 && waited <= REG_WAIT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (waited > REG_WAIT)
        fail($sformatf("reg_ack stayed high after the access to 0x%04h", address));
    end
    if (done && write)
      note_write(address, data);
  endtask

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    case (address & 16'hFFFC)
      ADDR_CONTROL:      shadow_control = {31'b0, data[0]};
      ADDR_LOOP_GAIN:    shadow_loop_gain = {16'b0, data[15:0]};
      ADDR_PILOT_OFFSET: shadow_pilot_offset = {25'b0, data[6:0]};
      default: ;
    endcase
  endfunction

  task automatic reg_write_value(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    lock_register_port();
    reg_access(1'b1, address, data, unused, done);
    reg_lock = 0;
    if (!done)
      fail($sformatf("write of 0x%04h not acknowledged", address));
  endtask

  task automatic reg_read_value(input logic [15:0] address, output logic [31:0] data);
    bit done;
    lock_register_port();
    reg_access(1'b0, address, '0, data, done);
    reg_lock = 0;
    if (!done)
      fail($sformatf("read of 0x%04h not acknowledged", address));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read_value(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%04h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  // wait for a clk edge after work on another clock
  task automatic to_clk();
    @(negedge clk);
  endtask

  // alloc_ready seen at a falling edge is what the next rising edge samples
  task automatic send_alloc(input logic [63:0] data, input bit last);
    int  waited;
    bit  ready;
    alloc_valid <= 1'b1;
    alloc_data <= data;
    alloc_last <= last;
    waited = 0;
    do begin
      ready = (alloc_ready === 1'b1);
      @(negedge clk);
      waited++;
      if (waited > ALLOC_WAIT) begin
        fail($sformatf("alloc_ready not high within %0d cycles", ALLOC_WAIT));
        break;
      end
    end while (!ready);
    alloc_valid <= 1'b0;
    alloc_last <= 1'b0;
  endtask

  // the block is idle: no symbol open, receiver caught up, link quiet
  task automatic drain(input int unsigned timeout);
    int unsigned waited;
    repeat (4) @(negedge clk);
    waited = 0;
    while (!(alloc_ready === 1'b1 && credits_owed == 0 && quiet_cycles >= 4 && !symbol_open)) begin
      if (abort_active && quiet_cycles >= QUIET_CYCLES)
        close_abort();
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("case %s: not drained within %0d cycles (%0d of %0d beats)",
                       current_case, timeout, expect_index, expect_count));
        break;
      end
    end
  endtask

  // =========================================================================
  // Case player
  // =========================================================================
  int stop_mode;
  int stop_tone;
  bit stopped;
  bit overflow_bit_masked;

  function automatic bit stop_now();
    case (stop_mode)
      STOP_IDLE:    return symbols_in_case >= 1 && !symbol_open && !receiving && quiet_cycles >= 16;
      STOP_STALLED: return hold_credits && quiet_cycles >= QUIET_CYCLES && expect_index < expect_count;
      STOP_TONES:   return receiving && tone_count >= stop_tone;
      default:      return 0;
    endcase
  endfunction

  // The last symbol of these cases is sent against credits returned one at a
  // time, each once the link has been still for QUIET_CYCLES, so that the
  // block stops at every reservation, boundaries included.
  function automatic bit trickled(input string name);
    return name == "abort";
  endfunction

  // called at a clk edge; returns at a clk edge
  task automatic play_case(input string name);
    logic [135:0] record;
    logic [7:0]   op;
    logic [127:0] payload;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           index;
    load_case(name);
    start_accounting(name);
    expect_index = 0;
    case_beats = 0;
    symbols_in_case = 0;
    symbol_open = 0;
    beat_in_unit = 0;
    case_mismatches = 0;
    mismatches_shown = 0;
    abort_active = 0;
    aborts_in_case = 0;
    completed_in_case = 0;
    ended_in_case = 0;
    tone_firsts_played = 0;
    trickle = 0;
    trickle_steps = 0;
    stalled_stops = 0;
    stopped = 0;
    expect_open = 1;
    index = 0;
    forever begin
      if (stop_now()) begin
        stopped = 1;
        break;
      end
      record = stimulus[index];
      op = record[135:128];
      payload = record[127:0];
      index++;
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
      est_valid <= 1'b0;
      est_first <= 1'b0;
      case (op)
        OP_ALLOC:
          send_alloc(payload[63:0], payload[64]);
        OP_EST, OP_EST_FIRST: begin
          // alloc_ready seen now is what the next edge samples
          if (op == OP_EST_FIRST && !receiving && alloc_ready !== 1'b1 && completed_in_case > ended_in_case
              && !abort_active)
            start_abort();
          if (op == OP_EST_FIRST && half_busy_run)
            half_start_point();
          est_valid <= 1'b1;
          est_first <= (op == OP_EST_FIRST);
          est_data <= payload;
          @(negedge clk);
        end
        OP_TONE, OP_TONE_FIRST: begin
          if (op == OP_TONE_FIRST) begin
            close_abort();
            tone_firsts_played++;
            if (trickled(name) && tone_firsts_played == tone_firsts_in_case)
              trickle = 1;
            if (half_busy_run && !completion_run && half_symbols_played == 2)
              half_align();
            half_symbols_played++;
          end
          tone_valid <= 1'b1;
          tone_first <= (op == OP_TONE_FIRST);
          tone_data <= payload;
          @(negedge clk);
          if (op == OP_TONE_FIRST && half_busy_run && !completion_run && half_symbols_played == 3)
            fork
              half_judge();
            join_none
        end
        OP_IDLE:
          for (int unsigned i = 0; i < payload[31:0]; i++) begin
            @(negedge clk);
            if (stop_now())
              break;
          end
        OP_WRITE: begin
          reg_write_value(payload[15:0], payload[63:32]);
          to_clk();
        end
        OP_READ: begin
          mask = payload[127:96];
          if (overflow_bit_masked && (payload[15:0] & 16'hFFFC) == ADDR_STATUS)
            mask = mask & ~STATUS_CREDIT_OVERFLOW;
          reg_read_value(payload[15:0], data);
          if ((data & mask) !== (payload[63:32] & mask))
            fail($sformatf("case %s record %0d: register 0x%04h reads %08h, expected %08h (mask %08h)",
                           name, index - 1, payload[15:0], data, payload[63:32], mask));
          to_clk();
        end
        OP_DRAIN: begin
          // the completion checks return credits from the drain after C on
          if (completion_run)
            half_hold = 0;
          drain(payload[31:0]);
        end
        OP_END:
          break;
        default: begin
          fail($sformatf("case %s record %0d: unknown operation %02h", name, index - 1, op));
          break;
        end
      endcase
    end
    clear_inputs();
    if (!stopped)
      finish_case();
  endtask

  task automatic finish_case();
    int waited;
    waited = 0;
    while (expect_index < expect_count && waited < FINAL_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (expect_index < expect_count)
      fail($sformatf("case %s: %0d of %0d beats arrived", current_case, expect_index, expect_count));
    drain(FINAL_WAIT);
    repeat (QUIET_CYCLES) @(negedge clk);
    expect_open = 0;
    if (accounting)
      check_activity();
    accounting = 0;
    // every credit reserved for an aborted symbol must come back
    if (aborts_in_case > 0) begin
      reg_check(ADDR_CREDITS, CREDIT_POOL);
      to_clk();
    end
    $display("case %s: %0d beats, %0d symbols, %0d aborted, %0d beats differ from the model",
             current_case, case_beats, symbols_in_case, aborts_in_case, case_mismatches);
    if (stalled_stops > 0)
      $display("case %s: %0d credit stalls judged", current_case, stalled_stops);
    $display("case %s: %0d tone_firsts judged at the pins, %0d of them overruns",
             current_case, overruns_judged + taken_judged, overruns_judged);
    if (victims_judged > 0)
      $display("case %s: %0d tones below a boundary of an aborted symbol judged, %0d/%0d/%0d/%0d with 0/1/2/3 sources",
               current_case, victims_judged, victims_by_sources[0], victims_by_sources[1],
               victims_by_sources[2], victims_by_sources[3]);
    if (trickled(current_case)) begin
      $display("case %s: last symbol sent against %0d credits returned one at a time",
               current_case, trickle_steps);
      if (stalled_stops == 0)
        fail($sformatf("case %s: the last symbol never stopped for credits", current_case));
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic core_reset_pulse(input int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    expect_open = 0;
    rst_n <= 1'b0;
    trickle = 0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    hold_credits = 0;
    hold_after_beats = 0;
    hold_length = 0;
  endtask

  task automatic tx_reset_pulse(input int cycles = TX_RESET_CYCLES);
    @(negedge tx_clk);
    tx_rst_n <= 1'b0;
    repeat (cycles) @(negedge tx_clk);
    tx_rst_n <= 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles = REG_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  // all three from time 0, each released after its minimum length
  task automatic start_resets();
    fork
      begin
        repeat (start_reset_cycles) @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (start_reset_cycles * TX_RESET_CYCLES / CORE_RESET_CYCLES) @(negedge tx_clk);
        tx_rst_n <= 1'b1;
      end
      begin
        repeat (start_reset_cycles * REG_RESET_CYCLES / CORE_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  task automatic play_cases(input string names [$]);
    foreach (names[i]) begin
      if (i > 0)
        core_reset_pulse();
      play_case(names[i]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Cases of each run
  // -------------------------------------------------------------------------
  string traffic_case = "mixed";
  string idle_case = "workload";

  function automatic void cases_of(input string test, ref string names [$]);
    names.delete();
    case (test)
      "workload", "mixed", "wide", "edge_ready", "abort_edges", "ready_hold":
        names.push_back(test);
      "timeout": begin
        names.push_back("timeout");
        names.push_back("ready_hold");
      end
      "next_alloc": begin
        names.push_back("next_alloc");
        names.push_back("abort");
        names.push_back("abort_edges");
      end
      "errors": begin
        names.push_back("errors");
        names.push_back("overrun");
        names.push_back("real_pilots");
      end
      default: ;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Bench-made allocation entries
  // -------------------------------------------------------------------------
  function automatic logic [63:0] entry(input int user, input int size, input bit format, input int start, input int mcs = 0);
    logic [63:0] data;
    data = '0;
    data[11:0] = 12'(user);
    data[15:12] = 4'(mcs);
    data[18:16] = 3'(size);
    data[19] = format;
    data[30:20] = 11'(start);
    return data;
  endfunction

  // an entry of the reserved size, which is an allocation error
  task automatic bad_entry();
    send_alloc(entry(12'h7FF, 7, 1'b0, -1011), 1'b0);
  endtask

  task automatic estimate_set();
    for (int t = 0; t < TONES; t++) begin
      est_valid <= 1'b1;
      est_first <= (t == 0);
      est_data <= {4{16'(t), 16'(3 * t + 1)}};
      @(negedge clk);
    end
    est_valid <= 1'b0;
    est_first <= 1'b0;
  endtask

  task automatic data_tones(input int count, input bit first);
    for (int t = 0; t < count; t++) begin
      tone_valid <= 1'b1;
      tone_first <= first && (t == 0);
      tone_data <= {4{16'(5 * t), 16'(t + 7)}};
      @(negedge clk);
    end
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Register port run
  // -------------------------------------------------------------------------
  task automatic check_all_registers(input logic [31:0] status, input logic [31:0] alloc_errors,
                                     input logic [31:0] allocation, input logic [31:0] credits);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_CONTROL, shadow_control);
    reg_check(ADDR_LOOP_GAIN, shadow_loop_gain);
    reg_check(ADDR_PILOT_OFFSET, shadow_pilot_offset);
    reg_check(ADDR_STATUS, status);
    reg_check(ADDR_TONE_ERRORS, '0);
    reg_check(ADDR_OVERRUNS, '0);
    reg_check(ADDR_EARLY_ESTIMATES, '0);
    reg_check(ADDR_ALLOC_ERRORS, alloc_errors);
    reg_check(ADDR_SYMBOLS, '0);
    reg_check(ADDR_ALLOCATION, allocation);
    reg_check(ADDR_CREDITS, credits);
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
  endtask

  task automatic write_and_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] value);
    reg_write_value(address, data);
    reg_check(address, value);
  endtask

  // an event a set number of clk cycles after a reg_clk edge; the request
  // rises one reg_clk cycle after that edge
  task automatic write_against_event(input logic [15:0] address, input logic [31:0] data, input int delay);
    @(negedge reg_clk);
    fork
      reg_write_value(address, data);
      begin
        repeat (delay) @(negedge clk);
        bad_entry();
      end
    join
    to_clk();
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] outcome [$];
    int          rises;

    // reset values, with the credit pool held back
    check_all_registers('0, '0, '0, '0);
    reg_check(16'h0001, ID_VALUE);
    reg_check(16'h0002, ID_VALUE);
    reg_check(16'h0003, ID_VALUE);
    reg_check(16'h0007, CONTROL_RESET);
    hold_credits = 0;
    repeat (40) @(negedge clk);
    reg_check(ADDR_CREDITS, CREDIT_POOL);

    // two allocation errors give counts for the alias checks
    to_clk();
    bad_entry();
    bad_entry();
    check_all_registers(32'h8, 32'd2, '0, CREDIT_POOL);

    // unmapped addresses read 0 and take no write
    unmapped = '{16'h0070, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044, 16'h0048, 16'h0050,
                 16'h0060, 16'h0080, 16'h0100, 16'h0204, 16'h0410, 16'h0820, 16'h1008, 16'h2000,
                 16'h4024, 16'h8000, 16'hFFF0, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], '0);
      reg_write_value(unmapped[i], '0);
      reg_write_value(unmapped[i], '1);
      reg_check(unmapped[i], '0);
    end
    check_all_registers(32'h8, 32'd2, '0, CREDIT_POOL);

    // read-write fields
    write_and_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1);
    write_and_check(ADDR_CONTROL, 32'hFFFF_FFFE, 32'h0);
    write_and_check(ADDR_CONTROL, 32'h0000_0001, 32'h1);
    write_and_check(ADDR_LOOP_GAIN, 32'hFFFF_FFFF, 32'h0000_FFFF);
    write_and_check(ADDR_LOOP_GAIN, 32'h1234_5678, 32'h0000_5678);
    write_and_check(ADDR_LOOP_GAIN, 32'h0000_A5A5, 32'h0000_A5A5);
    write_and_check(ADDR_LOOP_GAIN, 32'h0000_5A5A, 32'h0000_5A5A);
    write_and_check(ADDR_LOOP_GAIN, 32'h0000_0000, 32'h0000_0000);
    write_and_check(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, LOOP_GAIN_RESET);
    write_and_check(ADDR_PILOT_OFFSET, 32'hFFFF_FFFF, 32'h0000_007F);
    write_and_check(ADDR_PILOT_OFFSET, 32'h0000_0055, 32'h0000_0055);
    write_and_check(ADDR_PILOT_OFFSET, 32'h0000_002A, 32'h0000_002A);
    write_and_check(ADDR_PILOT_OFFSET, 32'h0000_0000, 32'h0000_0000);

    // read-only registers
    write_and_check(ADDR_ID, 32'h0000_0000, ID_VALUE);
    write_and_check(ADDR_ALLOCATION, 32'hFFFF_FFFF, '0);
    write_and_check(ADDR_CREDITS, 32'h0000_0000, CREDIT_POOL);

    // write one to clear, and counters cleared by any write
    write_and_check(ADDR_STATUS, 32'hFFFF_FFF7, 32'h8);
    write_and_check(ADDR_STATUS, 32'h0000_0008, 32'h0);
    write_and_check(ADDR_ALLOC_ERRORS, 32'h0001_2345, 32'h0);
    write_and_check(ADDR_TONE_ERRORS, 32'hFFFF_FFFF, 32'h0);
    write_and_check(ADDR_SYMBOLS, 32'h0000_0001, 32'h0);

    // tone-count errors with an empty allocation, so no beat is sent
    to_clk();
    estimate_set();
    data_tones(100, 1'b1);
    data_tones(TONES, 1'b1);
    data_tones(5, 1'b0);
    drain(FINAL_WAIT);
    reg_check(ADDR_TONE_ERRORS, 32'd2);
    reg_check(ADDR_STATUS, 32'h1);
    reg_check(ADDR_OVERRUNS, '0);
    reg_check(ADDR_EARLY_ESTIMATES, '0);
    reg_check(ADDR_ALLOC_ERRORS, '0);

    // allocation errors of each kind, and the ALLOCATION register
    to_clk();
    send_alloc(entry(12'h101, 0, 1'b0, -1011), 1'b0);
    send_alloc(entry(12'h102, 1, 1'b0, -769), 1'b0);
    send_alloc(entry(12'h104, 0, 1'b0, -769), 1'b0);
    send_alloc(entry(12'h105, 0, 1'b1, 772), 1'b0);
    send_alloc(entry(12'h106, 2, 1'b0, -985), 1'b0);
    send_alloc(entry(12'h107, 7, 1'b0, -1011), 1'b0);
    send_alloc(entry(12'h103, 3, 1'b0, 12), 1'b1);
    reg_check(ADDR_ALLOC_ERRORS, 32'd4);
    reg_check(ADDR_STATUS, 32'h9);
    reg_check(ADDR_ALLOCATION, 32'h0001_0300);
    to_clk();
    estimate_set();
    repeat (8) @(negedge clk);
    reg_check(ADDR_ALLOCATION, 32'h0000_0003);

    // counters saturate
    reg_write_value(ADDR_ALLOC_ERRORS, '0);
    to_clk();
    alloc_valid <= 1'b1;
    alloc_data <= entry(12'h7FF, 7, 1'b0, -1011);
    alloc_last <= 1'b0;
    rises = 0;
    while (rises < 65540) begin
      if (alloc_ready === 1'b1)
        rises++;
      @(negedge clk);
    end
    alloc_valid <= 1'b0;
    reg_check(ADDR_ALLOC_ERRORS, 32'h0000_FFFF);
    to_clk();
    bad_entry();
    reg_check(ADDR_ALLOC_ERRORS, 32'h0000_FFFF);
    reg_check(ADDR_ALLOCATION, 32'h0000_0003);

    // Where a write and an error meet is not visible at the pins, so the
    // sweeps check that each outcome is legal and that both sides are seen.
    reg_write_value(ADDR_STATUS, 32'hF);
    outcome.delete();
    for (int delay = 0; delay < 32; delay++) begin
      to_clk();
      bad_entry();
      write_against_event(ADDR_STATUS, 32'h8, delay);
      reg_read_value(ADDR_STATUS, data);
      if (data != 32'h0 && data != 32'h8)
        fail($sformatf("STATUS %08h after a clear met an allocation error %0d cycles on", data, delay));
      outcome.push_back(data);
    end
    check_sweep("STATUS clear against an allocation error", outcome, 32'h0, 32'h8);

    outcome.delete();
    for (int delay = 0; delay < 32; delay++) begin
      to_clk();
      repeat (3) bad_entry();
      write_against_event(ADDR_ALLOC_ERRORS, 32'h0, delay);
      reg_read_value(ADDR_ALLOC_ERRORS, data);
      if (data != 32'h0 && data != 32'h1)
        fail($sformatf("ALLOC_ERRORS %08h after a clear met an error %0d cycles on", data, delay));
      outcome.push_back(data);
    end
    check_sweep("ALLOC_ERRORS clear against an allocation error", outcome, 32'h0, 32'h1);
  endtask

  // The clk phase at a reg_clk edge drifts, so the step between the two
  // outcomes may wobble by a cycle: only legal values and both sides are required.
  function automatic void check_sweep(input string what, input logic [31:0] outcome [$],
                                      input logic [31:0] early, input logic [31:0] late);
    bit seen_early;
    bit seen_late;
    seen_early = 0;
    seen_late = 0;
    foreach (outcome[i]) begin
      if (outcome[i] == early)
        seen_early = 1;
      if (outcome[i] == late)
        seen_late = 1;
    end
    if (!seen_early || !seen_late) begin
      fail($sformatf("%s: the sweep did not see both outcomes %0h and %0h", what, early, late));
      foreach (outcome[i])
        $display("  delay %0d: %08h", i, outcome[i]);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Buffer half run
  // -------------------------------------------------------------------------
  // The pool is six credits, returned again as beats leave, except from each
  // PPDU's est_first until symbol C has been judged.
  function automatic void half_receiver();
    bit give;
    if (out_link_up !== 1'b1 || !core_checked) begin
      half_returned = 0;
      out_credit <= 1'b0;
    end else begin
      give = (cycle + 1 == half_credit_cycle) || (!half_hold && half_returned - port_beats < HALF_POOL);
      out_credit <= give;
      if (give)
        half_returned++;
    end
  endfunction

  // Each PPDU starts from its own first expected beat, so that one wrong
  // decision shows in its own PPDU only
  function automatic void half_start_point();
    int first;
    half_hold = 1;
    half_point++;
    half_point_beats = case_beats;
    half_symbols_played = 0;
    half_delay = half_point;
    half_extra_beats = 0;
    mismatches_shown = 0;
    first = half_ppdu_symbols * (half_point - 1) < plan_count
          ? int'(plan[half_ppdu_symbols * (half_point - 1)][15:0]) : expect_count;
    if (half_point > 1 && expect_index != first)
      fail($sformatf("case %s: PPDU %0d ended at expected beat %0d, not %0d", current_case, half_point - 1,
                     expect_index, first));
    expect_index = first;
    half_point_end = half_ppdu_symbols * half_point < plan_count
                   ? int'(plan[half_ppdu_symbols * half_point][15:0]) : expect_count;
  endfunction

  // Symbol A's six beats are out and its seventh waits. One credit is
  // returned in cycle X, and C's tone_first is placed in cycle X + delay.
  task automatic half_align();
    int waited;
    waited = 0;
    while (!(case_beats - half_point_beats >= HALF_POOL && still_cycles >= 16 && !receiving)) begin
      @(negedge clk);
      waited++;
      if (waited > 10000) begin
        fail($sformatf("case %s: PPDU %0d: symbol A did not stop after %0d beats", current_case, half_point, HALF_POOL));
        break;
      end
    end
    if (case_beats - half_point_beats != HALF_POOL)
      fail($sformatf("case %s: PPDU %0d: %0d beats of symbol A sent against a pool of %0d credits",
                     current_case, half_point, case_beats - half_point_beats, HALF_POOL));
    half_x = cycle + 2;
    half_credit_cycle = half_x;
    while (cycle + 1 < half_x + longint'(half_delay))
      @(negedge clk);
  endtask

  // C's fate at the pins against OVERRUNS and STATUS bit 1, read once the
  // block has taken its decision
  task automatic half_judge();
    logic [31:0] overruns;
    logic [31:0] status;
    int          fate;
    int          index;
    index = rx_plan_index;
    fate = pins_fate;
    repeat (HALF_SETTLE) @(negedge clk);
    reg_read_value(ADDR_OVERRUNS, overruns);
    reg_read_value(ADDR_STATUS, status);
    if (fate == FATE_OPEN) begin
      fate = overruns == 32'd1 ? FATE_OVERRUN : FATE_TAKEN;
      if (fate == FATE_OVERRUN && index >= 0) begin
        rx_fate = FATE_OVERRUN;
        skip_symbol(index);
      end
    end
    if (overruns != (fate == FATE_OVERRUN ? 32'd1 : 32'd0) || status[1] != (fate == FATE_OVERRUN))
      fail($sformatf("case %s: PPDU %0d: C's tone_first in cycle X+%0d %s, but OVERRUNS reads %0d and STATUS %08h",
                     current_case, half_point, half_delay,
                     fate == FATE_OVERRUN ? "came while half A was being processed (A's last beat not yet sent), an overrun"
                                          : "came after A's last beat, so C is taken",
                     overruns, status));
    half_fates.push_back(fate);
    half_delays.push_back(half_delay);
    half_freed_after.push_back(half_freed[0] > half_x ? int'(half_freed[0] - half_x) : -1);
    reg_write_value(ADDR_OVERRUNS, '0);
    reg_write_value(ADDR_STATUS, 32'h2);
    half_hold = 0;
  endtask

  task automatic test_half_busy();
    int overruns;
    int taken;
    credit_manual = 1;
    half_busy_run = 1;
    half_ppdu_symbols = 3;
    half_hold = 0;
    half_point = 0;
    half_credit_cycle = -1;
    out_credit <= 1'b0;
    core_reset_pulse();
    core_registers_reset();
    while (!(out_link_up === 1'b1 && half_returned == HALF_POOL))
      @(negedge clk);
    repeat (8) @(negedge clk);
    play_case("half_busy");
    overruns = 0;
    taken = 0;
    foreach (half_fates[i]) begin
      $display("half_busy: C at X+%0d %s, A's last beat at X+%0d", half_delays[i],
               half_fates[i] == FATE_OVERRUN ? "overrun" : "taken   ", half_freed_after[i]);
      if (half_fates[i] == FATE_OVERRUN)
        overruns++;
      else
        taken++;
    end
    if (half_fates.size() != half_point || overruns == 0 || taken == 0)
      fail($sformatf("half_busy: %0d of %0d PPDUs judged, %0d overruns and %0d taken; both must be seen",
                     half_fates.size(), half_point, overruns, taken));
    half_busy_run = 0;
    credit_manual = 0;
  endtask

  // Symbol C comes two or three cycles after symbol A's 2,048th tone, while
  // A waits for credits or, with no unit allocated, is still processed. The
  // case's own reads give OVERRUNS and STATUS, and a beat of C fails.
  task automatic test_half_completion();
    string unit_name;
    string fate_name;
    bit    seen [2];
    credit_manual = 1;
    half_busy_run = 1;
    completion_run = 1;
    half_ppdu_symbols = 4;
    half_hold = 0;
    half_point = 0;
    half_credit_cycle = -1;
    out_credit <= 1'b0;
    core_reset_pulse();
    core_registers_reset();
    while (!(out_link_up === 1'b1 && half_returned == HALF_POOL))
      @(negedge clk);
    repeat (8) @(negedge clk);
    play_case("half_completion");

    seen = '{0, 0};
    foreach (completion_offsets[i]) begin
      unit_name = completion_units[i] ? "one unit" : "no unit ";
      case (completion_fates[i])
        FATE_OVERRUN: fate_name = "overrun";
        FATE_TAKEN:   fate_name = "taken";
        default:      fate_name = "not judged";
      endcase
      $display("half_completion: PPDU %0d, %s, C at L+%0d %s, %0d beats sent by then", i + 1, unit_name,
               completion_offsets[i], fate_name, completion_beats[i]);
      if (completion_beats[i] != (completion_units[i] ? HALF_POOL : 0))
        fail($sformatf("half_completion: PPDU %0d: %0d beats sent before C, not %0d", i + 1, completion_beats[i],
                       completion_units[i] ? HALF_POOL : 0));
      if (completion_offsets[i] == 2 && completion_fates[i] == FATE_OVERRUN)
        seen[completion_units[i]] = 1;
    end
    if (completion_offsets.size() != half_point || !seen[0] || !seen[1])
      fail($sformatf("half_completion: %0d of %0d PPDUs judged; C at L+2 must be an overrun with a unit and with none",
                     completion_offsets.size(), half_point));
    completion_run = 0;
    half_busy_run = 0;
    credit_manual = 0;
  endtask

  task automatic test_errors();
    string names [$];
    cases_of("errors", names);
    play_cases(names);
    test_half_busy();
    test_half_completion();
  endtask

  // -------------------------------------------------------------------------
  // Reset runs
  // -------------------------------------------------------------------------
  function automatic void core_registers_reset();
    shadow_control = CONTROL_RESET;
    shadow_loop_gain = LOOP_GAIN_RESET;
    shadow_pilot_offset = '0;
  endfunction

  task automatic break_off_case(input string name, input int mode, input int value = 0);
    stop_mode = mode;
    stop_tone = value;
    if (mode == STOP_STALLED)
      hold_after_beats = value;
    play_case(name);
    stop_mode = STOP_NONE;
    if (!stopped)
      fail($sformatf("case %s ended before its break point", name));
  endtask

  // A case's expected register values hold from a reset state, so a case
  // replayed after another starts from a core reset.
  task automatic start_from_reset();
    core_reset_pulse();
    core_registers_reset();
    repeat (SYNC_CYCLES) @(negedge clk);
  endtask

  task automatic full_case_after_reset();
    play_case(traffic_case);
    reg_check(ADDR_CREDITS, CREDIT_POOL);
    to_clk();
  endtask

  // rst_n in every cycle of an access
  task automatic sweep_core_reset_over_access(input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit          done;
    for (int delay = 0; delay < 72; delay++) begin
      old_value = 32'h0000_1300 + 32'(delay);
      new_value = 32'h0000_2400 + 32'(delay);
      reg_write_value(ADDR_LOOP_GAIN, old_value);
      lock_register_port();
      fork
        reg_access(write, ADDR_LOOP_GAIN, new_value, data, done);
        begin
          do
            @(negedge clk);
          while (reg_req !== 1'b1);
          repeat (delay) @(negedge clk);
          core_reset_pulse();
        end
      join
      reg_lock = 0;
      core_registers_reset();
      if (!done)
        fail($sformatf("access lost across a core reset %0d cycles into it", delay));
      if (!write && done && data != old_value && data != LOOP_GAIN_RESET)
        fail($sformatf("read across a core reset %0d cycles in gave %08h (old value %08h, reset %08h)",
                       delay, data, old_value, LOOP_GAIN_RESET));
      reg_read_value(ADDR_LOOP_GAIN, data);
      if (data != LOOP_GAIN_RESET && !(write && data == new_value))
        fail($sformatf("LOOP_GAIN %08h after a core reset %0d cycles into a %s", data, delay,
                       write ? "write" : "read"));
      shadow_loop_gain = data;
      reg_check(ADDR_ID, ID_VALUE);
    end
    to_clk();
  endtask

  task automatic test_core_resets();
    logic [31:0] data;
    figures_enabled = 0;

    // during an idle link, with a read waiting out the reset
    break_off_case(idle_case, STOP_IDLE);
    fork
      core_reset_pulse();
      begin
        repeat (4) @(negedge clk);
        reg_read_value(ADDR_LOOP_GAIN, data);
        if (data != shadow_loop_gain && data != LOOP_GAIN_RESET)
          fail($sformatf("read during a core reset gave %08h", data));
      end
    join_any
    core_registers_reset();
    full_case_after_reset();
    wait (reg_lock == 0);

    // during a stalled link, then full traffic from zero credits
    start_from_reset();
    break_off_case(traffic_case, STOP_STALLED, 40);
    core_reset_pulse();
    core_registers_reset();
    full_case_after_reset();

    sweep_core_reset_over_access(1'b0);
    sweep_core_reset_over_access(1'b1);
  endtask

  // a read raised in the middle of a register port reset
  task automatic reg_read_across_reset(input logic [15:0] address, output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    fork
      reg_reset_pulse();
      begin
        repeat (REG_RESET_CYCLES / 2) @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b0;
        reg_addr <= address;
      end
    join
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1;
        break;
      end
      waited++;
      if (waited > REG_WAIT)
        break;
    end
    reg_req <= 1'b0;
    while (done && reg_ack === 1'b1)
      @(negedge reg_clk);
  endtask

  // the first read after a register port reset: raised in reset, in the
  // first free cycle, or later
  task automatic first_read_after_reg_reset(input int how);
    logic [31:0] data;
    bit          done;
    if (how == 0) begin
      reg_read_across_reset(ADDR_ID, data, done);
    end else begin
      reg_reset_pulse();
      repeat (how == 1 ? SYNC_CYCLES - 1 : 0) @(negedge reg_clk);
      reg_access(1'b0, ADDR_ID, '0, data, done);
    end
    if (!done || data != ID_VALUE)
      fail($sformatf("first read after a register port reset gave %08h (acknowledged %0d)", data, done));
  endtask

  // reg_rst_n in every cycle of an access, beside core traffic
  task automatic sweep_register_reset();
    logic [31:0] data;
    bit          done;
    bit          write;
    for (int delay = 0; delay < 72; delay++) begin
      write = delay[0];
      lock_register_port();
      fork
        reg_access(write, write ? ADDR_LOOP_GAIN : ADDR_ID, shadow_loop_gain, data, done);
        begin
          do
            @(negedge clk);
          while (reg_req !== 1'b1);
          repeat (delay) @(negedge clk);
          first_read_after_reg_reset(delay % 3);
        end
      join
      if (done && !write && data != ID_VALUE)
        fail($sformatf("ID read %08h beside a register port reset", data));
      reg_lock = 0;
      @(negedge reg_clk);
    end
  endtask

  task automatic test_side_resets();
    figures_enabled = 0;
    fork
      begin
        play_case(traffic_case);
        reg_check(ADDR_CREDITS, CREDIT_POOL);
      end
      sweep_register_reset();
      begin
        for (int pulse = 0; pulse < 6; pulse++) begin
          repeat (500 + draw_test(3000)) @(negedge clk);
          tx_reset_pulse();
        end
      end
    join
    to_clk();
  endtask

  // streams driven while the core is certainly in reset and in the three
  // cycles after, none of which may be taken
  task automatic streams_in_reset();
    repeat (SYNC_CYCLES + 2) @(negedge clk);
    for (int i = 0; i < CORE_RESET_CYCLES - 1; i++) begin
      tone_valid <= 1'b1;
      tone_first <= (i % 7 == 0);
      tone_data <= {4{32'(i) * 32'h01000193}};
      est_valid <= 1'b1;
      est_first <= (i % 5 == 1);
      est_data <= {4{32'(i) * 32'h00010003}};
      @(negedge clk);
    end
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
    est_valid <= 1'b0;
    est_first <= 1'b0;
  endtask

  // all three resets at their minimum lengths, together, in mid-traffic
  task automatic test_resets_together();
    logic [31:0] data;
    bit          done;
    figures_enabled = 0;
    for (int variant = 0; variant < 3; variant++) begin
      start_from_reset();
      break_off_case(traffic_case, STOP_TONES, 600 + 500 * variant);
      lock_register_port();
      fork
        reg_access(1'b0, ADDR_ID, '0, data, done);
        begin
          do
            @(negedge clk);
          while (reg_req !== 1'b1);
          repeat (2 + 3 * variant) @(negedge clk);
          fork
            // core: allocation held from the release, or raised in the first free cycle
            begin
              if (variant == 1)
                #(32.0 - 22.2);
              if (variant == 2)
                fork
                  core_reset_pulse();
                  streams_in_reset();
                join_any
              else
                core_reset_pulse();
              core_registers_reset();
              if (variant != 0)
                repeat (SYNC_CYCLES) @(negedge clk);
              play_case(traffic_case);
            end
            begin
              if (variant == 1)
                #(32.0 - 8.3);
              tx_reset_pulse();
            end
            // register port: read raised in reset, in the first free cycle, or at release
            begin
              first_read_after_reg_reset(variant == 0 ? 1 : variant == 1 ? 2 : 0);
              reg_lock = 0;
              reg_check(ADDR_CONTROL, shadow_control);
              reg_check(ADDR_LOOP_GAIN, shadow_loop_gain);
            end
          join
        end
      join
      if (done && data != ID_VALUE)
        fail($sformatf("ID read %08h beside the resets", data));
      reg_check(ADDR_CREDITS, CREDIT_POOL);
      to_clk();
    end
  endtask

  // Back-to-back symbols assume no backpressure, so the stalls replay the
  // workload. The second replay also holds every credit for longer than a
  // symbol, so that the next symbol completes while this one is being sent.
  task automatic test_stalls();
    play_case("workload");
    core_reset_pulse();
    hold_after_beats = 300;
    hold_length = 21000;
    play_case("workload");
  endtask

  // -------------------------------------------------------------------------
  // Credit overflow checks
  // -------------------------------------------------------------------------
  localparam int EVENT_ALLOC    = 1;
  localparam int EVENT_OVERFLOW = 2;

  string overflow_case = "workload";
  real   aligned_phase_ns = -1.0;
  bit    credit_driver_stop;

  task automatic credit_line(input int cycles);
    out_credit <= 1'b1;
    repeat (cycles) @(negedge clk);
    out_credit <= 1'b0;
  endtask

  // credits up to a count of 63 and none beyond, once earlier credits settle
  task automatic fill_credits();
    out_credit <= 1'b0;
    repeat (3) @(negedge clk);
    if (CREDIT_MAX > credits_model)
      credit_line(CREDIT_MAX - credits_model);
    repeat (3) @(negedge clk);
    if (credits_model != CREDIT_MAX)
      fail($sformatf("credit count %0d, not full", credits_model));
  endtask

  // The credit line stays high through a core reset and until out_link_up
  // is seen high, so that every credit of the reset and of the link-up
  // cycles must be ignored.
  task automatic reset_with_credit_line();
    int waited;
    out_credit <= 1'b1;
    core_reset_pulse();
    waited = 0;
    while (out_link_up !== 1'b1 && waited < REG_WAIT) begin
      @(negedge clk);
      waited++;
    end
    out_credit <= 1'b0;
    core_registers_reset();
    if (out_link_up !== 1'b1)
      fail("out_link_up not high after a core reset");
  endtask

  // the count against the port model, saturated
  task automatic check_overflow_count(input string when);
    logic [31:0] data;
    logic [31:0] expected;
    expected = overflows_model > COUNTER_MAX ? COUNTER_MAX : overflows_model;
    reg_read_value(ADDR_CREDIT_OVERFLOWS, data);
    if (data !== expected)
      fail($sformatf("CREDIT_OVERFLOWS reads %08h %s, the port model gives %0d overflows", data, when, overflows_model));
  endtask

  task automatic clear_overflow_count(input logic [31:0] data);
    reg_write_value(ADDR_CREDIT_OVERFLOWS, data);
    overflows_model = 0;
  endtask

  // A reg_clk falling edge at the clk phase of the first one taken. An
  // access from such an edge lands in the same clk cycle every time, so an
  // event a set number of clk cycles after the edge always meets it alike.
  task automatic align_phase();
    real phase;
    for (int waited = 0; waited < PHASE_WAIT; waited++) begin
      @(negedge reg_clk);
      phase = $realtime - clk_rise_ns;
      if (aligned_phase_ns < 0.0 && phase > 0.01 && phase < 2.0 * clk_half_ns - 0.01)
        aligned_phase_ns = phase;
      if (aligned_phase_ns >= 0.0 && phase > aligned_phase_ns - 0.0005 && phase < aligned_phase_ns + 0.0005)
        return;
    end
    fail("no reg_clk edge at the aligned clk phase");
  endtask

  task automatic raise_events(input int events);
    fork
      begin
        if ((events & EVENT_ALLOC) != 0)
          bad_entry();
      end
      begin
        if ((events & EVENT_OVERFLOW) != 0)
          credit_line(1);
      end
    join
  endtask

  // the request rises one reg_clk cycle after an aligned edge, and the
  // events are driven at the clk falling edge delay cycles after the first
  // one that follows it
  task automatic access_against_events(input bit write, input logic [15:0] address, input logic [31:0] data,
                                       input int events, input int delay, output logic [31:0] read_data);
    bit done;
    lock_register_port();
    align_phase();
    fork
      reg_access(write, address, data, read_data, done);
      begin
        repeat (delay + 1) @(negedge clk);
        raise_events(events);
      end
    join
    reg_lock = 0;
    if (!done)
      fail($sformatf("%s of 0x%04h against an error not acknowledged", write ? "write" : "read", address));
    to_clk();
  endtask

  // the delay at which a sweep's outcome leaves its early value, once only
  function automatic int sweep_step(input string what, input bit seen [$], input bit early);
    int step;
    bit bad;
    string line;
    step = -1;
    bad = 0;
    foreach (seen[i]) begin
      if (step < 0 && seen[i] != early)
        step = i;
      else if (step >= 0 && seen[i] == early)
        bad = 1;
    end
    if (step < 1 || bad) begin
      line = "";
      foreach (seen[i])
        line = {line, seen[i] ? "1" : "0"};
      fail($sformatf("%s: the outcome over delays 0 to %0d is %s, not one step from %0d", what,
                     seen.size() - 1, line, early));
      return -1;
    end
    return step;
  endfunction

  function automatic void compare_steps(input string what, input string reference,
                                        input int write_step, input int read_step,
                                        input int reference_write, input int reference_read);
    if (write_step < 0 || read_step < 0 || reference_write < 0 || reference_read < 0)
      return;
    $display("meeting: %s write step %0d read step %0d, %s write step %0d read step %0d",
             what, write_step, read_step, reference, reference_write, reference_read);
    if (write_step - read_step != reference_write - reference_read)
      fail($sformatf("%s meets a write %0d cycles from where %s does", what,
                     (write_step - read_step) - (reference_write - reference_read), reference));
  endfunction

  // Where a write and an error meet is not visible at the pins. Each sweep
  // takes its event over 32 cycles of a write and of a read at one clk
  // phase, and the step of the write against the step of the read gives the
  // meeting relative to the read. The new bit and counter must meet a write
  // at the same place as STATUS bit 3 and ALLOC_ERRORS.
  task automatic meeting_sweeps();
    logic [31:0] data;
    bit          status3_write [$];
    bit          status4_write [$];
    bit          status3_read [$];
    bit          status4_read [$];
    bit          alloc_write [$];
    bit          alloc_read [$];
    bit          overflow_write [$];
    bit          overflow_read [$];
    logic [31:0] both_bits;
    both_bits = STATUS_ALLOCATION | STATUS_CREDIT_OVERFLOW;
    for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
      access_against_events(1'b1, ADDR_STATUS, both_bits, EVENT_ALLOC | EVENT_OVERFLOW, delay, data);
      reg_read_value(ADDR_STATUS, data);
      if ((data & ~both_bits) != 0)
        fail($sformatf("STATUS %08h after a clear met two errors %0d cycles on", data, delay));
      status3_write.push_back(data[3]);
      status4_write.push_back(data[4]);
      reg_write_value(ADDR_STATUS, both_bits);
      access_against_events(1'b0, ADDR_STATUS, '0, EVENT_ALLOC | EVENT_OVERFLOW, delay, data);
      if ((data & ~both_bits) != 0)
        fail($sformatf("STATUS read %08h against two errors %0d cycles on", data, delay));
      status3_read.push_back(data[3]);
      status4_read.push_back(data[4]);

      access_against_events(1'b1, ADDR_ALLOC_ERRORS, 32'h0000_0000, EVENT_ALLOC, delay, data);
      reg_read_value(ADDR_ALLOC_ERRORS, data);
      if (data > 1)
        fail($sformatf("ALLOC_ERRORS %08h after a clear met an error %0d cycles on", data, delay));
      alloc_write.push_back(data[0]);
      access_against_events(1'b1, ADDR_CREDIT_OVERFLOWS, 32'hFFFF_FFFF, EVENT_OVERFLOW, delay, data);
      reg_read_value(ADDR_CREDIT_OVERFLOWS, data);
      if (data > 1)
        fail($sformatf("CREDIT_OVERFLOWS %08h after a clear met an overflow %0d cycles on", data, delay));
      overflow_write.push_back(data[0]);

      reg_write_value(ADDR_ALLOC_ERRORS, 32'h0000_0001);
      reg_write_value(ADDR_CREDIT_OVERFLOWS, 32'h0000_0001);
      access_against_events(1'b0, ADDR_ALLOC_ERRORS, '0, EVENT_ALLOC, delay, data);
      if (data > 1)
        fail($sformatf("ALLOC_ERRORS read %08h against an error %0d cycles on", data, delay));
      alloc_read.push_back(data[0]);
      access_against_events(1'b0, ADDR_CREDIT_OVERFLOWS, '0, EVENT_OVERFLOW, delay, data);
      if (data > 1)
        fail($sformatf("CREDIT_OVERFLOWS read %08h against an overflow %0d cycles on", data, delay));
      overflow_read.push_back(data[0]);
    end

    compare_steps("STATUS bit 4", "bit 3",
                  sweep_step("STATUS bit 4 cleared against an overflow", status4_write, 1'b0),
                  sweep_step("STATUS bit 4 read against an overflow", status4_read, 1'b1),
                  sweep_step("STATUS bit 3 cleared against an allocation error", status3_write, 1'b0),
                  sweep_step("STATUS bit 3 read against an allocation error", status3_read, 1'b1));
    compare_steps("CREDIT_OVERFLOWS", "ALLOC_ERRORS",
                  sweep_step("CREDIT_OVERFLOWS cleared against an overflow", overflow_write, 1'b0),
                  sweep_step("CREDIT_OVERFLOWS read against an overflow", overflow_read, 1'b1),
                  sweep_step("ALLOC_ERRORS cleared against an allocation error", alloc_write, 1'b0),
                  sweep_step("ALLOC_ERRORS read against an allocation error", alloc_read, 1'b1));
  endtask

  task automatic test_credit_overflow();
    logic [31:0] clear_values [4];
    figures_enabled = 0;

    // reset values
    reg_check(ADDR_STATUS, '0);
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_CREDITS, '0);

    // credits in a core reset and before out_link_up are ignored
    to_clk();
    reset_with_credit_line();
    reg_check(ADDR_CREDITS, '0);
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_STATUS, '0);

    // 63 credits fill the count, the next five overflow
    to_clk();
    fill_credits();
    reg_check(ADDR_CREDITS, CREDIT_MAX);
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_STATUS, '0);
    to_clk();
    credit_line(5);
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd5);
    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    reg_check(ADDR_CREDITS, CREDIT_MAX);
    reg_check(16'h0031, 32'd5);
    reg_check(16'h0032, 32'd5);
    reg_check(16'h0033, 32'd5);
    check_overflow_count("after five overflows");
    reg_check(ADDR_TONE_ERRORS, '0);
    reg_check(ADDR_OVERRUNS, '0);
    reg_check(ADDR_EARLY_ESTIMATES, '0);
    reg_check(ADDR_ALLOC_ERRORS, '0);
    reg_check(ADDR_SYMBOLS, '0);

    // bit 4 is cleared by a 1 there only, and not by the counter's clear
    write_and_check(ADDR_STATUS, 32'hFFFF_FFEF, STATUS_CREDIT_OVERFLOW);
    write_and_check(ADDR_STATUS, 32'h0000_0000, STATUS_CREDIT_OVERFLOW);
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd5);
    write_and_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_0000, '0);
    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    write_and_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW, '0);

    // any write clears the counter, and leaves bit 4
    clear_values = '{32'hFFFF_FFFF, 32'h0001_0000, 32'h0000_0005, 32'h8000_0000};
    foreach (clear_values[i]) begin
      to_clk();
      credit_line(i + 2);
      reg_check(ADDR_CREDIT_OVERFLOWS, 32'(i + 2));
      write_and_check(ADDR_CREDIT_OVERFLOWS, clear_values[i], '0);
      reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    end
    overflows_model = 0;

    // resets of the other two domains keep the bit and the count
    to_clk();
    credit_line(3);
    reg_reset_pulse();
    repeat (SYNC_CYCLES + 1) @(negedge reg_clk);
    tx_reset_pulse();
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd3);
    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    check_overflow_count("after resets of the register port and the transmit bus");

    meeting_sweeps();

    // saturation, counted one overflow a cycle with the line held high
    write_and_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW | STATUS_ALLOCATION, '0);
    clear_overflow_count('0);
    to_clk();
    credit_line(COUNTER_MAX - 1);
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFE);
    check_overflow_count("one short of saturation");
    to_clk();
    credit_line(1);
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFF);
    to_clk();
    out_credit <= 1'b1;
    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFF);
    reg_check(ADDR_CREDITS, CREDIT_MAX);
    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    check_overflow_count("at saturation with the line high");
    $display("credit overflow: %0d overflows counted to saturation", overflows_model);

    // a core reset in mid-overflow clears both, and the refilled link counts none
    to_clk();
    reset_with_credit_line();
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_STATUS, '0);
    reg_check(ADDR_CREDITS, '0);
    to_clk();
    fill_credits();
    repeat (4) @(negedge clk);
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_STATUS, '0);
    reg_check(ADDR_CREDITS, CREDIT_MAX);

    // Traffic from a full count, with a credit in every beat's cycle and
    // others at random. The case reads STATUS expecting 0, so bit 4 is
    // masked there and judged here.
    clear_overflow_count('0);
    credits_saved = 0;
    overflow_bit_masked = 1;
    credit_driver_stop = 0;
    to_clk();
    fork
      begin
        play_case(overflow_case);
        credit_driver_stop = 1;
      end
      begin
        while (!credit_driver_stop) begin
          out_credit <= (out_valid === 1'b1) || draw_test(4) == 0;
          @(negedge clk);
        end
        out_credit <= 1'b0;
      end
    join
    overflow_bit_masked = 0;
    repeat (4) @(negedge clk);
    check_overflow_count("after traffic");
    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
    reg_check(ADDR_CREDITS, credits_model);
    $display("credit overflow: %0d overflows in traffic, %0d credits at a count of 63 kept by a beat",
             overflows_model, credits_saved);
    if (credits_saved == 0)
      fail("no credit met a beat at a count of 63");
    if (overflows_model == 0)
      fail("no credit overflow in traffic");
    replay_with_early_credit();
  endtask

  // The case again from a full count, with one credit two cycles ahead of
  // its first beat and none after it until the block stops. That credit
  // meets the beat and counts, so the beats sent and the credits held at
  // the stop add up to 64. Read as meeting a beat of its own cycle, it
  // would be lost and they would add up to 63.
  task automatic replay_with_early_credit();
    logic [31:0] held;
    longint      target;
    int          stop_beats;
    reset_with_credit_line();
    fill_credits();
    completed_in_case = 0;
    stop_beats = -1;
    held = '0;
    fork
      play_case(overflow_case);
      begin
        while (completed_in_case < 1)
          @(negedge clk);
        target = completion_cycle + longint'(first_beat_latency) - 2;
        while (cycle + 1 < target)
          @(negedge clk);
        if (cycle + 1 != target || case_beats > 0)
          fail($sformatf("credit for cycle %0d not placed ahead of the first beat", target));
        else
          credit_line(1);
        while (case_beats == 0 || !(quiet_cycles >= QUIET_CYCLES && expect_index < expect_count))
          @(negedge clk);
        stop_beats = case_beats;
        reg_read_value(ADDR_CREDITS, held);

        // the receiver takes over with a pool, then a credit a beat
        credits_owed = CREDIT_POOL;
        credit_manual = 0;
      end
    join
    if (first_beat_cycle != target + 2)
      fail($sformatf("first beat of the replay in cycle %0d, not %0d as in the first play", first_beat_cycle, target + 2));
    $display("credit overflow: replay stopped after %0d beats holding %0d credits", stop_beats, held);
    if (stop_beats + int'(held) != CREDIT_MAX + 1)
      fail($sformatf("%0d beats sent and %0d credits held at the stop, not 64: the credit ahead of the first beat was lost",
                     stop_beats, held));
    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
    reg_check(ADDR_STATUS, '0);
  endtask

  // The credit overflow checks run at the end of the registers run, since
  // the sign-off bench takes twelve runs at most. All three resets and a
  // quiet credit line give them the start state of +test=credit_overflow.
  task automatic test_registers_and_credit_overflow();
    test_registers();

    credit_manual = 1;
    out_credit <= 1'b0;
    fork
      core_reset_pulse();
      reg_reset_pulse();
      tx_reset_pulse();
    join
    core_registers_reset();
    repeat (SYNC_CYCLES + 1) @(negedge reg_clk);
    to_clk();
    test_credit_overflow();
  endtask

  // -------------------------------------------------------------------------
  // Leakage canceller against a physical model
  // -------------------------------------------------------------------------
  // Each draw is played once with the canceller off and once with it on.
  // Figures are not taken from these plays.
  task automatic test_leakage();
    bit figures_before;
    figures_before = figures_enabled;
    figures_enabled = 0;
    for (int play = 0; play < 2; play++) begin
      leak_judged[play] = 0;
      for (int draw = 0; draw < LEAK_DRAWS; draw++)
        leak_error[play][draw] = 0;
    end
    for (int play = 0; play < 2; play++) begin
      if (play > 0)
        start_from_reset();
      leak_play = play;
      reg_write_value(ADDR_CONTROL, 32'(play));
      reg_check(ADDR_CONTROL, 32'(play));
      to_clk();
      play_case("leakage");
    end
    leak_play = -1;
    figures_enabled = figures_before;
    report_leakage();
  endtask

  // The error must fall by the draw's bar, half of the gain that subtracting
  // the physical leakage of the three nearest source tones gives
  task automatic report_leakage();
    logic [127:0] header;
    real          ratio_db;
    real          bar_db;
    string        setting [2];
    setting = '{"off", "on"};
    for (int play = 0; play < 2; play++)
      if (leak_judged[play] != LEAK_DRAWS * (LEAK_SYMBOLS - LEAK_FIRST))
        fail($sformatf("leakage: %0d victim symbols judged with the canceller %s, expected %0d",
                       leak_judged[play], setting[play], LEAK_DRAWS * (LEAK_SYMBOLS - LEAK_FIRST)));
    for (int draw = 0; draw < LEAK_DRAWS; draw++) begin
      header = leak_reference[draw * LEAK_LINES];
      bar_db = real'(header[47:32]) / 100.0;
      if (leak_error[0][draw] != longint'(header[111:64]))
        fail($sformatf("leakage draw %0d: error %0d with the canceller off, the model's rotation gives %0d",
                       draw + 1, leak_error[0][draw], header[111:64]));
      if (leak_error[0][draw] <= 0) begin
        fail($sformatf("leakage draw %0d: no error with the canceller off", draw + 1));
        continue;
      end
      if (leak_error[1][draw] == 0) begin
        $display("LEAKAGE draw %0d: error %0d off, 0 on", draw + 1, leak_error[0][draw]);
        continue;
      end
      ratio_db = 10.0 * $log10(real'(leak_error[1][draw]) / real'(leak_error[0][draw]));
      $display("LEAKAGE draw %0d: error %0d off, %0d on, %.2f dB with the canceller on, bar -%.2f dB",
               draw + 1, leak_error[0][draw], leak_error[1][draw], ratio_db, bar_db);
      if (ratio_db > -bar_db)
        fail($sformatf("leakage draw %0d: the canceller changes the edge-tone error by %.2f dB, the bar is -%.2f dB",
                       draw + 1, ratio_db, bar_db));
    end
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------
  task automatic run_test();
    string names [$];
    if (case_name != "") begin
      names.push_back(case_name);
      play_cases(names);
      return;
    end
    case (test_name)
      "stalls":          test_stalls();
      "leakage":         test_leakage();
      "registers":       test_registers_and_credit_overflow();
      "resets":          test_core_resets();
      "side_resets":     test_side_resets();
      "reset_together":  test_resets_together();
      "credit_overflow": test_credit_overflow();
      "errors":          test_errors();
      "half_busy":       test_half_busy();
      "half_completion": test_half_completion();
      default: begin
        cases_of(test_name, names);
        if (names.size() == 0)
          fail($sformatf("unknown test %s", test_name));
        else
          play_cases(names);
      end
    endcase
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  task automatic finish_run();
    if (figures_enabled && symbols_measured > 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE symbol_cycles %0d", worst_symbol);
    end
    $display("test %s: %0d cycles, %0d beats (%0d differ), %0d register acks, %0d tx words, %0d errors",
             test_name, cycle, beats_total, mismatches, reg_acks, tx_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_data = '0;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_data = '0;
    alloc_valid = 1'b0;
    alloc_last = 1'b0;
    alloc_data = '0;
    out_credit = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    tx_count = '0;
    tx_in = tx_word('0);
    shadow_control = CONTROL_RESET;
    shadow_loop_gain = LOOP_GAIN_RESET;
    shadow_pilot_offset = '0;
    #0.0005;
    hold_credits = (test_name == "registers");
    credit_manual = (test_name == "credit_overflow");
    trickle = 0;
    leak_play = -1;
    still_cycles = 0;
    stall_random = 32'h2545F491 ^ seed;
    test_random = 32'h9E3779B9 ^ (seed * 32'd747796405);
    figures_enabled = !stalls;
    start_resets();
    @(negedge clk);
    run_test();
    finish_run();
  end

endmodule
