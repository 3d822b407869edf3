// ===========================================================================
// est_in.sv : channel estimate intake and PPDU start
// ===========================================================================

module est_in
  import zaria_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // estimate stream
  input  logic         est_valid,
  input  logic         est_first,
  input  logic [127:0] est_data,

  // settings and state
  input  logic [6:0]   pilot_offset,
  input  logic         alloc_format,
  input  logic         receiving,
  input  logic         processing,

  // estimate bank writes
  output logic         est_write,
  output logic [10:0]  est_write_tone,
  output logic [127:0] est_write_data,

  // pilot table writes
  output logic         pilot_write,
  output logic [7:0]   pilot_write_index,
  output logic [127:0] pilot_write_data,

  // PPDU events
  output logic         estimate_start,
  output logic [6:0]   estimate_offset,
  output logic         ppdu_start,
  /* verilator lint_off SYMRSVDWORD */
  output logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         event_early_estimate
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic [6:0]   in_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= est_valid;
      in_first <= est_first;
    end
  end

  // The offset is taken with the pins, so a write in the cycle of est_first
  // is not seen
  always_ff @(posedge clk) begin
    in_data   <= est_data;
    in_offset <= pilot_offset;
  end

  assign estimate_start  = in_valid & in_first;
  assign estimate_offset = (in_offset == 7'd127) ? 7'd0 : in_offset;

  // ---------------------------------------------------------------------------
  // Tone count
  // ---------------------------------------------------------------------------
  logic        active;
  logic [10:0] count;
  logic        take;
  logic [10:0] tone;

  assign take = estimate_start | (in_valid & ~in_first & active);
  assign tone = estimate_start ? 11'd0 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count  <= '0;
    end else if (estimate_start) begin
      active <= 1'b1;
      count  <= 11'd1;
    end else if (take) begin
      count <= count + 11'd1;
      if (count == 11'd2047)
        active <= 1'b0;
    end
  end

  // After an early estimate the aborted symbol's last reads reach the banks
  // up to eight cycles after estimate_start, and tone t of the new set is
  // written t + 2 cycles after it, so tones 0 to 6 are not written. No unit
  // holds a tone below -1012, so those words are never read.
  localparam int GUARD_TONES = 7;

  logic early;
  logic guard_skip;
  logic guard_now;

  always_ff @(posedge clk) begin
    if (reset)
      guard_skip <= 1'b0;
    else if (estimate_start)
      guard_skip <= early;
  end

  assign guard_now = (estimate_start ? early : guard_skip) && tone < 11'(GUARD_TONES);

  always_ff @(posedge clk) begin
    if (reset) begin
      est_write      <= 1'b0;
      est_write_tone <= '0;
    end else begin
      est_write      <= take && !guard_now;
      est_write_tone <= tone;
    end
  end

  always_ff @(posedge clk) begin
    est_write_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Pilot positions
  // ---------------------------------------------------------------------------
  // The target follows the index one cycle later; positions are at least
  // eight tones apart, so a target is always ready before its tone.
  logic [7:0]  pilot_index;
  logic [10:0] pilot_target;
  logic        pilot_match;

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

  // tone index t of tone k
  function automatic logic [10:0] tone_of(input logic signed [10:0] k);
    return {~k[10], k[9:0]};
  endfunction

  // Target table of both formats, indexed by {format, pilot index}. Built at
  // elaboration, so the index reaches the target through a plain lookup and
  // not through the tone plan's adders.
  typedef logic [511:0][10:0] target_table_t;

  function automatic target_table_t target_table();
    target_table_t targets;
    targets = '0;
    for (int format = 0; format < 2; format++) begin
      for (int pilot = 0; pilot < PILOTS; pilot++)
        targets[256 * format + pilot] = tone_of(pilot_tone(format[0], 7'(pilot / 2), pilot[0]));
    end
    return targets;
  endfunction

  localparam target_table_t TARGETS = target_table();

  // The target is looked up again in every cycle, so it takes no reset
  always_ff @(posedge clk) begin
    pilot_target <= TARGETS[{alloc_format, pilot_index}];
  end

  assign pilot_match = take & (pilot_index < 8'(PILOTS)) & (tone == pilot_target) & ~estimate_start;

  always_ff @(posedge clk) begin
    if (reset)
      pilot_index <= '0;
    else if (estimate_start)
      pilot_index <= '0;
    else if (pilot_match)
      pilot_index <= pilot_index + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_write       <= 1'b0;
      pilot_write_index <= '0;
    end else begin
      pilot_write       <= pilot_match;
      pilot_write_index <= pilot_index;
    end
  end

  always_ff @(posedge clk) begin
    pilot_write_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // PPDU start
  // ---------------------------------------------------------------------------
  // ppdu_start follows est_first by two cycles, so that it comes in the cycle
  // in which the allocation intake commits a complete pending allocation,
  // and the new allocation holds from the cycle after ppdu_start.
  logic [1:0] start_delay;
  logic [1:0] abort_delay;

  assign early = estimate_start & (receiving | processing);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay          <= '0;
      abort_delay          <= '0;
      event_early_estimate <= 1'b0;
    end else begin
      start_delay          <= {start_delay[0], estimate_start};
      abort_delay          <= {abort_delay[0], early};
      event_early_estimate <= early;
    end
  end

  assign ppdu_start = start_delay[1];
  assign abort      = abort_delay[1];

endmodule
