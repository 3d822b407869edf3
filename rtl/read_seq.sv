// ===========================================================================
// read_seq.sv : unit walk, segment plan, tone issue and credits
// ===========================================================================

module read_seq
  import zaria_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                    clk,
  input  logic                    reset,

  // symbol and PPDU events
  input  logic                    symbol_complete,
  input  logic                    symbol_complete_parity,
  input  logic                    last_tone_taken,
  input  logic                    last_tone_parity,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                    abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic                    ppdu_start,
  input  logic                    cancel_enable,

  // current allocation
  input  logic                    alloc_select,
  input  logic [73:0]             unit_start,
  input  logic [73:0][2:0]        unit_size,
  input  logic [73:0][3:0]        unit_mcs,
  input  logic                    alloc_format,
  input  logic [1:0][73:0]        correction_ready,

  // table read port
  output logic                    table_read_request,
  output logic [6:0]              table_read_slot,
  input  logic                    table_read_grant,
  input  logic                    table_read_valid,
  // The rates' rho and the copies' size and format fields are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             table_read_user,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]             table_read_correction,

  // processing state
  output logic [1:0]              half_busy,
  output logic                    processing,
  input  logic                    symbol_done,

  // credits
  input  logic [5:0]              credits_available,
  output logic [1:0]              credit_reserve,
  output logic [1:0]              credit_release,

  // tone issue
  output logic                    issue_half,
  output logic [LANES-1:0]        issue_lane_valid,
  output logic [LANES-1:0][10:0]  issue_tone,
  output logic [LANES-1:0]        issue_unit_first,
  output logic [LANES-1:0]        issue_unit_last,
  output logic [LANES-1:0]        issue_low_edge,
  output logic [LANES-1:0]        issue_high_edge,
  output logic [LANES-1:0][1:0]   issue_edge_index,
  output logic [11:0]             issue_user,
  output logic [3:0]              issue_mcs,
  output logic [11:0]             issue_omega,
  output logic [3:0]              issue_gap,
  output logic                    issue_boundary_id,
  output logic                    issue_cancel_enable,
  output logic                    issue_symbol_end,
  output logic                    issue_close,

  // lane phase commands
  output logic                    phase_load,
  output logic                    phase_advance,
  output logic [LANES-1:0][23:0]  phase_reload,
  output logic [23:0]             phase_step
);

  localparam int UNIT_DEPTH    = 4;
  localparam int SEGMENT_DEPTH = 2;

  // -------------------------------------------------------------------------
  // Tone plan of a unit
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]         slot;
    logic [2:0]         size;
    logic               block_segments;
    logic               centre;
    logic [2:0]         block;
    logic signed [10:0] first;
    logic [10:0]        segment_length;
    logic [3:0]         segments;
    logic [10:0]        tones;
  } plan_t;

  typedef struct packed {
    plan_t              plan;
    logic [11:0]        user;
    logic [3:0]         mcs;
    logic [11:0]        omega;
    logic [15:0]        theta;
    logic signed [15:0] tau;
  } unit_t;

  typedef struct packed {
    logic               empty;
    logic signed [10:0] first;
    logic [10:0]        length;
    logic signed [10:0] last;
    logic [LANES-1:0][23:0] reload;
    logic [23:0]        step;
    logic [11:0]        user;
    logic [3:0]         mcs;
    logic [11:0]        omega;
    logic [10:0]        tones;
    logic [10:0]        edge_position;
    logic [9:0]         beats;
    logic               unit_last_segment;
    logic               symbol_last;
  } segment_t;

  function automatic plan_t unit_plan(input logic [6:0] slot, input logic [2:0] size, input logic format);
    plan_t plan;
    plan.slot = slot;
    plan.size = size;
    plan.block_segments = format == FORMAT_EHT && size == SIZE_484;
    plan.centre = (slot == 7'(CENTRE_LOW) || slot == 7'(CENTRE_HIGH)) && size == SIZE_26;
    plan.block = 3'(slot_block(slot));
    plan.tones = unit_tones(size);
    if (size <= SIZE_106)
      plan.first = slot_first(format, slot);
    else
      plan.first = block_first(format, plan.block);
    if (plan.centre) begin
      plan.segments = 4'd2;
      plan.segment_length = 11'd13;
    end else if (size <= SIZE_242) begin
      plan.segments = 4'd1;
      plan.segment_length = unit_tones(size);
    end else if (plan.block_segments) begin
      plan.segments = 4'd2;
      plan.segment_length = 11'd242;
    end else if (size == SIZE_484) begin
      plan.segments = 4'd1;
      plan.segment_length = 11'd484;
    end else begin
      plan.segments = (size == SIZE_996) ? 4'd2 : 4'd4;
      plan.segment_length = 11'd498;
    end
    return plan;
  endfunction

  // first tone of segment index of a unit, for index 1 and above
  function automatic logic signed [10:0] segment_first(input logic centre, input logic block_segments,
                                                       input logic [2:0] block, input logic signed [10:0] unit_first,
                                                       input logic [2:0] index);
    logic signed [10:0] first;
    if (centre)
      first = unit_first + 11'sd20;
    else if (block_segments)
      first = block_first(FORMAT_EHT, block + index);
    else
      first = unit_first + (index[1] ? 11'sd1024 : 11'sd0) + (index[0] ? 11'sd503 : 11'sd0);
    return first;
  endfunction

  // -------------------------------------------------------------------------
  // Symbol control
  // -------------------------------------------------------------------------
  logic       active;
  logic       active_parity;
  logic       active_cancel;
  logic       pending;
  logic       pending_parity;
  logic       pending_cancel;
  logic       close_pending;
  logic       close_unit;
  logic       close_credit;
  logic [1:0] markers_owed;
  logic [1:0] open_symbols;
  logic       finish;
  logic       issue_close_now;
  logic       issue_marker_now;
  logic       start_now;
  logic       symbol_has_units;
  logic       empty_launched;

  // unit state from the issuer, used by the abort
  logic       unit_open;
  logic [10:0] unit_position;
  logic [1:0] beats_ahead;

  assign start_now = !active && !close_pending && markers_owed == 2'd0
                     && (pending || (symbol_complete && !abort));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      active_parity <= 1'b0;
      active_cancel <= 1'b0;
      pending <= 1'b0;
      pending_parity <= 1'b0;
      pending_cancel <= 1'b0;
      close_pending <= 1'b0;
      close_unit <= 1'b0;
      close_credit <= 1'b0;
      markers_owed <= '0;
    end else if (abort) begin
      active <= 1'b0;
      pending <= 1'b0;
      if (active) begin
        close_pending <= 1'b1;
        close_unit <= unit_open;
        close_credit <= unit_open && unit_position[1:0] == 2'd0 && beats_ahead == 2'd0;
      end
      markers_owed <= markers_owed + 2'(pending) + 2'(symbol_complete);
    end else begin
      // symbol arrival
      if (symbol_complete) begin
        if (!start_now || pending) begin
          pending <= 1'b1;
          pending_parity <= symbol_complete_parity;
          pending_cancel <= cancel_enable;
        end
      end

      // start, from the pending slot or straight from the arrival
      if (start_now) begin
        active <= 1'b1;
        if (pending) begin
          active_parity <= pending_parity;
          active_cancel <= pending_cancel;
          if (!symbol_complete)
            pending <= 1'b0;
        end else begin
          active_parity <= symbol_complete_parity;
          active_cancel <= cancel_enable;
        end
      end

      // end of issue
      if (finish)
        active <= 1'b0;

      if (issue_close_now)
        close_pending <= 1'b0;
      if (issue_marker_now)
        markers_owed <= markers_owed - 2'd1;
    end
  end

  // A symbol is open from the cycle its last tone is taken until its end
  // marker leaves the link. The count leads symbol_complete by the two
  // buffer-write registers, so the half is held for the whole processing.
  logic [1:0] open_next;

  assign open_next = open_symbols + 2'(last_tone_taken) - 2'(symbol_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_symbols <= '0;
      processing <= 1'b0;
    end else begin
      open_symbols <= open_next;
      processing <= open_next != 2'd0;
    end
  end

  // An open symbol keeps its buffer half, because its last bank reads follow
  // the end of issue by the command delay and the bank registers. Open
  // symbols hold different halves and end in order, so each end frees the
  // half of the oldest one.
  logic oldest_parity;

  always_ff @(posedge clk) begin
    if (reset)
      oldest_parity <= 1'b0;
    else if (open_symbols == 2'd0 || (open_symbols == 2'd1 && symbol_done))
      oldest_parity <= last_tone_parity;
    else if (symbol_done)
      oldest_parity <= !oldest_parity;
  end

  always_comb begin
    half_busy = '0;
    if (open_symbols[1])
      half_busy = 2'b11;
    else if (open_symbols[0])
      half_busy[oldest_parity] = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Unit finder over the occupancy vector
  // -------------------------------------------------------------------------
  // The finder is primed with the first unit while idle, because the
  // allocation only changes at a PPDU start.
  logic             finder_loaded;
  logic [73:0]      remaining;
  logic [9:0]       group_any;
  logic [9:0][2:0]  group_low;
  logic             summary_fresh;
  logic             pick_valid;
  logic [6:0]       pick_slot;
  logic             found_valid;
  plan_t            found;
  logic             finder_empty;
  logic             finder_flush;
  logic             pick_now;
  logic             describe_now;
  logic             fetch_take;
  logic [6:0]       next_slot;
  logic [79:0]      remaining_padded;

  assign finder_flush = abort || ppdu_start || finish;
  assign finder_empty = finder_loaded && remaining == '0 && !pick_valid && !found_valid;
  assign remaining_padded = {6'd0, remaining};

  always_comb begin
    next_slot = '0;
    for (int group = 9; group >= 0; group--) begin
      if (group_any[group])
        next_slot = 7'(8 * group) + 7'(group_low[group]);
    end
  end

  assign describe_now = pick_valid && (!found_valid || fetch_take);
  assign pick_now = finder_loaded && summary_fresh && group_any != '0 && (!pick_valid || describe_now);

  always_ff @(posedge clk) begin
    for (int group = 0; group < 10; group++) begin
      group_any[group] <= remaining_padded[8*group +: 8] != 8'd0;
      group_low[group] <= '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (remaining_padded[8*group + bit_index])
          group_low[group] <= 3'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || finder_flush) begin
      finder_loaded <= 1'b0;
      summary_fresh <= 1'b0;
      pick_valid <= 1'b0;
      found_valid <= 1'b0;
    end else if (!finder_loaded) begin
      finder_loaded <= 1'b1;
      summary_fresh <= 1'b0;
    end else begin
      summary_fresh <= !pick_now;
      if (pick_now) begin
        pick_valid <= 1'b1;
      end else if (describe_now) begin
        pick_valid <= 1'b0;
      end
      if (describe_now)
        found_valid <= 1'b1;
      else if (fetch_take)
        found_valid <= 1'b0;
    end
  end

  // The occupancy vector and the picked slot are left alone by a flush, which
  // keeps the late end of issue (finish) off their enables. The vector is
  // reloaded in the cycle after a flush and nothing reads it before:
  // finder_empty is gated by finder_loaded, and the first summary after the
  // reload is marked stale. The slot is read only while pick_valid is set.
  always_ff @(posedge clk) begin
    if (pick_now)
      pick_slot <= next_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (!finder_loaded) begin
      remaining <= unit_start;
    end else if (pick_now) begin
      remaining[next_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (describe_now)
      found <= unit_plan(pick_slot, unit_size[pick_slot], alloc_format);
  end

  // -------------------------------------------------------------------------
  // Table reads
  // -------------------------------------------------------------------------
  logic        tag_valid [2];
  plan_t       tag_plan [2];
  logic [2:0]  unit_count;
  logic [1:0]  in_flight;
  logic        unit_push;
  logic        unit_pop;
  unit_t       arriving;

  assign in_flight = 2'(tag_valid[0]) + 2'(tag_valid[1]);
  assign table_read_request = active && found_valid && correction_ready[active_parity][found.slot]
                              && 3'(in_flight) + unit_count < 3'(UNIT_DEPTH);
  assign table_read_slot = found.slot;
  assign fetch_take = table_read_request && table_read_grant;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= fetch_take;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_plan[0] <= found;
    tag_plan[1] <= tag_plan[0];
  end

  always_comb begin
    arriving.plan = tag_plan[1];
    arriving.user = alloc_select ? table_read_user[23:12] : table_read_user[11:0];
    arriving.mcs = unit_mcs[tag_plan[1].slot];
    arriving.omega = active_parity ? table_read_user[47:36] : table_read_user[35:24];
    if (active_parity) begin
      arriving.theta = table_read_correction[47:32];
      arriving.tau = table_read_correction[63:48];
    end else begin
      arriving.theta = table_read_correction[15:0];
      arriving.tau = table_read_correction[31:16];
    end
  end

  assign unit_push = tag_valid[1] && table_read_valid && !abort;

  always_ff @(posedge clk) begin
    if (reset || abort)
      symbol_has_units <= 1'b0;
    else if (start_now)
      symbol_has_units <= 1'b0;
    else if (fetch_take)
      symbol_has_units <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Unit queue, head at entry 0
  // -------------------------------------------------------------------------
  unit_t unit_entry [UNIT_DEPTH];

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      unit_count <= '0;
    end else begin
      unit_count <= unit_count + 3'(unit_push) - 3'(unit_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < UNIT_DEPTH; entry++) begin
      if (unit_pop) begin
        if (unit_push && 3'(entry) == unit_count - 3'd1)
          unit_entry[entry] <= arriving;
        else if (entry < UNIT_DEPTH - 1)
          unit_entry[entry] <= unit_entry[entry + 1];
      end else if (unit_push && 3'(entry) == unit_count) begin
        unit_entry[entry] <= arriving;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Segment preparation: phi(k0 + j) = theta * 2^8 + tau * (k0 + j)
  // -------------------------------------------------------------------------
  logic [2:0]         segment_index;
  logic [1:0]         segment_count;
  logic               prepare_valid;
  logic               launch;
  logic               launch_empty;
  logic               launch_last;
  logic               more_units;
  logic signed [10:0] launch_first;
  unit_t              head_unit;
  segment_t           prepared;

  logic               prepare_empty;
  logic signed [10:0] prepare_first;
  logic [10:0]        prepare_length;
  logic [15:0]        prepare_theta;
  logic signed [15:0] prepare_tau;
  logic signed [21:0] prepare_product_low;
  logic signed [20:0] prepare_product_high;
  logic [11:0]        prepare_user;
  logic [3:0]         prepare_mcs;
  logic [11:0]        prepare_omega;
  logic [10:0]        prepare_tones;
  logic               prepare_unit_last;
  logic               prepare_symbol_last;

  assign head_unit = unit_entry[0];
  assign launch_last = 4'(segment_index) == head_unit.plan.segments - 4'd1;
  assign more_units = !(finder_empty && in_flight == 2'd0 && unit_count == 3'd1);
  assign launch = active && unit_count != 3'd0
                  && 2'(prepare_valid) + segment_count < 2'(SEGMENT_DEPTH);
  assign launch_empty = active && finder_empty && !symbol_has_units && !empty_launched && in_flight == 2'd0
                        && 2'(prepare_valid) + segment_count < 2'(SEGMENT_DEPTH);
  assign unit_pop = launch && launch_last;

  always_ff @(posedge clk) begin
    if (reset || abort || start_now)
      empty_launched <= 1'b0;
    else if (launch_empty)
      empty_launched <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      segment_index <= '0;
    end else if (launch) begin
      segment_index <= launch_last ? 3'd0 : segment_index + 3'd1;
    end
  end

  // The first tone of the next launch stands in a register, so that the
  // products below start from registers. It follows the head of the unit
  // queue: the next segment of the head, the unit behind it after a pop, or
  // the arriving unit when that becomes the head.
  always_ff @(posedge clk) begin
    if (launch && !launch_last)
      launch_first <= segment_first(head_unit.plan.centre, head_unit.plan.block_segments, head_unit.plan.block,
                                    head_unit.plan.first, segment_index + 3'd1);
    else if (unit_pop && unit_count > 3'd1)
      launch_first <= unit_entry[1].plan.first;
    else if (unit_push && unit_count == 3'(unit_pop))
      launch_first <= arriving.plan.first;
  end

  always_ff @(posedge clk) begin
    if (reset || abort)
      prepare_valid <= 1'b0;
    else
      prepare_valid <= launch || launch_empty;
  end

  always_ff @(posedge clk) begin
    prepare_empty <= !launch;
    prepare_first <= launch_first;
    prepare_length <= head_unit.plan.segment_length;
    prepare_theta <= head_unit.theta;
    prepare_tau <= head_unit.tau;
    prepare_product_low <= head_unit.tau * signed'({1'b0, launch_first[5:0]});
    prepare_product_high <= head_unit.tau * signed'(launch_first[10:6]);
    prepare_user <= head_unit.user;
    prepare_mcs <= head_unit.mcs;
    prepare_omega <= head_unit.omega;
    prepare_tones <= head_unit.plan.tones;
    prepare_unit_last <= launch_last;
    prepare_symbol_last <= !launch || (launch_last && !more_units);
  end

  // The lanes take the derotation angle, the phase negated. Each lane's
  // reload is one sum, so that it takes a single carry chain.
  logic signed [23:0] tau_wide;

  assign tau_wide = 24'(prepare_tau);

  always_comb begin
    prepared.empty = prepare_empty;
    prepared.first = prepare_first;
    prepared.length = prepare_empty ? 11'd0 : prepare_length;
    prepared.last = prepare_first + signed'(prepare_length) - 11'sd1;
    for (int lane = 0; lane < LANES; lane++)
      prepared.reload[lane] = 24'd0 - {prepare_theta, 8'd0} - 24'(prepare_product_low)
                              - (24'(prepare_product_high) << 6) - 24'(lane) * tau_wide;
    prepared.step = 24'(LANES) * tau_wide;
    prepared.user = prepare_user;
    prepared.mcs = prepare_mcs;
    prepared.omega = prepare_omega;
    prepared.tones = prepare_tones;
    prepared.edge_position = prepare_tones - 11'd3;
    prepared.beats = 10'((prepare_tones + 11'd3) >> 2);
    prepared.unit_last_segment = prepare_unit_last;
    prepared.symbol_last = prepare_symbol_last;
  end

  // -------------------------------------------------------------------------
  // Segment queue
  // -------------------------------------------------------------------------
  // The two entries are read and written by pointers, so that the late pop
  // only turns read_index and does not steer every bit of both entries. The
  // read pointer is kept in two copies: one for the fields of the issue
  // decision, one for the fields that only the issue registers take.
  segment_t           segment_entry [SEGMENT_DEPTH];
  logic               segment_pop;
  logic [1:0]         read_index;
  logic               write_index;
  // each copy of the head carries only its own fields
  /* verilator lint_off UNUSEDSIGNAL */
  segment_t           head;
  segment_t           head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] after_first;

  assign head = segment_entry[read_index[0]];
  assign head_data = segment_entry[read_index[1]];
  assign after_first = segment_entry[!read_index[1]].first;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      segment_count <= '0;
      read_index <= '0;
      write_index <= 1'b0;
    end else begin
      segment_count <= segment_count + 2'(prepare_valid) - 2'(segment_pop);
      read_index <= read_index ^ {2{segment_pop}};
      write_index <= write_index ^ prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_valid)
      segment_entry[write_index] <= prepared;
  end

  // -------------------------------------------------------------------------
  // Boundary with the unit above
  // -------------------------------------------------------------------------
  logic               upper_known;
  logic               upper_boundary;
  logic [3:0]         upper_gap;
  logic               lower_boundary;
  logic [3:0]         lower_gap;
  logic               lower_id;
  logic               boundary_id;
  logic signed [11:0] upper_distance;
  logic               unit_end;

  assign upper_distance = 12'(after_first) - 12'(head.last);

  always_ff @(posedge clk) begin
    if (reset || abort || segment_pop) begin
      upper_known <= 1'b0;
      upper_boundary <= 1'b0;
    end else if (!upper_known && segment_count != 2'd0 && head.unit_last_segment && !head.empty) begin
      if (head.symbol_last) begin
        upper_known <= 1'b1;
        upper_boundary <= 1'b0;
      end else if (segment_count == 2'd2) begin
        upper_known <= 1'b1;
        upper_boundary <= upper_distance <= 12'sd8;
        upper_gap <= upper_distance[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_id <= 1'b0;
      lower_boundary <= 1'b0;
    end else if (abort) begin
      lower_boundary <= 1'b0;
    end else if (unit_end) begin
      lower_boundary <= upper_boundary;
      lower_gap <= upper_gap;
      lower_id <= boundary_id;
      if (upper_boundary)
        boundary_id <= !boundary_id;
    end
  end

  // -------------------------------------------------------------------------
  // Issue decision
  // -------------------------------------------------------------------------
  logic [10:0] segment_offset;
  logic [10:0] segment_left;
  logic [1:0]  lanes_now;
  logic [10:0] edge_position;
  logic        edge_window;
  logic        edge_start;
  logic        new_beat;
  logic [9:0]  beats_to_end;
  logic [1:0]  reserve;
  logic        issue_now;
  logic        issue_tones_now;
  logic        abort_close_credit;
  logic [1:0]  abort_release;

  assign segment_left = head.length - segment_offset;
  assign lanes_now = (segment_left < 11'(LANES)) ? 2'(segment_left) : 2'(LANES);
  assign edge_position = head.edge_position;
  assign edge_window = head.unit_last_segment && unit_position <= edge_position
                       && unit_position + 11'(lanes_now) > edge_position;
  assign edge_start = edge_window && upper_boundary;
  assign new_beat = unit_position[1:0] == 2'd0 || 3'(unit_position[1:0]) + 3'(lanes_now) > 3'd4;
  assign beats_to_end = head.beats - 10'((unit_position + 11'd3) >> 2);

  // The reservation of the last cycle has not reached the count yet
  logic [5:0] credits_free;

  assign credits_free = credits_available - 6'(credit_reserve);

  always_comb begin
    if (edge_start)
      reserve = 2'(beats_to_end + 10'd1 - 10'(beats_ahead));
    else if (new_beat && beats_ahead == 2'd0)
      reserve = 2'd1;
    else
      reserve = 2'd0;
  end

  assign issue_tones_now = active && !abort && segment_count != 2'd0 && !head.empty
                           && !(edge_window && !upper_known) && credits_free >= 6'(reserve);
  assign issue_marker_now = !active && !close_pending && !abort && markers_owed != 2'd0;
  assign issue_close_now = close_pending && !abort && (!close_credit || credits_free != 6'd0);
  assign issue_now = issue_tones_now || (active && !abort && segment_count != 2'd0 && head.empty);
  assign segment_pop = issue_now && (head.empty || segment_offset + 11'(lanes_now) == head.length);
  assign unit_end = issue_tones_now && unit_position + 11'(lanes_now) == head.tones;
  assign finish = segment_pop && head.symbol_last;

  // closing an aborted unit uses a credit that was reserved ahead, if any
  assign abort_close_credit = active && unit_open && unit_position[1:0] == 2'd0 && beats_ahead != 2'd0;
  assign abort_release = beats_ahead - 2'(abort_close_credit);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      segment_offset <= '0;
      unit_position <= '0;
      unit_open <= 1'b0;
      beats_ahead <= '0;
    end else if (issue_tones_now) begin
      segment_offset <= segment_pop ? 11'd0 : segment_offset + 11'(lanes_now);
      unit_position <= unit_end ? 11'd0 : unit_position + 11'(lanes_now);
      unit_open <= !unit_end;
      beats_ahead <= beats_ahead + reserve - 2'(new_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_reserve <= '0;
      credit_release <= '0;
    end else begin
      if (issue_tones_now)
        credit_reserve <= reserve;
      else if (issue_close_now)
        credit_reserve <= 2'(close_credit);
      else
        credit_reserve <= '0;
      credit_release <= (abort && active) ? abort_release : 2'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Issue registers
  // -------------------------------------------------------------------------
  logic [10:0]        position [LANES];
  logic signed [10:0] tone [LANES];
  logic               any_low;

  always_comb begin
    any_low = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = unit_position + 11'(lane);
      tone[lane] = head_data.first + signed'(segment_offset) + 11'(lane);
      if (lower_boundary && position[lane] < 11'd3)
        any_low = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_lane_valid <= '0;
      issue_symbol_end <= 1'b0;
      issue_close <= 1'b0;
      phase_load <= 1'b0;
      phase_advance <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        issue_lane_valid[lane] <= issue_tones_now && lane < int'(lanes_now);
      issue_symbol_end <= finish || issue_close_now || issue_marker_now;
      issue_close <= issue_close_now && close_unit;
      phase_load <= issue_tones_now && segment_offset == 11'd0;
      phase_advance <= issue_tones_now && segment_offset != 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_tones_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        issue_tone[lane] <= {~tone[lane][10], tone[lane][9:0]};
        issue_unit_first[lane] <= position[lane] == 11'd0;
        issue_unit_last[lane] <= position[lane] == head.tones - 11'd1;
        issue_low_edge[lane] <= lower_boundary && position[lane] < 11'd3;
        issue_high_edge[lane] <= head.unit_last_segment && upper_boundary && position[lane] >= edge_position;
        issue_edge_index[lane] <= (lower_boundary && position[lane] < 11'd3) ? position[lane][1:0]
                                                                              : 2'(position[lane] - edge_position);
      end
      issue_half <= active_parity;
      issue_user <= head_data.user;
      issue_mcs <= head_data.mcs;
      issue_omega <= head_data.omega;
      issue_gap <= any_low ? lower_gap : upper_gap;
      issue_boundary_id <= any_low ? lower_id : boundary_id;
      issue_cancel_enable <= active_cancel;
      phase_reload <= head_data.reload;
      phase_step <= head_data.step;
    end
  end

endmodule
