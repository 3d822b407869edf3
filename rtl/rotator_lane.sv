// ===========================================================================
// rotator_lane.sv : tone phase accumulator, CORDIC and rotation
// ===========================================================================

module rotator_lane
  import zaria_pkg::*;
(
  input  logic         clk,
  input  logic         phase_load,
  input  logic         phase_advance,
  input  logic [23:0]  phase_reload,
  input  logic [23:0]  phase_step,
  input  logic [127:0] tone_in,
  output logic [127:0] tone_out,
  output logic [7:0]   angle_out
);

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------
  // Sum of the first count angles, each signed by its direction in pattern
  function automatic logic signed [23:0] angle_sum(input int count, input int pattern);
    logic signed [23:0] sum;
    sum = '0;
    for (int i = 0; i < count; i++)
      sum = pattern[i] ? sum + signed'(CORDIC_ANGLE[i]) : sum - signed'(CORDIC_ANGLE[i]);
    return sum;
  endfunction

  // x and y after the first four iterations, which start from a constant
  function automatic logic [33:0] head_vector(input int pattern);
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] x_next;
    x = 17'(CORDIC_START);
    y = '0;
    for (int i = 0; i < 4; i++) begin
      if (pattern[i]) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
      end
      x = x_next;
    end
    return {x, y};
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    logic [15:0] result;
    if (value > 19'sd32767)
      result = 16'h7fff;
    else if (value < -19'sd32768)
      result = 16'h8000;
    else
      result = value[15:0];
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Phase accumulator
  // -------------------------------------------------------------------------
  // phase_acc holds the derotation angle 2^24 - phi, and the reload comes
  // negated, so that the CORDIC needs no adder in front of it.
  logic [23:0] phase_acc;
  logic [23:0] step;

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase_acc <= phase_reload;
      step <= phase_step;
    end else if (phase_advance) begin
      phase_acc <= phase_acc - step;
    end
  end

  // the canceller's relative phase of two units
  assign angle_out = phase_acc[23:16];

  // -------------------------------------------------------------------------
  // CORDIC directions, one stage ahead of the vector
  // -------------------------------------------------------------------------
  // The directions depend on the angle alone, so they are formed a stage
  // ahead and the vector stages take them from registers. The first stage
  // finds the directions of iterations 0 to 3 by comparing the folded angle
  // with the partial sums of the first angles, and subtracts the sum of
  // their four angles, picked among sixteen constants. Each later stage
  // takes two directions: the sign of its residual, and the sign after the
  // first iteration, formed beside both outcomes of the second.
  localparam int STAGES = 7;

  logic                     fold;
  logic signed [23:0]       angle_start;
  logic [3:0]               head_up;
  logic signed [23:0]       head_sum [16];
  logic signed [23:0]       residual [1:STAGES-1];
  logic [STAGES-1:1][1:0]   direction;
  logic [3:0]               head_direction;
  logic [7:0]               flip_delay;

  assign fold = phase_acc[23] ^ phase_acc[22];
  assign angle_start = signed'({phase_acc[23] ^ fold, phase_acc[22:0]});

  logic       head_up_0;
  logic       head_up_1;
  logic       head_up_2;
  logic       head_up_3;
  logic [1:0] reached_1;
  logic [3:0] reached_2;
  logic [7:0] reached_3;

  for (genvar pattern = 0; pattern < 8; pattern++) begin : head_thresholds
    if (pattern < 2) begin : one
      assign reached_1[pattern] = angle_start >= angle_sum(1, pattern);
    end
    if (pattern < 4) begin : two
      assign reached_2[pattern] = angle_start >= angle_sum(2, pattern);
    end
    assign reached_3[pattern] = angle_start >= angle_sum(3, pattern);
  end

  assign head_up_0 = !angle_start[23];
  assign head_up_1 = reached_1[head_up_0];
  assign head_up_2 = reached_2[{head_up_1, head_up_0}];
  assign head_up_3 = reached_3[{head_up_2, head_up_1, head_up_0}];
  assign head_up = {head_up_3, head_up_2, head_up_1, head_up_0};

  for (genvar pattern = 0; pattern < 16; pattern++) begin : head_sums
    assign head_sum[pattern] = angle_sum(4, pattern);
  end

  always_ff @(posedge clk) begin
    head_direction <= head_up;
    residual[1] <= angle_start - head_sum[head_up];
    flip_delay <= {flip_delay[6:0], fold};
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : directions
    localparam logic signed [23:0] FIRST  = signed'(CORDIC_ANGLE[2 * stage + 2]);
    localparam logic signed [23:0] SECOND = signed'(CORDIC_ANGLE[2 * stage + 3]);
    // the residual here is below 2^(21 - 2 * stage) in magnitude
    localparam int                 RESIDUAL_BITS = 22 - 2 * stage;

    logic signed [23:0] angle;
    logic               first_up;
    logic               second_up;

    assign angle = 24'(signed'(residual[stage][RESIDUAL_BITS-1:0]));
    assign first_up = !angle[23];
    assign second_up = first_up ? angle >= FIRST : angle >= -FIRST;

    always_ff @(posedge clk) begin
      direction[stage] <= {first_up, second_up};
    end

    if (stage < STAGES - 1) begin : ahead
      logic signed [23:0] turn;

      always_comb begin
        case ({first_up, second_up})
          2'b11:   turn = FIRST + SECOND;
          2'b10:   turn = FIRST - SECOND;
          2'b01:   turn = SECOND - FIRST;
          default: turn = -FIRST - SECOND;
        endcase
      end

      always_ff @(posedge clk) begin
        residual[stage + 1] <= angle - turn;
      end
    end
  end

  // -------------------------------------------------------------------------
  // CORDIC vector, two iterations a stage
  // -------------------------------------------------------------------------
  // Iterations 0 to 3 start from a constant, so they are a table. The later
  // stages add both iterations in one sum: the shifted result of the first
  // splits into the shifts of its operands and the carry out of their low
  // bits, so the stage needs one carry chain and not two.
  // x and y stay within 32,773 in magnitude, so 17 bits hold them
  logic signed [16:0] vector_x [STAGES];
  logic signed [16:0] vector_y [STAGES];

  always_ff @(posedge clk) begin
    {vector_x[0], vector_y[0]} <= head_vector(int'(head_direction));
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : vectors
    localparam int SHIFT = 2 * stage + 2;

    logic               first_up;
    logic               second_up;
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] x_term;
    logic signed [16:0] y_term;
    logic signed [16:0] x_second;
    logic signed [16:0] y_second;
    logic signed [16:0] x_cross;
    logic signed [16:0] y_cross;
    logic [SHIFT+1:0]   x_low;
    logic [SHIFT+1:0]   y_low;

    assign first_up = direction[stage][1];
    assign second_up = direction[stage][0];
    assign x = vector_x[stage - 1];
    assign y = vector_y[stage - 1];

    // first iteration: x + x_term + first_up, y + y_term + !first_up
    assign x_term = first_up ? ~(y >>> SHIFT) : (y >>> SHIFT);
    assign y_term = first_up ? (x >>> SHIFT) : ~(x >>> SHIFT);

    // carries out of the low SHIFT + 1 bits of the first iteration's sums
    assign x_low = {1'b0, x[SHIFT:0]} + {1'b0, x_term[SHIFT:0]} + (SHIFT + 2)'(first_up);
    assign y_low = {1'b0, y[SHIFT:0]} + {1'b0, y_term[SHIFT:0]} + (SHIFT + 2)'(!first_up);

    // second iteration's terms: the other coordinate and the first
    // iteration's term, both shifted by SHIFT + 1 and signed by its direction
    assign x_second = second_up ? (x >>> (SHIFT + 1)) : ~(x >>> (SHIFT + 1));
    assign y_second = second_up ? ~(y >>> (SHIFT + 1)) : (y >>> (SHIFT + 1));
    assign x_cross = (first_up ^ second_up) ? (x >>> (2 * SHIFT + 1)) : ~(x >>> (2 * SHIFT + 1));
    assign y_cross = (first_up ^ second_up) ? (y >>> (2 * SHIFT + 1)) : ~(y >>> (2 * SHIFT + 1));

    always_ff @(posedge clk) begin
      vector_x[stage] <= x + x_term + y_second + x_cross + 17'(first_up) + 17'(second_up)
                       + 17'(y_low[SHIFT + 1] ^ second_up);
      vector_y[stage] <= y + y_term + x_second + y_cross + 17'(!first_up) + 17'(!second_up)
                       + 17'(!(x_low[SHIFT + 1] ^ second_up));
    end
  end

  // -------------------------------------------------------------------------
  // Rotation: input stage
  // -------------------------------------------------------------------------
  // The tone is only registered here with its triple, because its input
  // delay leaves too little of the cycle for a product. c and s are kept as
  // their six radix-8 digits, one-hot by magnitude, and each pair of digits
  // is one part of c or s.
  logic [7:0][15:0] tone;
  logic [7:0][17:0] triple;
  logic [1:0]       flip;
  logic [5:0][3:0]  cosine_magnitude;
  logic [5:0]       cosine_negative;
  logic [5:0][3:0]  sine_magnitude;
  logic [5:0]       sine_negative;
  logic [2:0][4:0]  carry_i;
  logic [2:0][4:0]  carry_q;

  // sign and one-hot magnitude (1 to 4) of one radix-8 digit
  function automatic logic [4:0] radix8_digit(input logic [16:0] value, input int digit);
    logic [19:0] bits;
    logic [2:0]  low;
    logic [2:0]  magnitude;
    logic [3:0]  one_hot;
    bits = {value[16], value[16], value, 1'b0};
    low = 3'(bits[3*digit+2]) * 3'd2 + 3'(bits[3*digit+1]) + 3'(bits[3*digit]);
    magnitude = bits[3*digit+3] ? 3'd4 - low : low;
    for (int level = 0; level < 4; level++)
      one_hot[level] = magnitude == 3'(level + 1);
    return {bits[3*digit+3], one_hot};
  endfunction

  logic [5:0][4:0] next_cosine;
  logic [5:0][4:0] next_sine;

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      next_cosine[digit] = radix8_digit(vector_x[STAGES - 1], digit);
      next_sine[digit] = radix8_digit(vector_y[STAGES - 1], digit);
    end
  end

  always_ff @(posedge clk) begin
    flip <= {flip[0], flip_delay[7]};
    for (int sample = 0; sample < 8; sample++) begin
      tone[sample] <= tone_in[16*sample +: 16];
      triple[sample] <= 18'(signed'(tone_in[16*sample +: 16])) * 18'sd3;
    end
    for (int digit = 0; digit < 6; digit++) begin
      {cosine_negative[digit], cosine_magnitude[digit]} <= next_cosine[digit];
      {sine_negative[digit], sine_magnitude[digit]} <= next_sine[digit];
    end
  end

  // carries of the inverted rows of each part, for I c - Q s and I s + Q c
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      carry_i[part] <= 5'(next_cosine[2*part][4]) + 5'(!next_sine[2*part][4])
                     + ((5'(next_cosine[2*part+1][4]) + 5'(!next_sine[2*part+1][4])) << 3);
      carry_q[part] <= 5'(next_sine[2*part][4]) + 5'(next_cosine[2*part][4])
                     + ((5'(next_sine[2*part+1][4]) + 5'(next_cosine[2*part+1][4])) << 3);
    end
  end

  // -------------------------------------------------------------------------
  // Rotation: partial sums on three parts of c and s
  // -------------------------------------------------------------------------
  // A part of c is the digit pair on bits 0 to 5, 5 to 11 or 11 to 16, and
  // lies within -32 to 32, so a part sum fits 23 bits. A row is a 19-bit
  // signed multiple of a sample, inverted for a negative digit. Its sign bit
  // is inverted and ROW_SIGNS takes back the weight that this adds, so that
  // no row is sign-extended.
  localparam logic [22:0] ROW_SIGNS = 23'h480000;

  function automatic logic [22:0] booth_row(input logic [15:0] sample, input logic [17:0] sample_triple,
                                            input logic [3:0] magnitude, input logic negative, input int digit);
    logic [18:0] once;
    logic [18:0] thrice;
    logic [18:0] row;
    once = 19'(signed'(sample));
    thrice = 19'(signed'(sample_triple));
    row = (({19{magnitude[0]}} & once) | ({19{magnitude[1]}} & (once << 1))
         | ({19{magnitude[2]}} & thrice) | ({19{magnitude[3]}} & (once << 2))) ^ {19{negative}};
    return 23'({!row[18], row[17:0]}) << (3 * digit);
  endfunction

  logic [22:0] part_i [4][3];
  logic [22:0] part_q [4][3];
  logic [22:0] next_part_i [4][3];
  logic [22:0] next_part_q [4][3];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int part = 0; part < 3; part++) begin
        next_part_i[a][part] = 23'(carry_i[part]) - ROW_SIGNS;
        next_part_q[a][part] = 23'(carry_q[part]) - ROW_SIGNS;
        for (int digit = 0; digit < 2; digit++) begin
          next_part_i[a][part] = next_part_i[a][part]
                               + booth_row(tone[2*a], triple[2*a], cosine_magnitude[2*part+digit],
                                           cosine_negative[2*part+digit], digit)
                               + booth_row(tone[2*a+1], triple[2*a+1], sine_magnitude[2*part+digit],
                                           !sine_negative[2*part+digit], digit);
          next_part_q[a][part] = next_part_q[a][part]
                               + booth_row(tone[2*a], triple[2*a], sine_magnitude[2*part+digit],
                                           sine_negative[2*part+digit], digit)
                               + booth_row(tone[2*a+1], triple[2*a+1], cosine_magnitude[2*part+digit],
                                           cosine_negative[2*part+digit], digit);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    part_i <= next_part_i;
    part_q <= next_part_q;
  end

  // -------------------------------------------------------------------------
  // Rotation: sums, fold and saturation
  // -------------------------------------------------------------------------
  // The fold negates the sum in place of c and s. For a sum D the result
  // -D + 2^14 equals ~(D - 2^14 - 1), and the inversion commutes with the
  // shift by 15, so only the constant depends on the fold, and the shifted
  // sum is inverted after it.
  function automatic logic signed [33:0] part_term(input logic [22:0] value, input int part);
    logic signed [33:0] term;
    term = 34'(signed'(value)) <<< (6 * part);
    return term;
  endfunction

  logic signed [33:0] sum_i [4];
  logic signed [33:0] sum_q [4];
  logic signed [33:0] rounding;

  assign rounding = flip[1] ? -34'sd16385 : 34'sd16384;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sum_i[a] = rounding;
      sum_q[a] = rounding;
      for (int part = 0; part < 3; part++) begin
        sum_i[a] = sum_i[a] + part_term(part_i[a][part], part);
        sum_q[a] = sum_q[a] + part_term(part_q[a][part], part);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      tone_out[32*a +: 16] <= saturate_16(signed'(sum_i[a][33:15] ^ {19{flip[1]}}));
      tone_out[32*a+16 +: 16] <= saturate_16(signed'(sum_q[a][33:15] ^ {19{flip[1]}}));
    end
  end

endmodule
