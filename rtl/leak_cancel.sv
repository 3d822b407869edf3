// ===========================================================================
// leak_cancel.sv : edge slicer, remodulation and leakage subtraction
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
  input  logic [11:0]             neighbour_omega,
  input  logic [3:0]              gap,
  input  logic                    boundary_id,
  input  logic                    cancel_enable,
  input  logic                    symbol_end,
  input  logic                    close,

  // rotated tones, twelve cycles after issue
  input  logic [LANES-1:0][127:0] rotated,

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
  // Stages, counted in cycles from issue
  // -------------------------------------------------------------------------
  // SPAN is the most cycles between the first and the last of a boundary's
  // six edge tones. A victim is taken at VICTIM_STAGE, when the last source
  // of its boundary has passed the remodulation at stage 16.
  localparam int SPAN         = (LANES == 1) ? 5 : (LANES == 2) ? 3 : 2;
  localparam int VICTIM_STAGE = 17 + SPAN;
  localparam int OUTPUT_STAGE = VICTIM_STAGE + 2;

  localparam logic [2:0] CLASS_BPSK  = 3'd0;
  localparam logic [2:0] CLASS_QPSK  = 3'd1;
  localparam logic [2:0] CLASS_16QAM = 3'd2;
  localparam logic [2:0] CLASS_64QAM = 3'd3;
  localparam logic [2:0] CLASS_NONE  = 3'd4;

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------
  function automatic logic signed [15:0] sample(input logic [127:0] word, input int antenna, input int axis);
    return signed'(word[32*antenna + 16*axis +: 16]);
  endfunction

  // Multipliers are split on their second operand into six, six and four
  // bits, so that each stage holds a third of a 16 x 16 product
  function automatic logic signed [6:0] operand_part(input logic [15:0] value, input int part);
    logic signed [6:0] result;
    if (part == 0)
      result = signed'({1'b0, value[5:0]});
    else if (part == 1)
      result = signed'({1'b0, value[11:6]});
    else
      result = 7'(signed'(value[15:12]));
    return result;
  endfunction

  function automatic logic signed [33:0] whole_product(input logic [2:0][22:0] parts);
    return (34'(signed'(parts[2])) <<< 12) + (34'(signed'(parts[1])) <<< 6) + 34'(signed'(parts[0]));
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

  function automatic logic [14:0] class_level(input logic [2:0] class_code);
    logic [14:0] result;
    case (class_code)
      CLASS_BPSK:  result = LEVEL_BPSK;
      CLASS_QPSK:  result = LEVEL_QPSK;
      CLASS_16QAM: result = LEVEL_16QAM;
      CLASS_64QAM: result = LEVEL_64QAM;
      default:     result = 15'd0;
    endcase
    return result;
  endfunction

  // Level of one axis: sign(u) * (1 + 2t), or 0
  function automatic logic signed [3:0] axis_level(input logic [2:0] class_code, input logic negative,
                                                   input logic [1:0] steps, input logic sliced);
    logic signed [3:0] magnitude;
    magnitude = 4'sd1 + signed'({1'b0, steps, 1'b0});
    if (!sliced)
      return 4'sd0;
    else if (class_code == CLASS_NONE)
      return 4'sd0;
    else if (negative)
      return -magnitude;
    else
      return magnitude;
  endfunction

  // -------------------------------------------------------------------------
  // Sideband delay
  // -------------------------------------------------------------------------
  logic [LANES-1:0]      valid_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      first_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      last_stage [10:OUTPUT_STAGE];
  logic [1:0]            marker_stage [10:OUTPUT_STAGE];
  logic [11:0]           user_stage [10:OUTPUT_STAGE];
  logic [LANES-1:0]      low_stage [10:VICTIM_STAGE];
  logic [LANES-1:0]      high_stage [10:VICTIM_STAGE];
  logic [LANES-1:0][1:0] index_stage [10:VICTIM_STAGE];
  logic                  boundary_stage [10:VICTIM_STAGE];
  logic                  cancel_stage [10:VICTIM_STAGE];
  logic [2:0]            class_stage [10:15];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 10; stage <= OUTPUT_STAGE; stage++) begin
        valid_stage[stage] <= '0;
        marker_stage[stage] <= '0;
      end
    end else begin
      valid_stage[10] <= lane_valid;
      marker_stage[10] <= {symbol_end, close};
      for (int stage = 11; stage <= OUTPUT_STAGE; stage++) begin
        valid_stage[stage] <= valid_stage[stage - 1];
        marker_stage[stage] <= marker_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_stage[10] <= unit_first;
    last_stage[10] <= unit_last;
    user_stage[10] <= user;
    for (int stage = 11; stage <= OUTPUT_STAGE; stage++) begin
      first_stage[stage] <= first_stage[stage - 1];
      last_stage[stage] <= last_stage[stage - 1];
      user_stage[stage] <= user_stage[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    low_stage[10] <= low_edge & lane_valid;
    high_stage[10] <= high_edge & lane_valid;
    index_stage[10] <= edge_index;
    boundary_stage[10] <= boundary_id;
    cancel_stage[10] <= cancel_enable;
    for (int stage = 11; stage <= VICTIM_STAGE; stage++) begin
      low_stage[stage] <= low_stage[stage - 1];
      high_stage[stage] <= high_stage[stage - 1];
      index_stage[stage] <= index_stage[stage - 1];
      boundary_stage[stage] <= boundary_stage[stage - 1];
      cancel_stage[stage] <= cancel_stage[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    class_stage[10] <= slicer_class(mcs);
    for (int stage = 11; stage <= 15; stage++)
      class_stage[stage] <= class_stage[stage - 1];
  end

  // -------------------------------------------------------------------------
  // Leakage taps: g = sign(k - j) * ((delta * G(|k - j|)) >>> 18)
  // -------------------------------------------------------------------------
  logic signed [12:0]            delta;
  logic [LANES-1:0][2:0][3:0]    distance;
  logic [LANES-1:0][2:0][20:0]   tap_low;
  logic [LANES-1:0][2:0][20:0]   tap_high;
  logic [LANES-1:0]              tap_negative;
  logic [LANES-1:0][2:0][11:0]   tap_stage [12:VICTIM_STAGE];

  always_ff @(posedge clk) begin
    delta <= 13'(signed'(neighbour_omega)) - 13'(signed'(omega));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < 3; source++) begin
        if (high_edge[lane])
          distance[lane][source] <= gap + 4'(source) + 4'd2 - 4'(edge_index[lane]);
        else
          distance[lane][source] <= gap + 4'(edge_index[lane]) + 4'd2 - 4'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < 3; source++) begin
        tap_low[lane][source] <= 21'(delta * signed'({1'b0, LEAK_TAP[distance[lane][source] - 4'd1][7:0]}));
        tap_high[lane][source] <= 21'(delta * signed'({1'b0, LEAK_TAP[distance[lane][source] - 4'd1][15:8]}));
      end
    end
    tap_negative <= high_stage[10];
  end

  logic signed [28:0] tap_product [LANES][3];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int source = 0; source < 3; source++)
        tap_product[lane][source] = (29'(signed'(tap_high[lane][source])) <<< 8)
                                    + 29'(signed'(tap_low[lane][source]));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < 3; source++) begin
        if (tap_negative[lane])
          tap_stage[12][lane][source] <= 12'sd0 - 12'(tap_product[lane][source] >>> 18);
        else
          tap_stage[12][lane][source] <= 12'(tap_product[lane][source] >>> 18);
      end
    end
    for (int stage = 13; stage <= VICTIM_STAGE; stage++)
      tap_stage[stage] <= tap_stage[stage - 1];
  end

  // -------------------------------------------------------------------------
  // Estimate delay
  // -------------------------------------------------------------------------
  logic [LANES-1:0][127:0] estimate_stage [10:13];

  always_ff @(posedge clk) begin
    estimate_stage[10] <= estimate;
    for (int stage = 11; stage <= 13; stage++)
      estimate_stage[stage] <= estimate_stage[stage - 1];
  end

  // -------------------------------------------------------------------------
  // Estimate power P and the slicer thresholds
  // -------------------------------------------------------------------------
  logic [LANES-1:0][7:0][2:0][22:0] square;
  logic [LANES-1:0][3:0][32:0] antenna_power;
  logic [LANES-1:0][33:0]      power;
  logic [LANES-1:0][1:0][41:0] threshold_low;
  logic [LANES-1:0][1:0][41:0] threshold_high;
  logic [LANES-1:0][33:0]      threshold_16qam;
  logic [LANES-1:0][49:0]      power_64qam;
  logic [LANES-1:0][3:0][33:0] threshold_late;

  // The three 64-QAM constants are 1, 2 and 3 times THRESHOLD_64QAM_1, so
  // one product gives all three thresholds exactly
  localparam logic [15:0] THRESHOLD_CONSTANT [2] = '{THRESHOLD_16QAM, THRESHOLD_64QAM_1};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 8; part++)
        for (int third = 0; third < 3; third++)
          square[lane][part][third] <= sample(estimate[lane], part / 2, part % 2)
                                       * operand_part(estimate[lane][16*part +: 16], third);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int antenna = 0; antenna < 4; antenna++)
        antenna_power[lane][antenna] <= 33'(whole_product(square[lane][2*antenna])
                                          + whole_product(square[lane][2*antenna+1]));
      power[lane] <= 34'(antenna_power[lane][0]) + 34'(antenna_power[lane][1])
                   + 34'(antenna_power[lane][2]) + 34'(antenna_power[lane][3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level < 2; level++) begin
        threshold_low[lane][level] <= 42'(power[lane]) * 42'(THRESHOLD_CONSTANT[level][7:0]);
        threshold_high[lane][level] <= 42'(power[lane]) * 42'(THRESHOLD_CONSTANT[level][15:8]);
      end
    end
  end

  logic [49:0] threshold_sum [LANES][2];
  logic [51:0] power_64qam_triple [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int level = 0; level < 2; level++)
        threshold_sum[lane][level] = (50'(threshold_high[lane][level]) << 8) + 50'(threshold_low[lane][level]);
      power_64qam_triple[lane] = (52'(power_64qam[lane]) << 1) + 52'(power_64qam[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      threshold_16qam[lane] <= threshold_sum[lane][0][49:16];
      power_64qam[lane] <= threshold_sum[lane][1];
      threshold_late[lane][0] <= threshold_16qam[lane];
      threshold_late[lane][1] <= power_64qam[lane][49:16];
      threshold_late[lane][2] <= power_64qam[lane][48:15];
      threshold_late[lane][3] <= power_64qam_triple[lane][49:16];
    end
  end

  // -------------------------------------------------------------------------
  // Matched output m = sum conj(H) * Y'
  // -------------------------------------------------------------------------
  logic [LANES-1:0][3:0][3:0][2:0][22:0] match_part;
  logic [LANES-1:0][3:0][33:0]            match_antenna_i;
  logic [LANES-1:0][3:0][33:0]            match_antenna_q;
  logic [LANES-1:0][35:0]                 match_i;
  logic [LANES-1:0][35:0]                 match_q;
  logic [LANES-1:0][35:0]                 match_i_negated;
  logic [LANES-1:0][35:0]                 match_q_negated;

  // product order: HI*YI, HQ*YQ, HI*YQ, HQ*YI
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int antenna = 0; antenna < 4; antenna++)
        for (int product = 0; product < 4; product++)
          for (int third = 0; third < 3; third++)
            match_part[lane][antenna][product][third] <=
              sample(estimate_stage[12][lane], antenna, (product == 1 || product == 3) ? 1 : 0)
              * operand_part(rotated[lane][32*antenna + 16*((product == 1 || product == 2) ? 1 : 0) +: 16], third);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        match_antenna_i[lane][antenna] <= whole_product(match_part[lane][antenna][0])
                                        + whole_product(match_part[lane][antenna][1]);
        match_antenna_q[lane][antenna] <= whole_product(match_part[lane][antenna][2])
                                        - whole_product(match_part[lane][antenna][3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      match_i[lane] <= 36'(signed'(match_antenna_i[lane][0])) + 36'(signed'(match_antenna_i[lane][1]))
                     + 36'(signed'(match_antenna_i[lane][2])) + 36'(signed'(match_antenna_i[lane][3]));
      match_q[lane] <= 36'(signed'(match_antenna_q[lane][0])) + 36'(signed'(match_antenna_q[lane][1]))
                     + 36'(signed'(match_antenna_q[lane][2])) + 36'(signed'(match_antenna_q[lane][3]));
      match_i_negated[lane] <= 36'sd0 - 36'(signed'(match_antenna_i[lane][0])) - 36'(signed'(match_antenna_i[lane][1]))
                             - 36'(signed'(match_antenna_i[lane][2])) - 36'(signed'(match_antenna_i[lane][3]));
      match_q_negated[lane] <= 36'sd0 - 36'(signed'(match_antenna_q[lane][0])) - 36'(signed'(match_antenna_q[lane][1]))
                             - 36'(signed'(match_antenna_q[lane][2])) - 36'(signed'(match_antenna_q[lane][3]));
    end
  end

  // -------------------------------------------------------------------------
  // Decisions
  // -------------------------------------------------------------------------
  logic [LANES-1:0][3:0] decision_i;
  logic [LANES-1:0][3:0] decision_q;

  function automatic logic [1:0] threshold_steps(input logic [2:0] class_code, input logic [35:0] magnitude,
                                                 input logic [3:0][33:0] limits);
    logic [1:0] steps;
    steps = 2'd0;
    if (class_code == CLASS_16QAM) begin
      if (magnitude >= 36'(limits[0]))
        steps = 2'd1;
    end else if (class_code == CLASS_64QAM) begin
      if (magnitude >= 36'(limits[3]))
        steps = 2'd3;
      else if (magnitude >= 36'(limits[2]))
        steps = 2'd2;
      else if (magnitude >= 36'(limits[1]))
        steps = 2'd1;
    end
    return steps;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      decision_i[lane] <= axis_level(class_stage[15], match_i[lane][35],
                                     threshold_steps(class_stage[15],
                                                     match_i[lane][35] ? match_i_negated[lane] : match_i[lane],
                                                     threshold_late[lane]),
                                     1'b1);
      decision_q[lane] <= axis_level(class_stage[15], match_q[lane][35],
                                     threshold_steps(class_stage[15],
                                                     match_q[lane][35] ? match_q_negated[lane] : match_q[lane],
                                                     threshold_late[lane]),
                                     class_stage[15] != CLASS_BPSK);
    end
  end

  // -------------------------------------------------------------------------
  // Remodulation through the estimate: H * N, then r = (H N d) >>> 14
  // -------------------------------------------------------------------------
  // H * N and its odd multiples are ready with the decision, so the
  // remodulation is a selection and one subtraction.
  logic [LANES-1:0][7:0][2:0][22:0] scaled_part;
  logic [LANES-1:0][7:0][30:0]    scaled;
  logic [LANES-1:0][7:0][3:0][33:0] scaled_multiple;
  logic [14:0]                    level_scale;

  assign level_scale = class_level(class_stage[13]);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 8; part++)
        for (int third = 0; third < 3; third++)
          scaled_part[lane][part][third] <= sample(estimate_stage[13][lane], part / 2, part % 2)
                                            * operand_part({1'b0, level_scale}, third);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 8; part++)
        scaled[lane][part] <= 31'(whole_product(scaled_part[lane][part]));
  end

  // multiples 1, 3, 5 and 7
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 8; part++) begin
        scaled_multiple[lane][part][0] <= 34'(signed'(scaled[lane][part]));
        scaled_multiple[lane][part][1] <= (34'(signed'(scaled[lane][part])) <<< 1) + 34'(signed'(scaled[lane][part]));
        scaled_multiple[lane][part][2] <= (34'(signed'(scaled[lane][part])) <<< 2) + 34'(signed'(scaled[lane][part]));
        scaled_multiple[lane][part][3] <= (34'(signed'(scaled[lane][part])) <<< 3) - 34'(signed'(scaled[lane][part]));
      end
    end
  end

  function automatic logic signed [35:0] scaled_level(input logic [3:0][33:0] multiple, input logic [3:0] level);
    logic [3:0]         magnitude;
    logic signed [35:0] chosen;
    magnitude = level[3] ? 4'd0 - level : level;
    chosen = 36'(signed'(multiple[magnitude[2:1]]));
    if (magnitude == 4'd0)
      return 36'sd0;
    else if (level[3])
      return -chosen;
    else
      return chosen;
  endfunction

  logic [LANES-1:0][7:0][17:0] remodulated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        remodulated[lane][2*antenna] = 18'((scaled_level(scaled_multiple[lane][2*antenna], decision_i[lane])
                                            - scaled_level(scaled_multiple[lane][2*antenna+1], decision_q[lane]))
                                           >>> 14);
        remodulated[lane][2*antenna+1] = 18'((scaled_level(scaled_multiple[lane][2*antenna], decision_q[lane])
                                              + scaled_level(scaled_multiple[lane][2*antenna+1], decision_i[lane]))
                                             >>> 14);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Edge store: two boundaries, the lower unit's and the upper unit's sides
  // -------------------------------------------------------------------------
  // Side 0 holds the lower unit's last three tones, side 1 the upper unit's
  // first three. A boundary clears its own entries when the lower unit's
  // first edge tone arrives, so a source that was never issued reads as 0.
  logic [1:0][1:0][2:0][7:0][17:0] source;
  logic [1:0][1:0][2:0]            source_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (high_stage[16][lane] && index_stage[16][lane] == 2'd0)
          source_valid[boundary_stage[16]] <= '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_stage[16][lane] && (low_stage[16][lane] || high_stage[16][lane]))
          source_valid[boundary_stage[16]][low_stage[16][lane]][index_stage[16][lane]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid_stage[16][lane] && (low_stage[16][lane] || high_stage[16][lane]))
        source[boundary_stage[16]][low_stage[16][lane]][index_stage[16][lane]] <= remodulated[lane];
    end
  end

  // -------------------------------------------------------------------------
  // Victims: products g * r for the three sources
  // -------------------------------------------------------------------------
  logic [LANES-1:0][2:0][7:0][24:0] leakage_low;
  logic [LANES-1:0][2:0][7:0][23:0] leakage_high;
  logic [LANES-1:0][2:0][3:0]       victim_select;
  logic [LANES-1:0][2:0][7:0][17:0] chosen_source;
  logic [LANES-1:0][2:0][11:0]      chosen_tap;

  // The store entry of each source is chosen one-hot, from a select that is
  // registered a cycle ahead with one copy per source, to keep its fanout low
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3; index++) begin
        victim_select[lane][index] <= '0;
        if (cancel_stage[VICTIM_STAGE-1] && (low_stage[VICTIM_STAGE-1][lane] || high_stage[VICTIM_STAGE-1][lane]))
          victim_select[lane][index][{boundary_stage[VICTIM_STAGE-1], high_stage[VICTIM_STAGE-1][lane]}] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3; index++) begin
        chosen_source[lane][index] = '0;
        chosen_tap[lane][index] = '0;
        for (int entry = 0; entry < 4; entry++) begin
          if (victim_select[lane][index][entry]) begin
            chosen_source[lane][index] = chosen_source[lane][index] | source[entry / 2][entry % 2][index];
            if (source_valid[entry / 2][entry % 2][index])
              chosen_tap[lane][index] = tap_stage[VICTIM_STAGE][lane][index];
          end
        end
      end
    end
  end

  // The tap is split into its low six bits and its high six bits
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3; index++) begin
        for (int part = 0; part < 8; part++) begin
          leakage_low[lane][index][part] <= 25'(signed'({1'b0, chosen_tap[lane][index][5:0]})
                                                * signed'(chosen_source[lane][index][part]));
          leakage_high[lane][index][part] <= 24'(signed'(chosen_tap[lane][index][11:6])
                                                 * signed'(chosen_source[lane][index][part]));
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Leakage sums and rounding
  // -------------------------------------------------------------------------
  // Leakage is j * g * r: the I sample loses -g * rQ, the Q sample g * rI
  logic [LANES-1:0][7:0][16:0] correction;
  logic signed [31:0]          leakage_sum [LANES][8];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 8; part++) begin
        leakage_sum[lane][part] = 32'sd0;
        for (int index = 0; index < 3; index++)
          leakage_sum[lane][part] = leakage_sum[lane][part]
                                  + (32'(signed'(leakage_high[lane][index][part])) <<< 6)
                                  + 32'(signed'(leakage_low[lane][index][part]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        correction[lane][2*antenna] <= 17'((32'sd16384 - leakage_sum[lane][2*antenna+1]) >>> 15);
        correction[lane][2*antenna+1] <= 17'((leakage_sum[lane][2*antenna] + 32'sd16384) >>> 15);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rotated tone delay and subtraction
  // -------------------------------------------------------------------------
  logic [LANES-1:0][127:0] rotated_stage [13:VICTIM_STAGE+2];

  always_ff @(posedge clk) begin
    rotated_stage[13] <= rotated;
    for (int stage = 14; stage <= VICTIM_STAGE + 2; stage++)
      rotated_stage[stage] <= rotated_stage[stage - 1];
  end

  // The subtraction feeds the packer's beat register directly
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 8; part++)
        tone_data[lane][16*part +: 16] = saturate_16(18'(sample(rotated_stage[VICTIM_STAGE+2][lane], part / 2, part % 2))
                                                     - 18'(signed'(correction[lane][part])));
  end

  assign tone_valid = valid_stage[OUTPUT_STAGE];
  assign tone_unit_first = first_stage[OUTPUT_STAGE];
  assign tone_unit_last = last_stage[OUTPUT_STAGE];
  assign tone_user = user_stage[OUTPUT_STAGE];
  assign {tone_symbol_end, tone_close} = marker_stage[OUTPUT_STAGE];

endmodule
