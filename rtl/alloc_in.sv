// ===========================================================================
// alloc_in.sv : allocation intake, checks and current/pending state
// ===========================================================================

module alloc_in
  import zaria_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // allocation stream
  input  logic             alloc_valid,
  input  logic             alloc_last,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63 to 31 are reserved and ignored
  input  logic [63:0]      alloc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             alloc_ready,

  // symbol state; tone_valid and tone_first come straight from the pins
  input  logic             tone_valid,
  input  logic             tone_first,
  input  logic             tone_first_registered,
  input  logic             receiving,
  input  logic             processing,
  input  logic             estimate_start,

  // pending copy writes into the user table
  output logic             user_write,
  output logic [6:0]       user_write_slot,
  output logic [11:0]      user_write_fields,
  output logic             user_write_copy,
  input  logic             user_write_grant,

  // current allocation
  output logic             alloc_select,
  output logic [73:0]      unit_start,
  output logic [73:0][2:0] unit_size,
  output logic [73:0][3:0] unit_mcs,
  output logic             alloc_format,

  // status
  output logic [6:0]       alloc_units_current,
  output logic [6:0]       alloc_units_pending,
  output logic             alloc_pending_complete,
  output logic             event_alloc_error
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        take;
  logic        in_valid;
  logic        in_last;
  logic [30:0] in_entry;
  logic        in_marker;

  assign take = alloc_valid & alloc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= take;
      in_last  <= alloc_last;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= alloc_data[30:0];
  end

  // An entry taken in the cycle of est_first travels beside its marker and
  // is committed first, so it belongs to the allocation that takes effect
  assign in_marker = estimate_start;

  // ---------------------------------------------------------------------------
  // Stage 1: block and offset of the start tone
  // ---------------------------------------------------------------------------
  logic               entry_format;
  logic signed [10:0] entry_start;
  logic [2:0]         block;
  logic [2:0]         above_count;

  assign entry_format = in_entry[19];
  assign entry_start  = $signed(in_entry[30:20]);

  always_comb begin
    above_count = '0;
    for (int b = 1; b < 8; b++) begin
      if (entry_start >= block_first(entry_format, 3'(b)))
        above_count = above_count + 3'd1;
    end
  end

  assign block = above_count;

  logic               s1_valid;
  logic               s1_last;
  logic               s1_marker;
  logic [19:0]        s1_fields;
  logic [2:0]         s1_block;
  logic signed [10:0] s1_offset;
  logic               s1_centre;
  logic               s1_centre_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid  <= 1'b0;
      s1_marker <= 1'b0;
    end else begin
      s1_valid  <= in_valid;
      s1_marker <= in_marker;
    end
  end

  always_ff @(posedge clk) begin
    s1_last        <= in_last;
    s1_fields      <= in_entry[19:0];
    s1_block       <= block;
    s1_offset      <= entry_start - block_first(entry_format, block);
    s1_centre      <= (entry_format == FORMAT_HE) && (entry_start == -11'sd528 || entry_start == 11'sd496);
    s1_centre_high <= entry_start == 11'sd496;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: legal start and first slot
  // ---------------------------------------------------------------------------
  logic [2:0] s1_size;
  logic       legal;
  logic [3:0] place;
  logic [6:0] block_slot;

  assign s1_size = s1_fields[18:16];

  always_comb begin
    legal = 1'b0;
    place = '0;
    case (s1_size)
      SIZE_26: begin
        for (int i = 0; i < 9; i++) begin
          if (s1_offset == 11'(SLOT_OFFSET[i])) begin
            legal = 1'b1;
            place = 4'(i);
          end
        end
      end
      SIZE_52: begin
        case (s1_offset)
          11'sd1:   begin legal = 1'b1; place = 4'd0; end
          11'sd55:  begin legal = 1'b1; place = 4'd2; end
          11'sd135: begin legal = 1'b1; place = 4'd5; end
          11'sd189: begin legal = 1'b1; place = 4'd7; end
          default:  legal = 1'b0;
        endcase
      end
      SIZE_106: begin
        case (s1_offset)
          11'sd1:   begin legal = 1'b1; place = 4'd0; end
          11'sd135: begin legal = 1'b1; place = 4'd5; end
          default:  legal = 1'b0;
        endcase
      end
      SIZE_242:   legal = s1_offset == 11'sd0;
      SIZE_484:   legal = (s1_offset == 11'sd0) && !s1_block[0];
      SIZE_996:   legal = (s1_offset == 11'sd0) && (s1_block[1:0] == 2'd0);
      SIZE_2X996: legal = (s1_offset == 11'sd0) && (s1_block == 3'd0);
      default:    legal = 1'b0;
    endcase
  end

  // first slot of the block: 9b, plus one from block 2 and one from block 6
  assign block_slot = {1'b0, s1_block, 3'b000} + 7'(s1_block) + 7'(s1_block >= 3'd2) + 7'(s1_block >= 3'd6);

  logic        s2_valid;
  logic        s2_last;
  logic        s2_marker;
  logic [19:0] s2_fields;
  logic        s2_legal;
  logic [6:0]  s2_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid  <= 1'b0;
      s2_marker <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_marker <= s1_marker;
    end
  end

  always_ff @(posedge clk) begin
    s2_last   <= s1_last;
    s2_fields <= s1_fields;
    if (s1_centre && s1_size == SIZE_26) begin
      s2_legal <= 1'b1;
      s2_slot  <= s1_centre_high ? 7'(CENTRE_HIGH) : 7'(CENTRE_LOW);
    end else begin
      s2_legal <= legal;
      s2_slot  <= block_slot + 7'(place);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: overlap, format and commit
  // ---------------------------------------------------------------------------
  logic [73:0]      pending_start;
  logic [73:0][2:0] pending_size;
  logic [73:0]      pending_covered;
  logic [6:0]       pending_units;
  logic             pending_complete;
  logic             pending_format;
  logic             pending_named;

  logic [2:0]       s2_size;
  logic             s2_format;
  logic [73:0]      span;
  logic [73:0]      unit_cover;
  logic             fresh;
  logic             overlap;
  logic             format_differs;
  logic             accept;
  logic             reject;

  assign s2_size   = s2_fields[18:16];
  assign s2_format = s2_fields[19];

  // The first entry after an alloc_last starts a new pending allocation
  assign fresh = pending_complete;

  assign span           = (74'd1 << unit_slots(s2_size)) - 74'd1;
  assign unit_cover          = span << s2_slot;
  assign overlap        = !fresh && ((unit_cover & pending_covered) != '0);
  assign format_differs = !fresh && pending_named && (s2_format != pending_format);
  assign accept         = s2_valid && s2_legal && !overlap && !format_differs;
  assign reject         = s2_valid && !accept;

  // pending state after this cycle's entry
  logic [73:0]      next_start;
  logic [73:0][2:0] next_size;
  logic [73:0][3:0] next_mcs;
  logic [73:0][3:0] pending_mcs;
  logic [73:0]      next_covered;
  logic [6:0]       next_units;
  logic             next_complete;
  logic             next_format;
  logic             next_named;
  logic             flip;

  always_comb begin
    next_start    = pending_start;
    next_size     = pending_size;
    next_mcs      = pending_mcs;
    next_covered  = pending_covered;
    next_units    = pending_units;
    next_complete = pending_complete;
    next_format   = pending_format;
    next_named    = pending_named;

    if (s2_valid && fresh) begin
      next_start    = '0;
      next_covered  = '0;
      next_units    = '0;
      next_complete = 1'b0;
      next_format   = FORMAT_HE;
      next_named    = 1'b0;
    end

    if (accept) begin
      next_start[s2_slot] = 1'b1;
      next_size[s2_slot]  = s2_size;
      next_mcs[s2_slot]   = s2_fields[15:12];
      next_covered        = next_covered | unit_cover;
      next_units          = next_units + 7'd1;
      if (!next_named) begin
        next_format = s2_format;
        next_named  = 1'b1;
      end
    end

    if (s2_valid && s2_last)
      next_complete = 1'b1;
  end

  assign flip = s2_marker && next_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_start    <= '0;
      pending_covered  <= '0;
      pending_units    <= '0;
      pending_complete <= 1'b0;
      pending_format   <= FORMAT_HE;
      pending_named    <= 1'b0;
      unit_start       <= '0;
      alloc_format     <= FORMAT_HE;
      alloc_select     <= 1'b0;
      alloc_units_current <= '0;
    end else if (flip) begin
      pending_start    <= '0;
      pending_covered  <= '0;
      pending_units    <= '0;
      pending_complete <= 1'b0;
      pending_format   <= FORMAT_HE;
      pending_named    <= 1'b0;
      unit_start       <= next_start;
      if (next_named)
        alloc_format <= next_format;
      alloc_select     <= ~alloc_select;
      alloc_units_current <= next_units;
    end else begin
      pending_start    <= next_start;
      pending_covered  <= next_covered;
      pending_units    <= next_units;
      pending_complete <= next_complete;
      pending_format   <= next_format;
      pending_named    <= next_named;
    end
  end

  // Sizes and MCS are read only where a start bit is set, so they need no reset
  always_ff @(posedge clk) begin
    pending_size <= next_size;
    pending_mcs  <= next_mcs;
    if (flip) begin
      unit_size <= next_size;
      unit_mcs  <= next_mcs;
    end
  end

  assign alloc_units_pending    = pending_units;
  assign alloc_pending_complete = pending_complete;

  always_ff @(posedge clk) begin
    if (reset)
      event_alloc_error <= 1'b0;
    else
      event_alloc_error <= reject;
  end

  // ---------------------------------------------------------------------------
  // User table write
  // ---------------------------------------------------------------------------
  // The pending copy is the one that the select bit does not name
  always_ff @(posedge clk) begin
    if (reset)
      user_write <= 1'b0;
    else if (accept)
      user_write <= 1'b1;
    else if (user_write_grant)
      user_write <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      user_write_slot   <= s2_slot;
      user_write_fields <= s2_fields[11:0];
      user_write_copy   <= ~alloc_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // One entry at a time. The ready register falls in the cycle after an
  // entry or a tone_first at the pins, and the tone_first in the tone input
  // register holds it low for the cycle before receiving rises.
  logic busy;
  logic blocked;

  assign busy    = take | in_valid | s1_valid | s2_valid | user_write;
  assign blocked = receiving | processing | tone_first_registered | (tone_valid & tone_first);

  always_ff @(posedge clk) begin
    if (reset)
      alloc_ready <= 1'b0;
    else
      alloc_ready <= !busy && !blocked;
  end

endmodule
