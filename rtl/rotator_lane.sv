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
  output logic [127:0] tone_out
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
  function automatic logic [39:0] head_vector(input int pattern);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    x = CORDIC_START;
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

  function automatic logic [15:0] saturate_16(input logic signed [35:0] value);
    logic [15:0] result;
    if (value > 36'sd32767)
      result = 16'h7fff;
    else if (value < -36'sd32768)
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

  // -------------------------------------------------------------------------
  // CORDIC directions, one stage ahead of the vector
  // -------------------------------------------------------------------------
  // The directions depend on the angle alone, so they are formed a stage
  // ahead and the vector stages take them from registers. The first stage
  // finds the directions of iterations 0 to 3 by comparing the folded angle
  // with the partial sums of the first angles, and picks the residual among
  // its sixteen values. Each later stage takes two directions: the sign of
  // its residual, and the sign after the first iteration, formed beside both
  // outcomes of the second.
  localparam int STAGES = 7;

  logic                     fold;
  logic signed [23:0]       angle_start;
  logic [3:0]               head_up;
  logic signed [23:0]       head_residual [16];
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

  for (genvar pattern = 0; pattern < 16; pattern++) begin : head_residuals
    assign head_residual[pattern] = angle_start - angle_sum(4, pattern);
  end

  always_ff @(posedge clk) begin
    head_direction <= head_up;
    residual[1] <= head_residual[head_up];
    flip_delay <= {flip_delay[6:0], fold};
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : directions
    localparam logic signed [23:0] FIRST  = signed'(CORDIC_ANGLE[2 * stage + 2]);
    localparam logic signed [23:0] SECOND = signed'(CORDIC_ANGLE[2 * stage + 3]);

    logic signed [23:0] angle;
    logic               first_up;
    logic               second_up;

    assign angle = residual[stage];
    assign first_up = !angle[23];
    assign second_up = first_up ? angle >= FIRST : angle >= -FIRST;

    always_ff @(posedge clk) begin
      direction[stage] <= {first_up, second_up};
    end

    if (stage < STAGES - 1) begin : ahead
      logic signed [23:0] up_angle;
      logic signed [23:0] down_angle;

      assign up_angle = first_up ? angle - (FIRST + SECOND) : angle + (FIRST - SECOND);
      assign down_angle = first_up ? angle - (FIRST - SECOND) : angle + (FIRST + SECOND);

      always_ff @(posedge clk) begin
        residual[stage + 1] <= second_up ? up_angle : down_angle;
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
  logic signed [19:0] vector_x [STAGES];
  logic signed [19:0] vector_y [STAGES];

  always_ff @(posedge clk) begin
    {vector_x[0], vector_y[0]} <= head_vector(int'(head_direction));
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : vectors
    localparam int SHIFT = 2 * stage + 2;

    logic               first_up;
    logic               second_up;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_term;
    logic signed [19:0] y_term;
    logic signed [19:0] x_second;
    logic signed [19:0] y_second;
    logic signed [19:0] x_cross;
    logic signed [19:0] y_cross;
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
      vector_x[stage] <= x + x_term + y_second + x_cross + 20'(first_up) + 20'(second_up)
                       + 20'(y_low[SHIFT + 1] ^ second_up);
      vector_y[stage] <= y + y_term + x_second + y_cross + 20'(!first_up) + 20'(!second_up)
                       + 20'(!(x_low[SHIFT + 1] ^ second_up));
    end
  end

  // -------------------------------------------------------------------------
  // Rotation: partial products on three parts of x and y
  // -------------------------------------------------------------------------
  // The fold's negation of c and s is taken at the sum, where it costs no stage
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic               flip;
  logic signed [6:0]  cosine_part [3];
  logic signed [6:0]  sine_part [3];

  assign cosine = vector_x[STAGES - 1][16:0];
  assign sine = vector_y[STAGES - 1][16:0];

  assign cosine_part[0] = signed'({1'b0, cosine[5:0]});
  assign cosine_part[1] = signed'({1'b0, cosine[11:6]});
  assign cosine_part[2] = 7'(signed'(cosine[16:12]));
  assign sine_part[0] = signed'({1'b0, sine[5:0]});
  assign sine_part[1] = signed'({1'b0, sine[11:6]});
  assign sine_part[2] = 7'(signed'(sine[16:12]));

  logic signed [22:0] ic [4][3];
  logic signed [22:0] qs [4][3];
  logic signed [22:0] is [4][3];
  logic signed [22:0] qc [4][3];

  always_ff @(posedge clk) begin
    flip <= flip_delay[7];
    for (int a = 0; a < 4; a++) begin
      for (int part = 0; part < 3; part++) begin
        ic[a][part] <= signed'(tone_in[32*a +: 16]) * cosine_part[part];
        qs[a][part] <= signed'(tone_in[32*a+16 +: 16]) * sine_part[part];
        is[a][part] <= signed'(tone_in[32*a +: 16]) * sine_part[part];
        qc[a][part] <= signed'(tone_in[32*a+16 +: 16]) * cosine_part[part];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rotation: sums with the rounding constant
  // -------------------------------------------------------------------------
  // A subtracted term is inverted and its carry comes back in the constant.
  // The fold negates c and s, which inverts the other terms instead, so I
  // always carries three such carries and Q six or none.
  logic signed [35:0] rotated_i [4];
  logic signed [35:0] rotated_q [4];
  logic signed [35:0] term_i [4][6];
  logic signed [35:0] term_q [4][6];
  logic signed [35:0] rounding_i;
  logic signed [35:0] rounding_q;

  assign rounding_i = 36'sd16387;
  assign rounding_q = flip ? 36'sd16390 : 36'sd16384;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int part = 0; part < 3; part++) begin
        term_i[a][part] = (36'(ic[a][part]) <<< (6 * part)) ^ {36{flip}};
        term_i[a][part + 3] = (36'(qs[a][part]) <<< (6 * part)) ^ {36{!flip}};
        term_q[a][part] = (36'(is[a][part]) <<< (6 * part)) ^ {36{flip}};
        term_q[a][part + 3] = (36'(qc[a][part]) <<< (6 * part)) ^ {36{flip}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      rotated_i[a] <= term_i[a][0] + term_i[a][1] + term_i[a][2] + term_i[a][3] + term_i[a][4] + term_i[a][5]
                    + rounding_i;
      rotated_q[a] <= term_q[a][0] + term_q[a][1] + term_q[a][2] + term_q[a][3] + term_q[a][4] + term_q[a][5]
                    + rounding_q;
    end
  end

  // -------------------------------------------------------------------------
  // Rounding and saturation
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      tone_out[32*a +: 16] <= saturate_16(rotated_i[a] >>> 15);
      tone_out[32*a+16 +: 16] <= saturate_16(rotated_q[a] >>> 15);
    end
  end

endmodule
