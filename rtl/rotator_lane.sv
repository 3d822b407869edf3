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
  // Two CORDIC iterations from iteration first, on {x, y, acc}
  function automatic logic [63:0] cordic_iterations(input logic [63:0] state, input int first);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [23:0] acc;
    x = state[63:44];
    y = state[43:24];
    acc = state[23:0];
    for (int i = first; i < first + 2; i++) begin
      if (!acc[23]) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        acc = acc - signed'(CORDIC_ANGLE[i]);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        acc = acc + signed'(CORDIC_ANGLE[i]);
      end
      x = x_next;
      y = y_next;
    end
    return {x, y, acc};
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
  // CORDIC: quadrant fold and sixteen iterations, two a stage
  // -------------------------------------------------------------------------
  localparam int STAGES = 8;

  logic        fold;
  logic [63:0] cordic_start;
  logic [63:0] cordic_state [STAGES];
  logic        cordic_flip [STAGES];

  assign fold = phase_acc[23] ^ phase_acc[22];
  assign cordic_start = {CORDIC_START, 20'sd0, phase_acc[23] ^ fold, phase_acc[22:0]};

  always_ff @(posedge clk) begin
    cordic_state[0] <= cordic_iterations(cordic_start, 0);
    cordic_flip[0] <= fold;
    for (int stage = 1; stage < STAGES; stage++) begin
      cordic_state[stage] <= cordic_iterations(cordic_state[stage - 1], 2 * stage);
      cordic_flip[stage] <= cordic_flip[stage - 1];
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

  assign cosine = cordic_state[STAGES - 1][60:44];
  assign sine = cordic_state[STAGES - 1][40:24];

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
    flip <= cordic_flip[STAGES - 1];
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
