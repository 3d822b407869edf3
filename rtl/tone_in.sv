// ===========================================================================
// tone_in.sv : data tone intake, symbol count and tone errors
// ===========================================================================

module tone_in
  import zaria_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // tone stream
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [127:0] tone_data,

  // settings and PPDU start
  input  logic [15:0]  loop_gain,
  input  logic         estimate_start,
  input  logic [6:0]   estimate_offset,
  input  logic [1:0]   half_busy,

  // tone taken this cycle, a cycle ahead of the buffer write
  output logic         tone_taken,
  output logic [10:0]  tone_taken_index,
  output logic [127:0] tone_taken_data,

  // symbol buffer writes
  output logic         sym_write,
  output logic         sym_write_half,
  output logic [10:0]  sym_write_tone,
  output logic [127:0] sym_write_data,
  output logic         symbol_complete,
  output logic         symbol_complete_parity,
  output logic         last_tone_taken,
  output logic         last_tone_parity,

  // symbol state for the pilot path and the allocation intake
  output logic         tone_first_registered,
  output logic         receiving,
  output logic         symbol_start,
  output logic         symbol_parity,
  output logic         source_parity,
  output logic         symbol_polarity,
  output logic [15:0]  symbol_gain,
  output logic         symbol_flush,
  output logic         history_clear,

  // error events
  output logic         event_tone_error,
  output logic         event_overrun
);

  // ---------------------------------------------------------------------------
  // Pilot polarity sequence
  // ---------------------------------------------------------------------------
  // Bit i is output i of the seven-bit register x7 xor x4, started at all
  // ones; bit 127 pads the index range and is never read
  localparam logic [127:0] POLARITY = 128'h7f1d8a5f542de72b306d746440934f70;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic [15:0]  in_gain;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= tone_valid;
      in_first <= tone_first;
    end
  end

  // Datapath register, qualified by in_valid. The gain is taken with the
  // pins, so a LOOP_GAIN write in the cycle of tone_first is not seen.
  always_ff @(posedge clk) begin
    in_data <= tone_data;
    in_gain <= loop_gain;
  end

  // ---------------------------------------------------------------------------
  // Symbol state
  // ---------------------------------------------------------------------------
  logic        active;
  logic        dropping;
  logic        stray_armed;
  logic [10:0] count;
  logic [14:0] timer;
  logic        current_parity;
  logic        next_parity;
  logic        last_parity;
  logic [6:0]  polarity_index;

  logic        first;
  logic        tone;
  logic        timeout;
  logic        short_end;
  logic        long_tone;
  logic        start_parity;
  logic [6:0]  start_index;
  logic        overrun;
  logic        take_first;
  logic        take_tone;
  logic        last_tone;

  assign first   = in_valid & in_first;
  assign tone    = in_valid & ~in_first;
  assign timeout = active & (timer == 15'(LONG_SYMBOL));

  // An est_first or a timeout ends the symbol ahead of a tone in the same cycle
  assign short_end = active & (first | estimate_start | timeout);
  // The first tone outside a symbol after a tone_first or an est_first
  // counts once; a tone in the cycle of a timeout is already outside
  assign long_tone = stray_armed & tone & (~active | timeout) & ~estimate_start;

  // An est_first restarts the symbol count ahead of a tone_first in the same cycle
  assign start_parity = estimate_start ? 1'b0 : next_parity;
  assign start_index  = estimate_start ? estimate_offset : polarity_index;

  assign overrun    = first & half_busy[start_parity];
  assign take_first = first & ~overrun;
  assign take_tone  = tone & active & ~dropping & ~estimate_start & ~timeout;
  assign last_tone  = take_tone & (count == 11'd2047);

  // last tone, for the half hold
  assign last_tone_taken  = last_tone;
  assign last_tone_parity = current_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      active         <= 1'b0;
      dropping       <= 1'b0;
      stray_armed    <= 1'b0;
      count          <= '0;
      timer          <= '0;
      current_parity <= 1'b0;
      next_parity    <= 1'b0;
      last_parity    <= 1'b0;
      polarity_index <= '0;
    end else begin
      if (first) begin
        active         <= 1'b1;
        dropping       <= overrun;
        stray_armed    <= 1'b1;
        count          <= 11'd1;
        timer          <= 15'd1;
        current_parity <= start_parity;
        next_parity    <= ~start_parity;
        polarity_index <= (start_index == 7'd126) ? 7'd0 : start_index + 7'd1;
        if (!overrun)
          last_parity <= start_parity;
      end else begin
        if (estimate_start) begin
          next_parity    <= 1'b0;
          polarity_index <= estimate_offset;
        end

        if (short_end) begin
          active <= 1'b0;
        end else if (active) begin
          timer <= timer + 15'd1;
          if (tone) begin
            count <= count + 11'd1;
            if (count == 11'd2047)
              active <= 1'b0;
          end
        end

        if (estimate_start)
          stray_armed <= 1'b1;
        else if (long_tone)
          stray_armed <= 1'b0;
      end
    end
  end

  // tone_first in the input register, for alloc_ready
  assign tone_first_registered = first;

  // ---------------------------------------------------------------------------
  // Tone tap for the pilot path
  // ---------------------------------------------------------------------------
  // Taken from the input register, so the pilot path gains a cycle on the
  // last pilot's update
  assign tone_taken       = take_first | take_tone;
  assign tone_taken_index = first ? 11'd0 : count;
  assign tone_taken_data  = in_data;

  // ---------------------------------------------------------------------------
  // Symbol buffer write
  // ---------------------------------------------------------------------------
  logic complete_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_write              <= 1'b0;
      complete_pending       <= 1'b0;
      symbol_complete        <= 1'b0;
      symbol_complete_parity <= 1'b0;
    end else begin
      sym_write              <= tone_taken;
      complete_pending       <= last_tone;
      symbol_complete        <= complete_pending;
      symbol_complete_parity <= sym_write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_write_half <= 1'b0;
      sym_write_tone <= '0;
    end else begin
      sym_write_half <= first ? start_parity : current_parity;
      sym_write_tone <= tone_taken_index;
    end
  end

  always_ff @(posedge clk) begin
    sym_write_data <= in_data;
  end

  // Kept high until the read side shows the symbol as busy
  always_ff @(posedge clk) begin
    if (reset)
      receiving <= 1'b0;
    else
      receiving <= (active & ~short_end & ~last_tone) | first | last_tone | complete_pending;
  end

  // ---------------------------------------------------------------------------
  // Symbol start for the pilot path
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_start    <= 1'b0;
      symbol_parity   <= 1'b0;
      source_parity   <= 1'b0;
      symbol_polarity <= 1'b0;
      symbol_gain     <= '0;
    end else begin
      symbol_start <= take_first;
      if (take_first) begin
        symbol_parity   <= start_parity;
        source_parity   <= last_parity;
        symbol_polarity <= POLARITY[start_index];
        symbol_gain     <= in_gain;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  // A tone in the cycle of a timeout is a second error, counted a cycle later
  logic second_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_flush     <= 1'b0;
      history_clear    <= 1'b0;
      second_error     <= 1'b0;
      event_tone_error <= 1'b0;
      event_overrun    <= 1'b0;
    end else begin
      symbol_flush     <= short_end;
      history_clear    <= short_end | long_tone;
      second_error     <= short_end & long_tone;
      event_tone_error <= short_end | long_tone | second_error;
      event_overrun    <= overrun;
    end
  end

endmodule
