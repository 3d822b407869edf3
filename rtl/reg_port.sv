// ===========================================================================
// reg_port.sv : register port, four-phase crossing and register file
// ===========================================================================

module reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_clk,
  input  logic        reg_reset,

  // register port (reg_clk)
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Address bits 1 and 0 are ignored, and no register has write bits above 15
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // settings
  output logic        cancel_enable,
  output logic [15:0] loop_gain,
  output logic [6:0]  pilot_offset,

  // events
  input  logic        event_tone_error,
  input  logic        event_overrun,
  input  logic        event_early_estimate,
  input  logic        event_alloc_error,
  input  logic        event_symbol_done,
  input  logic        event_credit_overflow,

  // status
  input  logic [6:0]  alloc_units_current,
  input  logic [6:0]  alloc_units_pending,
  input  logic        alloc_pending_complete,
  input  logic        alloc_format,
  input  logic [5:0]  credits_held
);

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------
  localparam logic [13:0] ADDRESS_ID               = 14'd0;
  localparam logic [13:0] ADDRESS_CONTROL          = 14'd1;
  localparam logic [13:0] ADDRESS_LOOP_GAIN        = 14'd2;
  localparam logic [13:0] ADDRESS_PILOT_OFFSET     = 14'd3;
  localparam logic [13:0] ADDRESS_STATUS           = 14'd4;
  localparam logic [13:0] ADDRESS_TONE_ERRORS      = 14'd5;
  localparam logic [13:0] ADDRESS_OVERRUNS         = 14'd6;
  localparam logic [13:0] ADDRESS_EARLY_ESTIMATES  = 14'd7;
  localparam logic [13:0] ADDRESS_ALLOC_ERRORS     = 14'd8;
  localparam logic [13:0] ADDRESS_SYMBOLS          = 14'd9;
  localparam logic [13:0] ADDRESS_ALLOCATION       = 14'd10;
  localparam logic [13:0] ADDRESS_CREDITS          = 14'd11;
  localparam logic [13:0] ADDRESS_CREDIT_OVERFLOWS = 14'd12;

  localparam logic [31:0] BLOCK_ID = 32'h5A554C54;

  // ===========================================================================
  // Interface side (reg_clk)
  // ===========================================================================
  logic        core_in_reset;
  logic        core_ack_seen;
  logic        request;
  logic        hold_write;
  logic [13:0] hold_address;
  logic [15:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // The core reset copy starts high, so nothing is acknowledged until it is seen low
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (reset),
    .q     (core_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;

  // A new request starts only once the core side has dropped its last
  // acknowledge, which also covers a reset of this side alone
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !core_ack_seen) begin
            request    <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (core_ack_seen && !core_in_reset) begin
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= core_rdata;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held from the request until the next one; the core side reads them only
  // while the synchronized request is high
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req && !core_ack_seen) begin
      hold_write   <= reg_write;
      hold_address <= reg_addr[15:2];
      hold_wdata   <= reg_wdata[15:0];
    end
  end

  // ===========================================================================
  // Core side (clk)
  // ===========================================================================
  logic request_seen;
  logic serve;
  logic write_strobe;

  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_seen)
  );

  assign serve        = request_seen & ~core_ack;
  assign write_strobe = serve & hold_write;

  always_ff @(posedge clk) begin
    if (reset)
      core_ack <= 1'b0;
    else if (serve)
      core_ack <= 1'b1;
    else if (!request_seen)
      core_ack <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_enable <= 1'b1;
      loop_gain     <= 16'h3131;
      pilot_offset  <= '0;
    end else if (write_strobe) begin
      if (hold_address == ADDRESS_CONTROL)
        cancel_enable <= hold_wdata[0];
      if (hold_address == ADDRESS_LOOP_GAIN)
        loop_gain <= hold_wdata[15:0];
      if (hold_address == ADDRESS_PILOT_OFFSET)
        pilot_offset <= hold_wdata[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------
  logic [4:0]  status;
  logic [4:0]  status_events;
  logic [4:0]  status_clear;
  logic [15:0] tone_errors;
  logic [15:0] overruns;
  logic [15:0] early_estimates;
  logic [15:0] alloc_errors;
  logic [15:0] symbols;
  logic [15:0] credit_overflows;

  // A write clears; an event in the same cycle still counts
  function automatic logic [15:0] count_next(input logic [15:0] value, input logic clear, input logic count_event);
    logic [15:0] base;
    base = clear ? 16'd0 : value;
    if (count_event && base != 16'hFFFF)
      base = base + 16'd1;
    return base;
  endfunction

  assign status_events = {event_credit_overflow, event_alloc_error, event_early_estimate, event_overrun, event_tone_error};
  assign status_clear  = (write_strobe && hold_address == ADDRESS_STATUS) ? hold_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status           <= '0;
      tone_errors      <= '0;
      overruns         <= '0;
      early_estimates  <= '0;
      alloc_errors     <= '0;
      symbols          <= '0;
      credit_overflows <= '0;
    end else begin
      status           <= (status & ~status_clear) | status_events;
      tone_errors      <= count_next(tone_errors, write_strobe && hold_address == ADDRESS_TONE_ERRORS, event_tone_error);
      overruns         <= count_next(overruns, write_strobe && hold_address == ADDRESS_OVERRUNS, event_overrun);
      early_estimates  <= count_next(early_estimates, write_strobe && hold_address == ADDRESS_EARLY_ESTIMATES, event_early_estimate);
      alloc_errors     <= count_next(alloc_errors, write_strobe && hold_address == ADDRESS_ALLOC_ERRORS, event_alloc_error);
      symbols          <= count_next(symbols, write_strobe && hold_address == ADDRESS_SYMBOLS, event_symbol_done);
      credit_overflows <= count_next(credit_overflows, write_strobe && hold_address == ADDRESS_CREDIT_OVERFLOWS, event_credit_overflow);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (hold_address)
      ADDRESS_ID:               read_value = BLOCK_ID;
      ADDRESS_CONTROL:          read_value = {31'd0, cancel_enable};
      ADDRESS_LOOP_GAIN:        read_value = {16'd0, loop_gain};
      ADDRESS_PILOT_OFFSET:     read_value = {25'd0, pilot_offset};
      ADDRESS_STATUS:           read_value = {27'd0, status};
      ADDRESS_TONE_ERRORS:      read_value = {16'd0, tone_errors};
      ADDRESS_OVERRUNS:         read_value = {16'd0, overruns};
      ADDRESS_EARLY_ESTIMATES:  read_value = {16'd0, early_estimates};
      ADDRESS_ALLOC_ERRORS:     read_value = {16'd0, alloc_errors};
      ADDRESS_SYMBOLS:          read_value = {16'd0, symbols};
      ADDRESS_ALLOCATION:       read_value = {14'd0, alloc_format, alloc_pending_complete, 1'b0, alloc_units_pending, 1'b0, alloc_units_current};
      ADDRESS_CREDITS:          read_value = {26'd0, credits_held};
      ADDRESS_CREDIT_OVERFLOWS: read_value = {16'd0, credit_overflows};
      default:                  read_value = '0;
    endcase
  end

  // Not cleared by the core reset, so the value stays put while it crosses
  always_ff @(posedge clk) begin
    if (serve && !hold_write)
      core_rdata <= read_value;
  end

endmodule
