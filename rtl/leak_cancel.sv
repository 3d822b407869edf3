// ===========================================================================
// leak_cancel.sv : shared edge slicer, remodulation and leakage subtraction
// ===========================================================================

module leak_cancel
  import zaria_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                    clk,
  input  logic                    reset,

  // estimates and sideband, nine cycles after issue
  input  logic [LANES-1:0][127:0] estimate,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0]        unit_first,
  input  logic [LANES-1:0]        unit_last,
  input  logic [LANES-1:0]        low_edge,
  input  logic [LANES-1:0]        high_edge,
  input  logic [LANES-1:0][1:0]   edge_index,
  input  logic [11:0]             user,
  input  logic [3:0]              mcs,
  input  logic [11:0]             omega,
  input  logic [3:0]              gap,
  // A boundary is recognised by the first tone of its lower side instead
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    boundary_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    cancel_enable,
  input  logic                    symbol_end,
  input  logic                    close,

  // rotated tones, twelve cycles after issue
  input  logic [LANES-1:0][127:0] rotated,

  // bits 23..16 of the lanes' derotation angles, one cycle after issue
  input  logic [LANES-1:0][7:0]   lane_angle,

  // corrected tones, OUTPUT_STAGE cycles after issue, tone_data unregistered
  output logic [LANES-1:0]        tone_valid,
  output logic [LANES-1:0][127:0] tone_data,
  output logic [LANES-1:0]        tone_unit_first,
  output logic [LANES-1:0]        tone_unit_last,
  output logic [11:0]             tone_user,
  output logic                    tone_symbol_end,
  output logic                    tone_close
);

  // -------------------------------------------------------------------------
  // Stages
  // -------------------------------------------------------------------------
  // The six edge tones of a boundary reach the slicer one per cycle, in
  // issue order, so an edge tone waits at most WAIT cycles for its turn and
  // the last one is taken five cycles after the first. A taken tone's
  // estimate enters step 0 of the slicer at stage 10 + wait, its rotated
  // tone is read at step 2, and its leakage is in the sums at step 9. The
  // first victim of a boundary takes its correction from the sums in the
  // cycle after the last source is in, and leaves in the next. The turn of a
  // boundary is loaded when its fourth source, the upper unit's first tone,
  // is at step 0. Its sources read it at step 5, two to seven cycles after
  // the cycle of the load, so one register serves every boundary: the next
  // one loads it at least nine cycles later.
  localparam int WAIT         = (LANES == 1) ? 0 : (LANES == 2) ? 2 : 3;
  localparam int MATCH_STEP   = 2;
  localparam int SUM_STEP     = 9;
  localparam int OUTPUT_STAGE = 12 + 5 + SUM_STEP - MATCH_STEP + 1;

  localparam logic [2:0] CLASS_BPSK  = 3'd0;
  localparam logic [2:0] CLASS_QPSK  = 3'd1;
  localparam logic [2:0] CLASS_16QAM = 3'd2;
  localparam logic [2:0] CLASS_64QAM = 3'd3;
  localparam logic [2:0] CLASS_NONE  = 3'd4;

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------
  function automatic logic signed [15:0] sample(input logic [127:0] word, input int part);
    return signed'(word[16*part +: 16]);
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767)
      result = 16'h7fff;
    else if (value < -18'sd32768)
      result = 16'h8000;
    else
      result = value[15:0];
    return result;
  endfunction

  function automatic logic [2:0] slicer_class(input logic [3:0] code);
    logic [2:0] result;
    case (code)
      4'd0:             result = CLASS_BPSK;
      4'd1, 4'd2:       result = CLASS_QPSK;
      4'd3, 4'd4:       result = CLASS_16QAM;
      4'd5, 4'd6, 4'd7: result = CLASS_64QAM;
      default:          result = CLASS_NONE;
    endcase
    return result;
  endfunction

  // N * value, with N (16384, 11585, 5181 or 2528) written as its signed
  // digits. The class, one-hot in the order BPSK, QPSK, 16-QAM and 64-QAM,
  // selects the shift of each row. A negative row is inverted, and its carry
  // is the same single bit in every class but BPSK.
  function automatic logic [31:0] level_scaled(input logic [3:0] select, input logic signed [19:0] value);
    logic [31:0]      wide;
    logic [5:0][31:0] rows;
    wide = 32'(value);
    rows[0] = ({32{select[0]}} & (wide << 14)) | ({32{select[1]}} & (wide << 13))
            | ({32{select[2]}} & (wide << 12)) | ({32{select[3]}} & (wide << 11));
    rows[1] = ({32{select[1]}} & (wide << 12)) | ({32{select[2]}} & (wide << 10))
            | ({32{select[3]}} & (wide << 9));
    rows[2] = ({32{select[1]}} & ~(wide << 10)) | ({32{select[2]}} & (wide << 6))
            | ({32{select[3]}} & ~(wide << 5));
    rows[3] = ({32{select[1]}} & (wide << 8)) | ({32{select[2]}} & ~(wide << 2));
    rows[4] = ({32{select[1]}} & (wide << 6)) | ({32{select[2]}} & wide);
    rows[5] = {32{select[1]}} & wide;
    return rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + 32'(select[3:1] != 3'b000);
  endfunction

  // Level of one axis: sign(u) * (1 + 2t), or 0
  function automatic logic signed [3:0] axis_level(input logic [2:0] class_code, input logic signed [35:0] value,
                                                   input logic [2:0][33:0] limits, input logic sliced);
    logic [35:0]       magnitude;
    logic [1:0]        steps;
    logic signed [3:0] level;
    magnitude = value[35] ? 36'd0 - value : value;
    steps = 2'd0;
    if (class_code == CLASS_16QAM || class_code == CLASS_64QAM)
      steps = 2'(magnitude >= 36'(limits[0]));
    if (class_code == CLASS_64QAM)
      steps = steps + 2'(magnitude >= 36'(limits[1])) + 2'(magnitude >= 36'(limits[2]));
    level = 4'sd1 + signed'({1'b0, steps, 1'b0});
    if (!sliced || class_code == CLASS_NONE)
      level = 4'sd0;
    else if (value[35])
      level = -level;
    return level;
  endfunction

  // -------------------------------------------------------------------------
  // Sideband and rotated tone delay
  // -------------------------------------------------------------------------
  // The library's registers have only an inverted output, so the delay
  // lines hold their value inverted in every other stage. A stage then
  // takes the output of the one before it without an inverter. A sideband
  // stage is inverted when it lies an odd number of stages before
  // OUTPUT_STAGE, and a rotated tone stage when it lies an odd number after
  // stage 13.
  function automatic logic side_inverted(input int stage);
    return (OUTPUT_STAGE - stage) % 2 == 1;
  endfunction

  logic [LANES-1:0]      valid_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      first_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      last_stage [10:OUTPUT_STAGE];
  logic [1:0]            marker_stage [10:OUTPUT_STAGE];
  logic [11:0]           user_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      victim_stage [10:OUTPUT_STAGE-2];
  logic [LANES-1:0]      low_stage [10:OUTPUT_STAGE-2];
  logic [LANES-1:0][1:0] index_stage [10:OUTPUT_STAGE-2];
  logic [LANES-1:0]      victim_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 10; stage <= OUTPUT_STAGE; stage++) begin
        valid_stage[stage] <= {LANES{side_inverted(stage)}};
        marker_stage[stage] <= {2{side_inverted(stage)}};
      end
    end else begin
      valid_stage[10] <= lane_valid ^ {LANES{side_inverted(10)}};
      marker_stage[10] <= {symbol_end, close} ^ {2{side_inverted(10)}};
      for (int stage = 11; stage <= OUTPUT_STAGE; stage++) begin
        valid_stage[stage] <= ~valid_stage[stage - 1];
        marker_stage[stage] <= ~marker_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_stage[10] <= unit_first ^ {LANES{side_inverted(10)}};
    last_stage[10] <= unit_last ^ {LANES{side_inverted(10)}};
    user_stage[10] <= user ^ {12{side_inverted(10)}};
    for (int stage = 11; stage <= OUTPUT_STAGE; stage++) begin
      first_stage[stage] <= ~first_stage[stage - 1];
      last_stage[stage] <= ~last_stage[stage - 1];
      user_stage[stage] <= ~user_stage[stage - 1];
    end
  end

  // a victim is an edge tone of a symbol with the canceller enabled
  assign victim_in = lane_valid & (low_edge | high_edge) & {LANES{cancel_enable}};

  always_ff @(posedge clk) begin
    victim_stage[10] <= victim_in ^ {LANES{side_inverted(10)}};
    low_stage[10] <= low_edge ^ {LANES{side_inverted(10)}};
    index_stage[10] <= edge_index ^ {(2 * LANES){side_inverted(10)}};
    for (int stage = 11; stage <= OUTPUT_STAGE - 2; stage++) begin
      victim_stage[stage] <= ~victim_stage[stage - 1];
      low_stage[stage] <= ~low_stage[stage - 1];
      index_stage[stage] <= ~index_stage[stage - 1];
    end
  end

  logic [LANES-1:0][127:0] rotated_stage [13:OUTPUT_STAGE];

  always_ff @(posedge clk) begin
    rotated_stage[13] <= rotated;
    for (int stage = 14; stage <= OUTPUT_STAGE; stage++)
      rotated_stage[stage] <= ~rotated_stage[stage - 1];
  end

  // true values at the stages that are read
  logic [LANES-1:0]        victim_out;
  logic [LANES-1:0]        low_out;
  logic [LANES-1:0][1:0]   index_out;
  logic [LANES-1:0][127:0] rotated_out;

  assign victim_out = victim_stage[OUTPUT_STAGE-2] ^ {LANES{side_inverted(OUTPUT_STAGE-2)}};
  assign low_out = low_stage[OUTPUT_STAGE-2] ^ {LANES{side_inverted(OUTPUT_STAGE-2)}};
  assign index_out = index_stage[OUTPUT_STAGE-2] ^ {(2 * LANES){side_inverted(OUTPUT_STAGE-2)}};
  assign rotated_out = rotated_stage[OUTPUT_STAGE] ^ {(128 * LANES){(OUTPUT_STAGE - 13) % 2 == 1}};

  // -------------------------------------------------------------------------
  // Lane angles and the angles of a boundary
  // -------------------------------------------------------------------------
  // The angles are delayed to meet the estimates at stage 9, inverted in
  // every other stage like the other delay lines. The lower unit's last tone
  // and the upper unit's first leave their angles for the turn of the
  // boundary.
  logic [LANES-1:0][7:0] angle_stage [2:9];
  logic [LANES-1:0][7:0] angle_in;
  logic [7:0]            angle_lower;
  logic [7:0]            angle_upper;

  always_ff @(posedge clk) begin
    angle_stage[2] <= lane_angle;
    for (int stage = 3; stage <= 9; stage++)
      angle_stage[stage] <= ~angle_stage[stage - 1];
  end

  assign angle_in = angle_stage[9] ^ {(8 * LANES){(9 - 2) % 2 == 1}};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && high_edge[lane] && edge_index[lane] == 2'd2)
        angle_lower <= angle_in[lane];
      if (lane_valid[lane] && low_edge[lane] && edge_index[lane] == 2'd0)
        angle_upper <= angle_in[lane];
    end
  end

  // -------------------------------------------------------------------------
  // Edge tones waiting for the slicer
  // -------------------------------------------------------------------------
  // Index w holds the tones at stage 9 + w; index 0 is the input itself
  logic [LANES-1:0][127:0] wait_estimate [0:WAIT];
  logic [LANES-1:0]        wait_edge [0:WAIT];
  logic [LANES-1:0]        wait_low [0:WAIT];
  logic [LANES-1:0][1:0]   wait_index [0:WAIT];
  logic [3:0]              wait_mcs [0:WAIT];
  logic [11:0]             wait_omega [0:WAIT];
  logic [3:0]              wait_gap [0:WAIT];
  logic [WAIT:0][LANES-1:0] pick;
  logic [LANES-1:0][127:0]  tone_view [0:WAIT];
  localparam int            WAIT_BITS = 131 * LANES + 20;

  assign wait_estimate[0] = estimate;
  assign wait_edge[0] = lane_valid & (low_edge | high_edge);
  assign wait_low[0] = low_edge;
  assign wait_index[0] = edge_index;
  assign wait_mcs[0] = mcs;
  assign wait_omega[0] = omega;
  assign wait_gap[0] = gap;
  assign tone_view[0] = rotated;

  for (genvar w = 1; w <= WAIT; w++) begin : waits
    assign tone_view[w] = (w % 2 == 1) ? rotated_stage[12 + w] : ~rotated_stage[12 + w];

    always_ff @(posedge clk) begin
      if (reset)
        wait_edge[w] <= '0;
      else
        wait_edge[w] <= wait_edge[w - 1] & ~pick[w - 1];
    end

    // every second wait stage holds its value inverted
    logic [WAIT_BITS-1:0] stored;

    if (w == 1) begin : first
      always_ff @(posedge clk) begin
        stored <= {wait_estimate[0], wait_low[0], wait_index[0], wait_mcs[0], wait_omega[0], wait_gap[0]};
      end
    end else begin : later
      always_ff @(posedge clk) begin
        stored <= ~waits[w - 1].stored;
      end
    end

    assign {wait_estimate[w], wait_low[w], wait_index[w], wait_mcs[w], wait_omega[w], wait_gap[w]}
      = (w % 2 == 0) ? ~stored : stored;
  end

  // oldest first, then the lowest lane
  logic found;

  always_comb begin
    found = 1'b0;
    for (int w = WAIT; w >= 0; w--) begin
      pick[w] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (wait_edge[w][lane] && !found) begin
          pick[w][lane] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // An edge tone never waits longer than WAIT cycles
  always_ff @(posedge clk) begin
    if (!reset)
      assert ((wait_edge[WAIT] & ~pick[WAIT]) == '0);
  end

  // -------------------------------------------------------------------------
  // Slicer steps 0 and 1: the picked tone
  // -------------------------------------------------------------------------
  // Step 0 holds the picked tone. The side is 1 for the upper unit's first
  // three tones, and the first tone of the lower side opens a boundary.
  logic                      step_valid [0:SUM_STEP-1];
  logic                      step_side [0:SUM_STEP-1];
  logic                      step_open [0:SUM_STEP-1];
  logic [1:0]                step_index [0:4];
  logic [2:0]                step_class [0:6];
  logic [11:0]               step_omega [0:6];
  logic [3:0]                step_gap [0:4];
  logic [127:0]              step_estimate [0:5];
  logic [127:0]              estimate_stored [0:5];
  logic [WAIT:0][LANES-1:0]  step_pick [0:1];
  logic [127:0]              picked_estimate;
  logic                      picked_low;
  logic [1:0]                picked_index;
  logic [3:0]                picked_mcs;
  logic [11:0]               picked_omega;
  logic [3:0]                picked_gap;

  always_comb begin
    picked_estimate = '0;
    picked_low = 1'b0;
    picked_index = '0;
    picked_mcs = '0;
    picked_omega = '0;
    picked_gap = '0;
    for (int w = 0; w <= WAIT; w++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick[w][lane]) begin
          picked_estimate = picked_estimate | wait_estimate[w][lane];
          picked_low = picked_low | wait_low[w][lane];
          picked_index = picked_index | wait_index[w][lane];
          picked_mcs = picked_mcs | wait_mcs[w];
          picked_omega = picked_omega | wait_omega[w];
          picked_gap = picked_gap | wait_gap[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int step = 0; step < SUM_STEP; step++)
        step_valid[step] <= 1'b0;
    end else begin
      step_valid[0] <= found;
      for (int step = 1; step < SUM_STEP; step++)
        step_valid[step] <= step_valid[step - 1];
    end
  end

  always_ff @(posedge clk) begin
    step_side[0] <= picked_low;
    step_open[0] <= !picked_low && picked_index == 2'd0;
    step_index[0] <= picked_index;
    step_class[0] <= slicer_class(picked_mcs);
    step_omega[0] <= picked_omega;
    step_gap[0] <= picked_gap;
    estimate_stored[0] <= ~picked_estimate;
    step_pick[0] <= pick;
    step_pick[1] <= step_pick[0];
    for (int step = 1; step < SUM_STEP; step++) begin
      step_side[step] <= step_side[step - 1];
      step_open[step] <= step_open[step - 1];
    end
    for (int step = 1; step <= 4; step++) begin
      step_index[step] <= step_index[step - 1];
      step_gap[step] <= step_gap[step - 1];
    end
    for (int step = 1; step <= 6; step++)
      step_omega[step] <= step_omega[step - 1];
    for (int step = 1; step <= 5; step++)
      estimate_stored[step] <= ~estimate_stored[step - 1];
    for (int step = 1; step <= 6; step++)
      step_class[step] <= step_class[step - 1];
  end

  // Like the delay lines, the estimate is held inverted at every other step
  always_comb begin
    for (int step = 0; step <= 5; step++)
      step_estimate[step] = estimate_stored[step] ^ {128{step % 2 == 0}};
  end

  // The rotated tone is read at step 2, three cycles after the pick
  logic [WAIT:0][LANES-1:0] match_select;

  always_ff @(posedge clk) begin
    match_select <= step_pick[1];
  end

  // -------------------------------------------------------------------------
  // Turn of the boundary, step 0
  // -------------------------------------------------------------------------
  // The turn psi = upper angle - lower angle is the lower unit's correction
  // less the upper unit's, in 2^-8 turn. Its c and s (32 for 1) come from a
  // quarter-wave table as three radix-4 digits each for step 5, one copy
  // for each antenna to keep the fanout low. A quadrant that negates c or s
  // inverts the signs of its digits.
  function automatic logic [2:0][2:0] turn_digits(input logic [5:0] magnitude, input logic flip);
    logic [6:0]      bits;
    logic [2:0][2:0] digits;
    logic            one;
    logic            two;
    bits = {1'b0, magnitude[4:0], 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] ^ bits[2*digit+1]) & !one;
      digits[digit] = {bits[2*digit+2] ^ flip, two, one};
    end
    // 32 is one digit of 2 at weight 16
    if (magnitude[5])
      digits = {{flip, 2'b10}, {flip, 2'b00}, {flip, 2'b00}};
    return digits;
  endfunction

  logic            turn_load;
  logic [7:0]      turn;
  logic [5:0]      turn_near;
  logic [5:0]      turn_far;
  logic [2:0][2:0] next_cosine;
  logic [2:0][2:0] next_sine;
  logic [3:0][2:0] cosine_one;
  logic [3:0][2:0] cosine_two;
  logic [3:0][2:0] cosine_negative;
  logic [3:0][2:0] sine_one;
  logic [3:0][2:0] sine_two;
  logic [3:0][2:0] sine_negative;

  assign turn_load = step_valid[0] && step_side[0] && step_index[0] == 2'd0;
  assign turn = angle_upper - angle_lower;
  assign turn_near = TURN_COSINE[7'(turn[5:0])];
  assign turn_far = TURN_COSINE[7'd64 - 7'(turn[5:0])];
  assign next_cosine = turn_digits(turn[6] ? turn_far : turn_near, turn[7] ^ turn[6]);
  assign next_sine = turn_digits(turn[6] ? turn_near : turn_far, turn[7]);

  always_ff @(posedge clk) begin
    if (turn_load) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int digit = 0; digit < 3; digit++) begin
          {cosine_negative[antenna][digit], cosine_two[antenna][digit], cosine_one[antenna][digit]}
            <= next_cosine[digit];
          {sine_negative[antenna][digit], sine_two[antenna][digit], sine_one[antenna][digit]} <= next_sine[digit];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Estimate power P and the slicer thresholds, steps 2 to 4
  // -------------------------------------------------------------------------
  // The three 64-QAM constants are 1, 2 and 3 times THRESHOLD_64QAM_1, so
  // the second threshold is the first one shifted, with one more bit below
  // it. Only 64-QAM reads the second and third thresholds, and the top bit
  // of the first one is then always 0.
  localparam logic [15:0] THRESHOLD_64QAM_3X = 16'(3 * THRESHOLD_64QAM_1);

  logic [7:0][30:0] square;
  logic [33:0]      power;
  logic [33:0]      power_16qam;
  logic [34:0]      power_64qam;
  logic [33:0]      power_64qam_3x;
  logic [33:0]      threshold_first;
  logic             threshold_second_low;
  logic [33:0]      threshold_third;
  logic [2:0][33:0] threshold;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++)
      square[part] <= 31'(sample(step_estimate[2], part) * sample(step_estimate[2], part));
  end

  always_ff @(posedge clk) begin
    power <= 34'(square[0]) + 34'(square[1]) + 34'(square[2]) + 34'(square[3])
           + 34'(square[4]) + 34'(square[5]) + 34'(square[6]) + 34'(square[7]);
  end

  // (P * K) >> 16, and one bit more for the first 64-QAM threshold
  assign power_16qam = 34'((50'(power) * 50'(THRESHOLD_16QAM)) >> 16);
  assign power_64qam = 35'((50'(power) * 50'(THRESHOLD_64QAM_1)) >> 15);
  assign power_64qam_3x = 34'((50'(power) * 50'(THRESHOLD_64QAM_3X)) >> 16);

  always_ff @(posedge clk) begin
    threshold_first <= (step_class[4] == CLASS_16QAM) ? power_16qam : power_64qam[34:1];
    threshold_second_low <= power_64qam[0];
    threshold_third <= power_64qam_3x;
  end

  assign threshold[0] = threshold_first;
  assign threshold[1] = {threshold_first[32:0], threshold_second_low};
  assign threshold[2] = threshold_third;

  // -------------------------------------------------------------------------
  // Matched output m = sum conj(H) * Y', steps 2 to 4
  // -------------------------------------------------------------------------
  // Three products per antenna: p1 = yI (hI - hQ), p2 = hI (yQ - yI) and
  // p3 = hQ (yI + yQ) give mI = p1 + p3 and mQ = p1 + p2. Each product is
  // split on its rotated operand into the low byte (unsigned) and the rest
  // (signed), so that a step holds half of the multiply.
  logic [127:0]           match_select_tone;
  logic [3:0][2:0][16:0]  match_operand;
  logic [3:0][16:0]       estimate_difference;
  logic [3:0][2:0][1:0][25:0] match_part;
  logic signed [35:0]     match_i;
  logic signed [35:0]     match_q;

  always_comb begin
    match_select_tone = '0;
    for (int w = 0; w <= WAIT; w++)
      for (int lane = 0; lane < LANES; lane++)
        if (match_select[w][lane])
          match_select_tone = match_select_tone | tone_view[w][lane];
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      match_operand[antenna][0] <= 17'(sample(match_select_tone, 2*antenna));
      match_operand[antenna][1] <= 17'(sample(match_select_tone, 2*antenna+1)) - 17'(sample(match_select_tone, 2*antenna));
      match_operand[antenna][2] <= 17'(sample(match_select_tone, 2*antenna)) + 17'(sample(match_select_tone, 2*antenna+1));
      estimate_difference[antenna] <= 17'(sample(step_estimate[2], 2*antenna)) - 17'(sample(step_estimate[2], 2*antenna+1));
    end
  end

  function automatic logic signed [9:0] operand_part(input logic [16:0] value, input logic high);
    logic signed [9:0] result;
    if (high)
      result = 10'(signed'(value[16:8]));
    else
      result = signed'({2'b0, value[7:0]});
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int half = 0; half < 2; half++) begin
        match_part[antenna][0][half] <= 26'(signed'(estimate_difference[antenna])
                                            * operand_part(match_operand[antenna][0], half[0]));
        match_part[antenna][1][half] <= 26'(sample(step_estimate[3], 2*antenna)
                                            * operand_part(match_operand[antenna][1], half[0]));
        match_part[antenna][2][half] <= 26'(sample(step_estimate[3], 2*antenna+1)
                                            * operand_part(match_operand[antenna][2], half[0]));
      end
    end
  end

  // Each output is one sum of the halves of its two products
  function automatic logic signed [35:0] product_term(input logic [1:0][25:0] halves);
    return (36'(signed'(halves[1])) <<< 8) + 36'(signed'(halves[0]));
  endfunction

  logic signed [35:0] match_sum_i;
  logic signed [35:0] match_sum_q;

  always_comb begin
    match_sum_i = 36'sd0;
    match_sum_q = 36'sd0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      match_sum_i = match_sum_i + product_term(match_part[antenna][0]) + product_term(match_part[antenna][2]);
      match_sum_q = match_sum_q + product_term(match_part[antenna][0]) + product_term(match_part[antenna][1]);
    end
  end

  always_ff @(posedge clk) begin
    match_i <= match_sum_i;
    match_q <= match_sum_q;
  end

  // -------------------------------------------------------------------------
  // Decisions, step 5
  // -------------------------------------------------------------------------
  logic signed [3:0] level_i;
  logic signed [3:0] level_q;
  logic signed [3:0] decision_i;
  logic signed [3:0] decision_q;

  assign level_i = axis_level(step_class[5], match_i, threshold, 1'b1);
  assign level_q = axis_level(step_class[5], match_q, threshold, step_class[5] != CLASS_BPSK);

  always_ff @(posedge clk) begin
    decision_i <= level_i;
    decision_q <= level_q;
  end

  // -------------------------------------------------------------------------
  // Turned estimate H' = (H * (c + js)) >>> 5, step 5
  // -------------------------------------------------------------------------
  // A source in the upper unit takes s negated. Each output is one sum of six
  // rows, three from the digits of c and three from those of s. A row is a
  // 17-bit signed multiple of a sample, inverted for a negative digit, with
  // its sign bit inverted as in the leakage rows below. |H'| stays below
  // 47,154, so the sum fits 22 bits and H' 17.
  localparam logic [21:0] TURN_SIGNS = 22'h2A0000;

  function automatic logic [2:0][21:0] turn_rows(input logic signed [15:0] value, input logic [2:0] one,
                                                 input logic [2:0] two, input logic [2:0] negative);
    logic [16:0]      wide;
    logic [16:0]      row;
    logic [2:0][21:0] rows;
    wide = 17'(value);
    for (int digit = 0; digit < 3; digit++) begin
      row = (({17{one[digit]}} & wide) | ({17{two[digit]}} & (wide << 1))) ^ {17{negative[digit]}};
      rows[digit] = 22'({!row[16], row[15:0]}) << (2 * digit);
    end
    return rows;
  endfunction

  // the carries of two products' negative digits, at bits 2d and 2d + 1
  function automatic logic [21:0] turn_carries(input logic [2:0] first, input logic [2:0] second);
    logic [21:0] carries;
    carries = 22'd0 - TURN_SIGNS;
    for (int digit = 0; digit < 3; digit++) begin
      carries[2 * digit] = first[digit] ^ second[digit];
      carries[2 * digit + 1] = first[digit] & second[digit];
    end
    return carries;
  endfunction

  logic [3:0][2:0]       source_sine_negative;
  logic [3:0][2:0][21:0] i_cosine;
  logic [3:0][2:0][21:0] q_sine;
  logic [3:0][2:0][21:0] i_sine;
  logic [3:0][2:0][21:0] q_cosine;
  logic [7:0][21:0]      turned_sum;
  logic [7:0][16:0]      turned;

  assign source_sine_negative = sine_negative ^ {12{step_side[5]}};

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      i_cosine[antenna] = turn_rows(sample(step_estimate[5], 2*antenna), cosine_one[antenna], cosine_two[antenna],
                                    cosine_negative[antenna]);
      q_sine[antenna] = turn_rows(sample(step_estimate[5], 2*antenna+1), sine_one[antenna], sine_two[antenna],
                                  ~source_sine_negative[antenna]);
      i_sine[antenna] = turn_rows(sample(step_estimate[5], 2*antenna), sine_one[antenna], sine_two[antenna],
                                  source_sine_negative[antenna]);
      q_cosine[antenna] = turn_rows(sample(step_estimate[5], 2*antenna+1), cosine_one[antenna], cosine_two[antenna],
                                    cosine_negative[antenna]);
      turned_sum[2*antenna] = turn_carries(cosine_negative[antenna], ~source_sine_negative[antenna]);
      turned_sum[2*antenna+1] = turn_carries(source_sine_negative[antenna], cosine_negative[antenna]);
      for (int digit = 0; digit < 3; digit++) begin
        turned_sum[2*antenna] = turned_sum[2*antenna] + i_cosine[antenna][digit] + q_sine[antenna][digit];
        turned_sum[2*antenna+1] = turned_sum[2*antenna+1] + i_sine[antenna][digit] + q_cosine[antenna][digit];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++)
      turned[part] <= turned_sum[part][21:5];
  end

  // -------------------------------------------------------------------------
  // Remodulation r = (N * H' * d) >>> 14, steps 6 and 7
  // -------------------------------------------------------------------------
  // H' * d is formed first and scaled by N in the next step. Both products
  // are exact, so the order does not change r.
  logic [7:0][19:0] level_sum;
  logic [7:0][3:0]  scale_select;
  logic [7:0][31:0] level_scaled_sum;
  logic [7:0][17:0] remodulated;

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      level_sum[2*antenna] <= 20'(signed'(turned[2*antenna]) * decision_i)
                            - 20'(signed'(turned[2*antenna+1]) * decision_q);
      level_sum[2*antenna+1] <= 20'(signed'(turned[2*antenna]) * decision_q)
                              + 20'(signed'(turned[2*antenna+1]) * decision_i);
    end
  end

  // one copy of the class per sample, to keep the fanout low
  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      scale_select[part][0] <= step_class[6] == CLASS_BPSK;
      scale_select[part][1] <= step_class[6] == CLASS_QPSK;
      scale_select[part][2] <= step_class[6] == CLASS_16QAM;
      scale_select[part][3] <= step_class[6] == CLASS_64QAM;
    end
  end

  always_comb begin
    for (int part = 0; part < 8; part++)
      level_scaled_sum[part] = level_scaled(scale_select[part], signed'(level_sum[part]));
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++)
      remodulated[part] <= level_scaled_sum[part][31:14];
  end

  // -------------------------------------------------------------------------
  // Leakage taps g = sign(j - k) * ((omega * G(|j - k|)) >>> 18), steps 4 to 7
  // -------------------------------------------------------------------------
  // Each source feeds the three edge tones of the other side, and both
  // samples of a victim take the same real tap.
  logic [2:0][3:0]   distance;
  logic [2:0][14:0]  tap_scale;
  logic [2:0][9:0]   tap;
  logic [2:0][4:0]   gain_one;
  logic [2:0][4:0]   gain_two;
  logic [2:0][4:0]   gain_negative;

  always_ff @(posedge clk) begin
    for (int victim = 0; victim < 3; victim++) begin
      if (step_side[4])
        distance[victim] <= step_gap[4] + 4'(step_index[4]) + 4'd2 - 4'(victim);
      else
        distance[victim] <= step_gap[4] + 4'(victim) + 4'd2 - 4'(step_index[4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int victim = 0; victim < 3; victim++)
      tap_scale[victim] <= LEAK_TAP[distance[victim] - 4'd1];
  end

  // |omega| is at most 2^11 and G below 2^15, so the tap lies in -205 to
  // 204 and fits 10 bits
  always_ff @(posedge clk) begin
    for (int victim = 0; victim < 3; victim++)
      tap[victim] <= 10'((28'(signed'(step_omega[6])) * 28'(signed'({1'b0, tap_scale[victim]}))) >>> 18);
  end

  // The tap is kept as radix-4 digits, so that the leakage product needs no
  // encoder in its step. The digits are those of g, which is the tap negated
  // for a victim above its source.
  logic [10:0] tap_bits [3];

  always_comb begin
    for (int victim = 0; victim < 3; victim++)
      tap_bits[victim] = {tap[victim], 1'b0};
  end

  always_ff @(posedge clk) begin
    for (int victim = 0; victim < 3; victim++) begin
      for (int digit = 0; digit < 5; digit++) begin
        gain_one[victim][digit] <= tap_bits[victim][2*digit+1] ^ tap_bits[victim][2*digit];
        gain_two[victim][digit] <= (tap_bits[victim][2*digit+2] ^ tap_bits[victim][2*digit+1])
                                 & !(tap_bits[victim][2*digit+1] ^ tap_bits[victim][2*digit]);
        gain_negative[victim][digit] <= tap_bits[victim][2*digit+2] ^ !step_side[7];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Leakage products and sums, step 8
  // -------------------------------------------------------------------------
  // Rows of g * r from the digits of g. A row is a 19-bit signed multiple
  // of r, inverted for a negative digit. Its sign bit is inverted and a
  // constant row takes back the weight that this adds, so that no row is
  // sign-extended. The constant row also holds each negative digit's carry.
  localparam logic [27:0] ROW_SIGNS = 28'h5540000;

  function automatic logic [5:0][27:0] leakage_rows(input logic [17:0] value, input logic [4:0] one,
                                                    input logic [4:0] two, input logic [4:0] negative);
    logic [18:0]      wide;
    logic [18:0]      row;
    logic [5:0][27:0] rows;
    wide = 19'(signed'(value));
    rows[5] = 28'd0 - ROW_SIGNS;
    for (int digit = 0; digit < 5; digit++) begin
      row = (({19{one[digit]}} & wide) | ({19{two[digit]}} & (wide << 1))) ^ {19{negative[digit]}};
      rows[digit] = 28'({!row[18], row[17:0]}) << (2 * digit);
      rows[5][2 * digit] = negative[digit];
    end
    return rows;
  endfunction

  logic [5:0][27:0] leakage [3][8];

  always_comb begin
    for (int victim = 0; victim < 3; victim++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        leakage[victim][2*antenna] = leakage_rows(remodulated[2*antenna], gain_one[victim], gain_two[victim],
                                                  gain_negative[victim]);
        leakage[victim][2*antenna+1] = leakage_rows(remodulated[2*antenna+1], gain_one[victim], gain_two[victim],
                                                    gain_negative[victim]);
      end
    end
  end

  // The first source of a boundary starts both sides' sums from the rounding
  // constant, so a source that was never issued adds nothing. One set of
  // sums serves every boundary, because the next boundary opens them at
  // least nine cycles later, after the last victim has taken its correction.
  localparam logic [27:0] ROUNDING = 28'd16384;

  logic [1:0][2:0][7:0][27:0] leakage_sum;
  logic [2:0][7:0][27:0]      next_sum;
  logic                       target;

  assign target = !step_side[8];

  always_comb begin
    for (int victim = 0; victim < 3; victim++) begin
      for (int part = 0; part < 8; part++) begin
        next_sum[victim][part] = step_open[8] ? ROUNDING : leakage_sum[target][victim][part];
        for (int row = 0; row < 6; row++)
          next_sum[victim][part] = next_sum[victim][part] + leakage[victim][part][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[8]) begin
      for (int victim = 0; victim < 3; victim++) begin
        for (int part = 0; part < 8; part++) begin
          leakage_sum[target][victim][part] <= next_sum[victim][part];
          if (step_open[8])
            leakage_sum[!target][victim][part] <= ROUNDING;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Subtraction
  // -------------------------------------------------------------------------
  logic [LANES-1:0][1:0][2:0]  correction_select;
  logic [LANES-1:0][7:0][12:0] correction;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      correction_select[lane] <= '0;
      if (victim_out[lane])
        correction_select[lane][low_out[lane]][index_out[lane]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 8; part++) begin
        correction[lane][part] <= '0;
        for (int side = 0; side < 2; side++)
          for (int victim = 0; victim < 3; victim++)
            if (correction_select[lane][side][victim])
              correction[lane][part] <= leakage_sum[side][victim][part][27:15];
      end
    end
  end

  // The subtraction feeds the packer's beat register directly
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 8; part++)
        tone_data[lane][16*part +: 16] = saturate_16(18'(sample(rotated_out[lane], part))
                                                     - 18'(signed'(correction[lane][part])));
  end

  assign tone_valid = valid_stage[OUTPUT_STAGE] ^ {LANES{side_inverted(OUTPUT_STAGE)}};
  assign tone_unit_first = first_stage[OUTPUT_STAGE] ^ {LANES{side_inverted(OUTPUT_STAGE)}};
  assign tone_unit_last = last_stage[OUTPUT_STAGE] ^ {LANES{side_inverted(OUTPUT_STAGE)}};
  assign tone_user = user_stage[OUTPUT_STAGE] ^ {12{side_inverted(OUTPUT_STAGE)}};
  assign {tone_symbol_end, tone_close} = marker_stage[OUTPUT_STAGE] ^ {2{side_inverted(OUTPUT_STAGE)}};

endmodule
