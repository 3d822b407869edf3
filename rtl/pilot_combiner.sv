// ===========================================================================
// pilot_combiner.sv : pilot walk, antenna combining and angle CORDIC
// ===========================================================================

module pilot_combiner
  import zaria_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // data tones
  input  logic             tone_taken,
  input  logic [10:0]      tone_taken_index,
  input  logic [127:0]     tone_taken_data,
  input  logic             receiving,
  input  logic             symbol_start,
  input  logic             symbol_polarity,
  input  logic             symbol_flush,

  // current allocation
  input  logic [73:0]      unit_start,
  input  logic [73:0][2:0] unit_size,
  input  logic             alloc_format,

  // pilot table writes
  input  logic             pilot_write,
  input  logic [7:0]       pilot_write_index,
  input  logic [127:0]     pilot_write_data,

  // pilot found, for the prediction
  output logic             pilot_found,
  output logic             pilot_unit_first,
  output logic             pilot_tag,
  output logic [6:0]       pilot_slot,
  output logic [2:0]       pilot_size,
  output logic [10:0]      pilot_k,
  input  logic [23:0]      prediction,

  // pilot error, angle less prediction
  output logic             error_valid,
  output logic [23:0]      error_value,
  output logic             error_tag,
  output logic             error_first,
  output logic             error_last,
  output logic             error_upper,
  output logic [10:0]      error_k
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic engine_active;

  clock_gate u_clock_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (receiving | symbol_start | engine_active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Pilots lie on even tones: p0 is the even one of start + 5 and start + 6,
  // and p1 lies 14 tones above it
  function automatic logic signed [10:0] pilot_tone(input logic format, input logic [6:0] slot, input logic position);
    logic signed [10:0] start;
    logic signed [10:0] low;
    if (slot == 7'(CENTRE_LOW))
      return position ? -11'sd502 : -11'sd522;
    if (slot == 7'(CENTRE_HIGH))
      return position ? 11'sd522 : 11'sd502;
    start = slot_first(format, slot);
    low   = start + (start[0] ? 11'sd5 : 11'sd6);
    return position ? low + 11'sd14 : low;
  endfunction

  // Pilots of a unit: all of a 26 or 52-tone unit; p0 of places 0, 1, 5, 6
  // and p1 of 2, 3, 7, 8 up to 484 tones; and for 996 tones and up the
  // pattern of places 1, 6 and 3, 8, moved down one place in a block whose
  // first tone is odd, which mirrors its partner about the segment centre
  function automatic logic pilot_taken(
    input logic [2:0] size,
    input logic [3:0] place,
    input logic       centre,
    input logic       mirrored,
    input logic       position
  );
    logic taken;
    if (centre) begin
      taken = size == SIZE_26;
    end else if (size == SIZE_26 || size == SIZE_52) begin
      taken = 1'b1;
    end else if (size == SIZE_106 || size == SIZE_242 || size == SIZE_484) begin
      case (place)
        4'd0, 4'd1, 4'd5, 4'd6: taken = !position;
        4'd2, 4'd3, 4'd7, 4'd8: taken = position;
        default:                taken = 1'b0;
      endcase
    end else if (mirrored) begin
      case (place)
        4'd0, 4'd5: taken = !position;
        4'd2, 4'd7: taken = position;
        default:    taken = 1'b0;
      endcase
    end else begin
      case (place)
        4'd1, 4'd6: taken = !position;
        4'd3, 4'd8: taken = position;
        default:    taken = 1'b0;
      endcase
    end
    return taken;
  endfunction

  // tone index t of tone k
  function automatic logic [10:0] tone_of(input logic signed [10:0] k);
    return {~k[10], k[9:0]};
  endfunction

  // ===========================================================================
  // Pilot walk
  // ===========================================================================
  // Every pilot position of the grid is visited in tone order. The lookup
  // takes three cycles and positions lie at least eight tones apart.
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOOKUP,
    WALK_UNIT,
    WALK_WAIT
  } walk_state_t;

  walk_state_t walk_state;
  logic [7:0]  index;
  logic [6:0]  slot;
  logic        position;
  logic [10:0] target;
  logic [3:0]  place;
  logic        centre;
  logic        mirrored;
  logic        slot_starts;
  logic [2:0]  slot_size;
  logic        match;

  assign slot     = index[7:1];
  assign position = index[0];
  assign match    = (walk_state == WALK_WAIT) && tone_taken && (tone_taken_index == target);

  // ---------------------------------------------------------------------------
  // Lookup of the position
  // ---------------------------------------------------------------------------
  // padded to the full slot range, so the lookup never reads past the end
  logic [127:0]      start_padded;
  logic [127:0][2:0] size_padded;

  assign start_padded = {54'd0, unit_start};
  assign size_padded  = {162'd0, unit_size};

  always_ff @(posedge gated_clk) begin
    if (walk_state == WALK_LOOKUP) begin
      target      <= tone_of(pilot_tone(alloc_format, slot, position));
      place       <= slot_place(slot);
      centre      <= slot_block(slot) == 4'd8;
      mirrored    <= block_first(alloc_format, slot_block(slot)[2:0])[0];
      slot_starts <= start_padded[slot];
      slot_size   <= size_padded[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Unit of the position
  // ---------------------------------------------------------------------------
  logic       unit_open;
  logic [6:0] unit_first_slot;
  logic [6:0] unit_end;
  logic [2:0] unit_code;
  logic [4:0] unit_count;
  logic       unit_tag;

  logic       new_unit;
  logic [2:0] size_now;
  logic [6:0] end_now;
  logic [4:0] count_now;
  logic [2:0] log2_now;
  logic       in_unit;
  logic       used_now;

  assign new_unit  = !position && slot_starts;
  assign size_now  = new_unit ? slot_size : unit_code;
  assign end_now   = new_unit ? slot + unit_slots(slot_size) : unit_end;
  assign count_now = new_unit ? 5'd0 : unit_count;
  assign log2_now  = pilot_count_log2(size_now);
  assign in_unit    = (new_unit || unit_open) && (slot < end_now);
  assign used_now  = in_unit && pilot_taken(size_now, place, centre, mirrored, position);

  logic       used;
  logic       used_first;
  logic       used_last;
  logic       used_upper;

  always_ff @(posedge gated_clk) begin
    if (reset || symbol_start) begin
      unit_open  <= 1'b0;
      unit_count <= '0;
    end else if (walk_state == WALK_UNIT) begin
      unit_open  <= in_unit;
      unit_count <= count_now;
    end else if (match && used) begin
      unit_count <= unit_count + 5'd1;
    end
  end

  // The tag names the context of a unit in the loop updater; it runs on
  // across symbols so that the last unit of one symbol keeps its own
  always_ff @(posedge gated_clk) begin
    if (reset)
      unit_tag <= 1'b0;
    else if (walk_state == WALK_UNIT && new_unit)
      unit_tag <= ~unit_tag;
  end

  always_ff @(posedge gated_clk) begin
    if (walk_state == WALK_UNIT) begin
      unit_code <= size_now;
      unit_end  <= end_now;
      if (new_unit)
        unit_first_slot <= slot;
      used       <= used_now;
      used_first <= count_now == 5'd0;
      used_last  <= count_now == 5'((6'd1 << log2_now) - 6'd1);
      used_upper <= count_now >= 5'(6'd1 << (log2_now - 3'd1));
    end
  end

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------
  // A tone_first that cuts the last symbol short flushes it and starts the
  // walk of the new one in the same cycle
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      index      <= '0;
    end else if (symbol_start) begin
      walk_state <= WALK_LOOKUP;
      index      <= '0;
    end else if (symbol_flush) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_LOOKUP: walk_state <= WALK_UNIT;
        WALK_UNIT:   walk_state <= WALK_WAIT;
        WALK_WAIT: begin
          if (match) begin
            index      <= index + 8'd1;
            walk_state <= (index == 8'(PILOTS - 1)) ? WALK_IDLE : WALK_LOOKUP;
          end
        end
        default:     walk_state <= WALK_IDLE;
      endcase
    end
  end

  // ===========================================================================
  // Pilot table
  // ===========================================================================
  // Estimate writes come first; the read of a position is retried until it
  // gets the port, long before its tone arrives.
  logic         table_enable;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic         read_wanted;
  logic         read_issued;
  logic [127:0] estimate;
  logic [1:0]   antenna;
  logic         product_run;

  // The estimate register shifts one antenna a cycle while the products
  // run, so the next position is read after them; it still lands at least
  // two cycles before that position's tone
  logic read_now;

  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush || symbol_start)
      read_wanted <= 1'b0;
    else if (walk_state == WALK_LOOKUP)
      read_wanted <= 1'b1;
    else if (read_now)
      read_wanted <= 1'b0;
  end

  assign read_now      = read_wanted & ~pilot_write & ~product_run;
  assign table_enable  = pilot_write | read_now;
  assign table_address = pilot_write ? pilot_write_index : index;

  sram_256x64 u_pilot_est0 (
    .clk        (clk),
    .enable     (table_enable),
    .write      (pilot_write),
    .address    (table_address),
    .write_data (pilot_write_data[63:0]),
    .read_data  (table_data[63:0])
  );

  sram_256x64 u_pilot_est1 (
    .clk        (clk),
    .enable     (table_enable),
    .write      (pilot_write),
    .address    (table_address),
    .write_data (pilot_write_data[127:64]),
    .read_data  (table_data[127:64])
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      read_issued <= 1'b0;
    else
      read_issued <= read_now;
  end

  always_ff @(posedge gated_clk) begin
    if (read_issued)
      estimate <= table_data;
    else if (product_run)
      estimate <= {32'd0, estimate[127:32]};
  end

  // ===========================================================================
  // Pilot capture
  // ===========================================================================
  logic         capture;
  logic [127:0] pilot_data;
  logic         pilot_negative;
  logic         pilot_last;
  logic         pilot_upper;
  logic         symbol_negative;

  assign capture = match & used;

  always_ff @(posedge gated_clk) begin
    if (symbol_start)
      symbol_negative <= symbol_polarity;
  end

  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush)
      pilot_found <= 1'b0;
    else
      pilot_found <= capture;
  end

  always_ff @(posedge gated_clk) begin
    if (capture)
      pilot_data <= tone_taken_data;
    else if (product_run)
      pilot_data <= {32'd0, pilot_data[127:32]};
  end

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      pilot_negative   <= symbol_negative;
      pilot_unit_first <= used_first;
      pilot_tag        <= unit_tag;
      pilot_slot       <= unit_first_slot;
      pilot_size       <= unit_code;
      pilot_k          <= {~target[10], target[9:0]};
      pilot_last       <= used_last;
      pilot_upper      <= used_upper;
    end
  end

  // ===========================================================================
  // Antenna products
  // ===========================================================================
  // One antenna a cycle, from the low words of the two shift registers:
  // eight 16x8 half products, then their sum into z with the pilot value.
  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush) begin
      product_run <= 1'b0;
      antenna     <= '0;
    end else if (capture) begin
      product_run <= 1'b1;
      antenna     <= '0;
    end else if (product_run) begin
      antenna <= antenna + 2'd1;
      if (antenna == 2'd3)
        product_run <= 1'b0;
    end
  end

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;

  assign sample_i  = $signed(pilot_data[15:0]);
  assign sample_q  = $signed(pilot_data[31:16]);
  assign channel_i = $signed(estimate[15:0]);
  assign channel_q = $signed(estimate[31:16]);

  // H times the low (unsigned) and high (signed) byte of a sample
  function automatic logic signed [23:0] times_low(input logic signed [15:0] h, input logic [7:0] low);
    logic signed [23:0] product;
    product = h * $signed({1'b0, low});
    return product;
  endfunction

  function automatic logic signed [23:0] times_high(input logic signed [15:0] h, input logic signed [7:0] high);
    logic signed [23:0] product;
    product = h * high;
    return product;
  endfunction

  // half products, stage 1
  logic               half_valid;
  logic               half_first;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;

  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
    end else begin
      half_valid <= product_run;
      half_first <= product_run && antenna == 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_run) begin
      ii_low  <= times_low(channel_i, sample_i[7:0]);
      ii_high <= times_high(channel_i, sample_i[15:8]);
      qq_low  <= times_low(channel_q, sample_q[7:0]);
      qq_high <= times_high(channel_q, sample_q[15:8]);
      iq_low  <= times_low(channel_i, sample_q[7:0]);
      iq_high <= times_high(channel_i, sample_q[15:8]);
      qi_low  <= times_low(channel_q, sample_i[7:0]);
      qi_high <= times_high(channel_q, sample_i[15:8]);
    end
  end

  // conj(H) Y of one antenna, added into z = v * sum in stage 2; a negative
  // pilot value subtracts each term
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;
  logic               sum_valid;
  logic [1:0]         sum_count;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [34:0] base_i;
  logic signed [34:0] base_q;

  assign term_i = ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
  assign term_q = ((33'(iq_high) - 33'(qi_high)) <<< 8) + 33'(iq_low) - 33'(qi_low);
  assign base_i = half_first ? 35'sd0 : sum_i;
  assign base_q = half_first ? 35'sd0 : sum_q;

  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush) begin
      sum_count <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid && sum_count == 2'd3;
      if (half_valid)
        sum_count <= sum_count + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (half_valid) begin
      if (pilot_negative) begin
        sum_i <= base_i - 35'(term_i);
        sum_q <= base_q - 35'(term_q);
      end else begin
        sum_i <= base_i + 35'(term_i);
        sum_q <= base_q + 35'(term_q);
      end
    end
  end

  // ===========================================================================
  // Normalization and vectoring CORDIC
  // ===========================================================================
  // Only the angle is used, so z is cut to 20 bits by the shift that its
  // larger two's complement width needs. The start also folds in the
  // prediction, so the angle leaves as the error A - theta_p - tau_p * k.
  // Two engines take turns, two iterations each per cycle, and pass the
  // vector between two register sets.
  logic [33:0]        magnitude;
  logic [3:0]         scale;
  logic signed [19:0] z_i;
  logic signed [19:0] z_q;
  logic               flip;

  assign magnitude = (sum_i[33:0] ^ {34{sum_i[34]}}) | (sum_q[33:0] ^ {34{sum_q[34]}});

  always_comb begin
    scale = '0;
    for (int b = 18; b < 34; b++) begin
      if (magnitude[b])
        scale = 4'(b - 18);
    end
  end

  assign z_i  = 20'(sum_i >>> scale);
  assign z_q  = 20'(sum_q >>> scale);
  assign flip = sum_i[34];

  // z_q is 0 when sum_q is below 2^scale, tested beside the shift
  logic [15:0] high_zero;

  always_comb begin
    for (int b = 0; b < 16; b++)
      high_zero[b] = (sum_q[33:0] >> b) == 34'd0;
  end

  logic               even_valid;
  logic signed [21:0] even_x;
  logic signed [21:0] even_y;
  logic [23:0]        even_angle;
  logic               odd_valid;
  logic signed [21:0] odd_x;
  logic signed [21:0] odd_y;
  logic [23:0]        odd_angle;
  logic [3:0]         round;
  logic               even_up;
  logic               start_carry;
  logic [7:0][3:0]    group;

  logic signed [21:0] even_next_x;
  logic signed [21:0] even_next_y;
  logic [23:0]        even_next_angle;
  logic signed [21:0] odd_next_x;
  logic signed [21:0] odd_next_y;
  logic [23:0]        odd_next_angle;

  // Round r runs iterations 2r and 2r + 1. The one-hot group names r / 2,
  // so each shift is a four-way AND-OR of fixed shifts by 4g + base. The
  // group register is kept in eight copies, one for each shifter, because
  // its fanout otherwise sits at the head of the longest path.
  function automatic logic signed [21:0] shift_by(input logic signed [21:0] value, input logic [3:0] select, input int base);
    logic signed [21:0] result;
    result = '0;
    for (int g = 0; g < 4; g++) begin
      if (select[g])
        result = result | (value >>> (4 * g + base));
    end
    return result;
  endfunction

  function automatic logic [23:0] angle_of(input logic [3:0] select, input int base);
    logic [23:0] result;
    result = '0;
    for (int g = 0; g < 4; g++) begin
      if (select[g])
        result = result | CORDIC_ANGLE[4 * g + base];
    end
    return result;
  endfunction

  // Two iterations in one cycle. In round 0 the first iteration also adds
  // the ones that a complemented start leaves out (carry, twice where they
  // do not cancel, and angle_carry).
  function automatic logic [67:0] iterate_pair(
    input logic signed [21:0] x,
    input logic signed [21:0] y,
    input logic [23:0]        angle,
    input logic               up,
    input logic               carry,
    input logic               angle_carry,
    input logic [3:0][3:0]    select,
    input int                 base
  );
    logic signed [21:0] x1;
    logic signed [21:0] y1;
    logic [23:0]        a1;
    logic signed [21:0] x2_up;
    logic signed [21:0] x2_down;
    logic signed [21:0] y2_up;
    logic signed [21:0] y2_down;
    logic signed [21:0] x2;
    logic signed [21:0] y2;
    logic [23:0]        a2_up;
    logic [23:0]        a2_down;
    logic [23:0]        a2;

    if (up) begin
      x1 = x + shift_by(y, select[0], base) + {20'd0, carry, 1'b0};
      y1 = y - shift_by(x, select[1], base);
      a1 = angle + angle_of(select[0], base) + 24'(angle_carry);
    end else begin
      x1 = x - shift_by(y, select[0], base);
      y1 = y + shift_by(x, select[1], base) + {20'd0, carry, 1'b0};
      a1 = angle - angle_of(select[0], base) + 24'(angle_carry);
    end

    // Both directions of the second iteration are formed, and the sign of
    // y1, which comes last out of the first adder, only picks one
    x2_up   = x1 + shift_by(y1, select[2], base + 1);
    x2_down = x1 - shift_by(y1, select[2], base + 1);
    y2_up   = y1 - shift_by(x1, select[3], base + 1);
    y2_down = y1 + shift_by(x1, select[3], base + 1);
    a2_up   = a1 + angle_of(select[1], base + 1);
    a2_down = a1 - angle_of(select[1], base + 1);

    if (!y1[21]) begin
      x2 = x2_up;
      y2 = y2_up;
      a2 = a2_up;
    end else begin
      x2 = x2_down;
      y2 = y2_down;
      a2 = a2_down;
    end

    return {x2, y2, a2};
  endfunction

  // even engine: iterations 0-1, 4-5, 8-9, 12-13
  assign {even_next_x, even_next_y, even_next_angle} = iterate_pair(even_x, even_y, even_angle, even_up, start_carry,
                                                                    round == 4'd0, group[3:0], 0);

  // odd engine: iterations 2-3, 6-7, 10-11, 14-15
  assign {odd_next_x, odd_next_y, odd_next_angle} = iterate_pair(odd_x, odd_y, odd_angle, !odd_y[21], 1'b0, 1'b0,
                                                                 group[7:4], 2);

  // Rounds 0 to 7 alternate between the sets; after round 7 the result
  // stands in the even set with round 8
  always_ff @(posedge gated_clk) begin
    if (reset || symbol_flush) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
      round      <= '0;
      group      <= {8{4'd1}};
    end else if (sum_valid) begin
      even_valid <= 1'b1;
      odd_valid  <= 1'b0;
      round      <= '0;
      group      <= {8{4'd1}};
    end else if (even_valid && !round[3]) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b1;
      round      <= round + 4'd1;
    end else if (odd_valid) begin
      even_valid <= 1'b1;
      odd_valid  <= 1'b0;
      round      <= round + 4'd1;
      for (int copy = 0; copy < 8; copy++)
        group[copy] <= {group[copy][2:0], 1'b0};
    end else begin
      even_valid <= 1'b0;
    end
  end

  // The start holds the ones' complements of -z and of the prediction,
  // since a negation's carry chain would follow the normalizing shift and
  // the prediction's own adder. even_up keeps the sign of the true y, which
  // the complement of a zero z_q does not give.
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      even_x      <= flip ? ~22'(z_i) : 22'(z_i);
      even_y      <= flip ? ~22'(z_q) : 22'(z_q);
      even_angle  <= {~prediction[23] ^ flip, ~prediction[22:0]};
      even_up     <= flip ? sum_q[34] || high_zero[scale] : !sum_q[34];
      start_carry <= flip;
    end else if (odd_valid) begin
      even_x      <= odd_next_x;
      even_y      <= odd_next_y;
      even_angle  <= odd_next_angle;
      even_up     <= !odd_next_y[21];
      start_carry <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (even_valid && !round[3]) begin
      odd_x     <= even_next_x;
      odd_y     <= even_next_y;
      odd_angle <= even_next_angle;
    end
  end

  // ---------------------------------------------------------------------------
  // Error out
  // ---------------------------------------------------------------------------
  // The pilot's own fields move here when its sum is done, since the next
  // pilot may be captured while this one is still turning
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      error_tag   <= pilot_tag;
      error_k     <= pilot_k;
      error_first <= pilot_unit_first;
      error_last  <= pilot_last;
      error_upper <= pilot_upper;
    end
  end

  assign error_valid = even_valid & round[3];
  assign error_value = even_angle;

  assign engine_active = (walk_state != WALK_IDLE) | read_wanted | read_issued | pilot_found | product_run
                       | half_valid | sum_valid | even_valid | odd_valid;

endmodule
