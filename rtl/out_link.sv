// ===========================================================================
// out_link.sv : beat packer, credit count and output link
// ===========================================================================

module out_link #(
  parameter int LANES = 2
)
(
  input  logic                    clk,
  input  logic                    reset,

  // corrected tones
  input  logic [LANES-1:0]        tone_valid,
  input  logic [LANES-1:0][127:0] tone_data,
  input  logic [LANES-1:0]        tone_unit_first,
  input  logic [LANES-1:0]        tone_unit_last,
  input  logic [11:0]             tone_user,
  input  logic                    tone_symbol_end,
  input  logic                    tone_close,

  // credit reservation by the sequencer
  input  logic [1:0]              credit_reserve,
  input  logic [1:0]              credit_release,
  output logic [5:0]              credits_available,
  output logic [5:0]              credits_held,

  // link
  output logic                    out_valid,
  output logic [511:0]            out_data,
  output logic [2:0]              out_tones,
  output logic [11:0]             out_user,
  output logic                    out_first,
  output logic                    out_last,
  output logic                    out_link_up,
  input  logic                    out_credit,

  output logic                    event_symbol_done,
  output logic                    event_credit_overflow
);

  // -------------------------------------------------------------------------
  // Incoming tones
  // -------------------------------------------------------------------------
  // Valid lanes are always the lowest ones, and a unit's last tone never
  // falls beyond the beat that the cycle completes.
  logic [2:0] incoming;
  logic       incoming_last;
  logic       incoming_first;

  assign incoming_first = |(tone_valid & tone_unit_first);

  always_comb begin
    incoming = '0;
    incoming_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tone_valid[lane]) begin
        incoming = incoming + 3'd1;
        incoming_last = incoming_last | tone_unit_last[lane];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Beat assembly
  // -------------------------------------------------------------------------
  logic [2:0][127:0] held_tone;
  logic [1:0]        held_count;
  logic              held_first;
  logic [11:0]       held_user;
  logic [3:0]        total;
  logic [6:0][127:0] lined_up;
  logic              emit;
  logic              beat_full;

  assign total = 4'(held_count) + 4'(incoming);
  assign beat_full = total >= 4'd4;
  assign emit = beat_full || incoming_last || tone_close;

  always_comb begin
    lined_up = '0;
    for (int place = 0; place < 7; place++) begin
      if (place < int'(held_count) && place < 3)
        lined_up[place] = held_tone[place];
      for (int lane = 0; lane < LANES; lane++) begin
        if (place == int'(held_count) + lane && tone_valid[lane])
          lined_up[place] = tone_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      held_first <= 1'b0;
    end else if (emit) begin
      held_count <= beat_full ? 2'(total - 4'd4) : 2'd0;
      held_first <= 1'b0;
    end else begin
      held_count <= 2'(total);
      if (held_count == 2'd0)
        held_first <= incoming_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < 3; place++)
      held_tone[place] <= emit ? lined_up[place + 4] : lined_up[place];
    if (tone_valid[0])
      held_user <= tone_user;
  end

  // -------------------------------------------------------------------------
  // Output beat
  // -------------------------------------------------------------------------
  logic [2:0] beat_tones;

  assign beat_tones = beat_full ? 3'd4 : 3'(total);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_tones <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_user <= '0;
      out_data <= '0;
      event_symbol_done <= 1'b0;
    end else begin
      out_valid <= emit;
      event_symbol_done <= tone_symbol_end;
      if (emit) begin
        out_tones <= beat_tones;
        out_first <= (held_count == 2'd0) ? incoming_first : held_first;
        out_last <= incoming_last || tone_close;
        out_user <= tone_valid[0] ? tone_user : held_user;
        for (int place = 0; place < 4; place++)
          out_data[128*place +: 128] <= (3'(place) < beat_tones) ? lined_up[place] : 128'd0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------
  // The returned credit is registered at the port, because its input budget
  // leaves no room for logic. The sequencer sees it in the same cycle as
  // before through credit_visible, so the credit loop keeps its length. At a
  // full count it is hidden for that cycle, since it may be the one lost.
  logic       credit_in;
  logic       credit_visible;
  logic       credit_counted;
  logic [5:0] available;
  logic [5:0] held_up;
  logic [5:0] held_down;
  logic [5:0] available_next;

  always_ff @(posedge clk) begin
    if (reset)
      credit_in <= 1'b0;
    else
      credit_in <= out_credit & out_link_up;
  end

  assign credit_visible    = credit_in && credits_held != 6'd63;
  assign credits_available = available + 6'(credit_visible);

  // The send comes last, so the held count forms both outcomes and the
  // send picks one. A credit with a send always counts, since the send
  // leaves room. The available count is held less reserved, which a send
  // leaves unchanged.
  assign held_up        = (credits_held == 6'd63) ? 6'd63 : credits_held + 6'd1;
  assign held_down      = credits_held - 6'd1;
  assign credit_counted = credit_in && (emit || credits_held != 6'd63);
  assign available_next = available - 6'(credit_reserve) + 6'(credit_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_link_up <= 1'b0;
      credits_held <= '0;
      available <= '0;
    end else begin
      out_link_up <= 1'b1;
      case ({emit, credit_in})
        2'b01:   credits_held <= held_up;
        2'b10:   credits_held <= held_down;
        default: credits_held <= credits_held;
      endcase
      available <= credit_counted ? available_next + 6'd1 : available_next;
    end
  end

  // Credit overflow
  // A credit that is not counted is the one lost at a full count. The event
  // is registered here, because the register port sits at the far edge.
  always_ff @(posedge clk) begin
    if (reset)
      event_credit_overflow <= 1'b0;
    else
      event_credit_overflow <= credit_in & ~credit_counted;
  end

endmodule
