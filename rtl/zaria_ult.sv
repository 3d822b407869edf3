// ===========================================================================
// zaria_ult.sv : OFDMA uplink phase and timing tracker, top level
// ===========================================================================

module zaria_ult
  import zaria_pkg::*;
#(
  parameter int LANES = 2
)
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // tones and estimates
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [127:0] tone_data,
  input  logic         est_valid,
  input  logic         est_first,
  input  logic [127:0] est_data,

  // allocation
  input  logic         alloc_valid,
  input  logic         alloc_last,
  input  logic [63:0]  alloc_data,
  output logic         alloc_ready,

  // output link
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [2:0]   out_tones,
  output logic [11:0]  out_user,
  output logic         out_first,
  output logic         out_last,
  output logic         out_link_up,
  input  logic         out_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // transmit tone bus
  input  logic [287:0] tx_in,
  output logic [287:0] tx_out,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after the floorplan, which connects scan_in.
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_reset;
  logic tx_reset;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_tx_reset_sync (
    .clk     (tx_clk),
    .reset_n (tx_rst_n),
    .reset   (tx_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Input side
  // -------------------------------------------------------------------------
  logic               tone_taken;
  logic [10:0]        tone_taken_index;
  logic [127:0]       tone_taken_data;
  logic               sym_write;
  logic               sym_write_half;
  logic [10:0]        sym_write_tone;
  logic [127:0]       sym_write_data;
  logic               symbol_complete;
  logic               symbol_complete_parity;
  logic               last_tone_taken;
  logic               last_tone_parity;
  logic               tone_first_registered;
  logic               receiving;
  logic               symbol_start;
  logic               symbol_parity;
  logic               source_parity;
  logic               symbol_polarity;
  logic [15:0]        symbol_gain;
  logic               symbol_flush;
  logic               history_clear;
  logic               event_tone_error;
  logic               event_overrun;

  logic               est_write;
  logic [10:0]        est_write_tone;
  logic [127:0]       est_write_data;
  logic               pilot_write;
  logic [7:0]         pilot_write_index;
  logic [127:0]       pilot_write_data;
  logic               estimate_start;
  logic [6:0]         estimate_offset;
  logic               ppdu_start;
  /* verilator lint_off SYMRSVDWORD */
  logic               abort;
  /* verilator lint_on SYMRSVDWORD */
  logic               event_early_estimate;

  logic               user_write;
  logic [6:0]         user_write_slot;
  logic [11:0]        user_write_fields;
  logic               user_write_copy;
  logic               user_write_grant;
  logic               alloc_select;
  logic [73:0]        unit_start;
  logic [73:0][2:0]   unit_size;
  logic [73:0][3:0]   unit_mcs;
  logic               alloc_format;
  logic [6:0]         alloc_units_current;
  logic [6:0]         alloc_units_pending;
  logic               alloc_pending_complete;
  logic               event_alloc_error;

  logic [1:0]         half_busy;
  logic               processing;
  logic [15:0]        loop_gain;
  logic [6:0]         pilot_offset;
  logic               cancel_enable;

  tone_in u_tone_in (
    .clk                    (clk),
    .reset                  (core_reset),
    .tone_valid             (tone_valid),
    .tone_first             (tone_first),
    .tone_data              (tone_data),
    .loop_gain              (loop_gain),
    .estimate_start         (estimate_start),
    .estimate_offset        (estimate_offset),
    .half_busy              (half_busy),
    .tone_taken             (tone_taken),
    .tone_taken_index       (tone_taken_index),
    .tone_taken_data        (tone_taken_data),
    .sym_write              (sym_write),
    .sym_write_half         (sym_write_half),
    .sym_write_tone         (sym_write_tone),
    .sym_write_data         (sym_write_data),
    .symbol_complete        (symbol_complete),
    .symbol_complete_parity (symbol_complete_parity),
    .last_tone_taken        (last_tone_taken),
    .last_tone_parity       (last_tone_parity),
    .tone_first_registered  (tone_first_registered),
    .receiving              (receiving),
    .symbol_start           (symbol_start),
    .symbol_parity          (symbol_parity),
    .source_parity          (source_parity),
    .symbol_polarity        (symbol_polarity),
    .symbol_gain            (symbol_gain),
    .symbol_flush           (symbol_flush),
    .history_clear          (history_clear),
    .event_tone_error       (event_tone_error),
    .event_overrun          (event_overrun)
  );

  est_in u_est_in (
    .clk                  (clk),
    .reset                (core_reset),
    .est_valid            (est_valid),
    .est_first            (est_first),
    .est_data             (est_data),
    .pilot_offset         (pilot_offset),
    .alloc_format         (alloc_format),
    .receiving            (receiving),
    .processing           (processing),
    .est_write            (est_write),
    .est_write_tone       (est_write_tone),
    .est_write_data       (est_write_data),
    .pilot_write          (pilot_write),
    .pilot_write_index    (pilot_write_index),
    .pilot_write_data     (pilot_write_data),
    .estimate_start       (estimate_start),
    .estimate_offset      (estimate_offset),
    .ppdu_start           (ppdu_start),
    .abort                (abort),
    .event_early_estimate (event_early_estimate)
  );

  alloc_in u_alloc_in (
    .clk                    (clk),
    .reset                  (core_reset),
    .alloc_valid            (alloc_valid),
    .alloc_last             (alloc_last),
    .alloc_data             (alloc_data),
    .alloc_ready            (alloc_ready),
    .tone_valid             (tone_valid),
    .tone_first             (tone_first),
    .tone_first_registered  (tone_first_registered),
    .receiving              (receiving),
    .processing             (processing),
    .estimate_start         (estimate_start),
    .user_write             (user_write),
    .user_write_slot        (user_write_slot),
    .user_write_fields      (user_write_fields),
    .user_write_copy        (user_write_copy),
    .user_write_grant       (user_write_grant),
    .alloc_select           (alloc_select),
    .unit_start             (unit_start),
    .unit_size              (unit_size),
    .unit_mcs               (unit_mcs),
    .alloc_format           (alloc_format),
    .alloc_units_current    (alloc_units_current),
    .alloc_units_pending    (alloc_units_pending),
    .alloc_pending_complete (alloc_pending_complete),
    .event_alloc_error      (event_alloc_error)
  );

  // -------------------------------------------------------------------------
  // Pilot combiner and loops
  // -------------------------------------------------------------------------
  logic               pilot_found;
  logic               pilot_unit_first;
  logic               pilot_tag;
  logic [6:0]         pilot_slot;
  logic [2:0]         pilot_size;
  logic [10:0]        pilot_k;
  logic [23:0]        prediction;
  logic               error_valid;
  logic [23:0]        error_value;
  logic               error_tag;
  logic               error_first;
  logic               error_last;
  logic               error_upper;
  logic [10:0]        error_k;
  logic [1:0][73:0]   correction_ready;
  logic               table_read_request;
  logic [6:0]         table_read_slot;
  logic               table_read_grant;
  logic               table_read_valid;
  logic [63:0]        table_read_user;
  logic [63:0]        table_read_correction;

  pilot_combiner u_pilot_combiner (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .tone_taken        (tone_taken),
    .tone_taken_index  (tone_taken_index),
    .tone_taken_data   (tone_taken_data),
    .receiving         (receiving),
    .symbol_start      (symbol_start),
    .symbol_polarity   (symbol_polarity),
    .symbol_flush      (symbol_flush),
    .unit_start        (unit_start),
    .unit_size         (unit_size),
    .alloc_format      (alloc_format),
    .pilot_write       (pilot_write),
    .pilot_write_index (pilot_write_index),
    .pilot_write_data  (pilot_write_data),
    .pilot_found       (pilot_found),
    .pilot_unit_first  (pilot_unit_first),
    .pilot_tag         (pilot_tag),
    .pilot_slot        (pilot_slot),
    .pilot_size        (pilot_size),
    .pilot_k           (pilot_k),
    .prediction        (prediction),
    .error_valid       (error_valid),
    .error_value       (error_value),
    .error_tag         (error_tag),
    .error_first       (error_first),
    .error_last        (error_last),
    .error_upper       (error_upper),
    .error_k           (error_k)
  );

  loop_update u_loop_update (
    .clk                   (clk),
    .reset                 (core_reset),
    .symbol_start          (symbol_start),
    .symbol_parity         (symbol_parity),
    .source_parity         (source_parity),
    .symbol_gain           (symbol_gain),
    .symbol_flush          (symbol_flush),
    .history_clear         (history_clear),
    .ppdu_start            (ppdu_start),
    .pilot_found           (pilot_found),
    .pilot_unit_first      (pilot_unit_first),
    .pilot_tag             (pilot_tag),
    .pilot_slot            (pilot_slot),
    .pilot_size            (pilot_size),
    .pilot_k               (pilot_k),
    .prediction            (prediction),
    .error_valid           (error_valid),
    .error_value           (error_value),
    .error_tag             (error_tag),
    .error_first           (error_first),
    .error_last            (error_last),
    .error_upper           (error_upper),
    .error_k               (error_k),
    .user_write            (user_write),
    .user_write_slot       (user_write_slot),
    .user_write_fields     (user_write_fields),
    .user_write_copy       (user_write_copy),
    .user_write_grant      (user_write_grant),
    .table_read_request    (table_read_request),
    .table_read_slot       (table_read_slot),
    .table_read_grant      (table_read_grant),
    .table_read_valid      (table_read_valid),
    .table_read_user       (table_read_user),
    .table_read_correction (table_read_correction),
    .correction_ready      (correction_ready)
  );

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------
  logic       event_symbol_done;
  logic       event_credit_overflow;
  logic [5:0] credits_held;

  reg_port u_reg_port (
    .clk                    (clk),
    .reset                  (core_reset),
    .reg_clk                (reg_clk),
    .reg_reset              (reg_reset),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .cancel_enable          (cancel_enable),
    .loop_gain              (loop_gain),
    .pilot_offset           (pilot_offset),
    .event_tone_error       (event_tone_error),
    .event_overrun          (event_overrun),
    .event_early_estimate   (event_early_estimate),
    .event_alloc_error      (event_alloc_error),
    .event_symbol_done      (event_symbol_done),
    .event_credit_overflow  (event_credit_overflow),
    .alloc_units_current    (alloc_units_current),
    .alloc_units_pending    (alloc_units_pending),
    .alloc_pending_complete (alloc_pending_complete),
    .alloc_format           (alloc_format),
    .credits_held           (credits_held)
  );

  // -------------------------------------------------------------------------
  // Transmit bus
  // -------------------------------------------------------------------------
  tx_pipe u_tx_pipe (
    .tx_clk   (tx_clk),
    .tx_reset (tx_reset),
    .tx_in    (tx_in),
    .tx_out   (tx_out)
  );

  // -------------------------------------------------------------------------
  // Read sequencer
  // -------------------------------------------------------------------------
  logic [5:0]             credits_available;
  logic [1:0]             credit_reserve;
  logic [1:0]             credit_release;
  logic                   issue_half;
  logic [LANES-1:0]       issue_lane_valid;
  logic [LANES-1:0][10:0] issue_tone;
  logic [LANES-1:0]       issue_unit_first;
  logic [LANES-1:0]       issue_unit_last;
  logic [LANES-1:0]       issue_low_edge;
  logic [LANES-1:0]       issue_high_edge;
  logic [LANES-1:0][1:0]  issue_edge_index;
  logic [11:0]            issue_user;
  logic [3:0]             issue_mcs;
  logic [11:0]            issue_omega;
  logic [3:0]             issue_gap;
  logic                   issue_boundary_id;
  logic                   issue_cancel_enable;
  logic                   issue_symbol_end;
  logic                   issue_close;
  logic                   phase_load;
  logic                   phase_advance;
  logic [LANES-1:0][23:0] phase_reload;
  logic [23:0]            phase_step;

  read_seq #(
    .LANES (LANES)
  ) u_read_seq (
    .clk                    (clk),
    .reset                  (core_reset),
    .symbol_complete        (symbol_complete),
    .symbol_complete_parity (symbol_complete_parity),
    .last_tone_taken        (last_tone_taken),
    .last_tone_parity       (last_tone_parity),
    .abort                  (abort),
    .ppdu_start             (ppdu_start),
    .cancel_enable          (cancel_enable),
    .alloc_select           (alloc_select),
    .unit_start             (unit_start),
    .unit_size              (unit_size),
    .unit_mcs               (unit_mcs),
    .alloc_format           (alloc_format),
    .correction_ready       (correction_ready),
    .table_read_request     (table_read_request),
    .table_read_slot        (table_read_slot),
    .table_read_grant       (table_read_grant),
    .table_read_valid       (table_read_valid),
    .table_read_user        (table_read_user),
    .table_read_correction  (table_read_correction),
    .half_busy              (half_busy),
    .processing             (processing),
    .symbol_done            (event_symbol_done),
    .credits_available      (credits_available),
    .credit_reserve         (credit_reserve),
    .credit_release         (credit_release),
    .issue_half             (issue_half),
    .issue_lane_valid       (issue_lane_valid),
    .issue_tone             (issue_tone),
    .issue_unit_first       (issue_unit_first),
    .issue_unit_last        (issue_unit_last),
    .issue_low_edge         (issue_low_edge),
    .issue_high_edge        (issue_high_edge),
    .issue_edge_index       (issue_edge_index),
    .issue_user             (issue_user),
    .issue_mcs              (issue_mcs),
    .issue_omega            (issue_omega),
    .issue_gap              (issue_gap),
    .issue_boundary_id      (issue_boundary_id),
    .issue_cancel_enable    (issue_cancel_enable),
    .issue_symbol_end       (issue_symbol_end),
    .issue_close            (issue_close),
    .phase_load             (phase_load),
    .phase_advance          (phase_advance),
    .phase_reload           (phase_reload),
    .phase_step             (phase_step)
  );

  // -------------------------------------------------------------------------
  // Bank read network
  // -------------------------------------------------------------------------
  logic                    read_clk;
  logic [LANES-1:0][127:0] read_symbol;
  logic [LANES-1:0][127:0] read_estimate;
  logic [LANES-1:0]        read_lane_valid;
  logic [LANES-1:0]        read_unit_first;
  logic [LANES-1:0]        read_unit_last;
  logic [LANES-1:0]        read_low_edge;
  logic [LANES-1:0]        read_high_edge;
  logic [LANES-1:0][1:0]   read_edge_index;
  logic [11:0]             read_user;
  logic [3:0]              read_mcs;
  logic [11:0]             read_omega;
  logic [3:0]              read_gap;
  logic                    read_boundary_id;
  logic                    read_cancel_enable;
  logic                    read_symbol_end;
  logic                    read_close;

  clock_gate u_read_gate (
    .clk       (clk),
    .reset     (core_reset),
    .enable    (processing),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  bank_read #(
    .LANES (LANES)
  ) u_bank_read (
    .clk                   (clk),
    .read_clk              (read_clk),
    .reset                 (core_reset),
    .sym_write             (sym_write),
    .sym_write_half        (sym_write_half),
    .sym_write_tone        (sym_write_tone),
    .sym_write_data        (sym_write_data),
    .est_write             (est_write),
    .est_write_tone        (est_write_tone),
    .est_write_data        (est_write_data),
    .issue_half            (issue_half),
    .issue_lane_valid      (issue_lane_valid),
    .issue_tone            (issue_tone),
    .issue_unit_first      (issue_unit_first),
    .issue_unit_last       (issue_unit_last),
    .issue_low_edge        (issue_low_edge),
    .issue_high_edge       (issue_high_edge),
    .issue_edge_index      (issue_edge_index),
    .issue_user            (issue_user),
    .issue_mcs             (issue_mcs),
    .issue_omega           (issue_omega),
    .issue_gap             (issue_gap),
    .issue_boundary_id     (issue_boundary_id),
    .issue_cancel_enable   (issue_cancel_enable),
    .issue_symbol_end      (issue_symbol_end),
    .issue_close           (issue_close),
    .read_symbol           (read_symbol),
    .read_estimate         (read_estimate),
    .read_lane_valid       (read_lane_valid),
    .read_unit_first       (read_unit_first),
    .read_unit_last        (read_unit_last),
    .read_low_edge         (read_low_edge),
    .read_high_edge        (read_high_edge),
    .read_edge_index       (read_edge_index),
    .read_user             (read_user),
    .read_mcs              (read_mcs),
    .read_omega            (read_omega),
    .read_gap              (read_gap),
    .read_boundary_id      (read_boundary_id),
    .read_cancel_enable    (read_cancel_enable),
    .read_symbol_end       (read_symbol_end),
    .read_close            (read_close)
  );

  // -------------------------------------------------------------------------
  // Rotator lanes
  // -------------------------------------------------------------------------
  logic [LANES-1:0][127:0] rotated;
  logic [LANES-1:0][7:0]   lane_angle;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk       (clk),
      .reset     (core_reset),
      .enable    (processing),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    rotator_lane u_lane (
      .clk           (lane_clk),
      .phase_load    (phase_load),
      .phase_advance (phase_advance),
      .phase_reload  (phase_reload[lane]),
      .phase_step    (phase_step),
      .tone_in       (read_symbol[lane]),
      .tone_out      (rotated[lane]),
      .angle_out     (lane_angle[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Leakage canceller
  // -------------------------------------------------------------------------
  logic                    cancel_clk;
  logic [LANES-1:0]        corrected_valid;
  logic [LANES-1:0][127:0] corrected_data;
  logic [LANES-1:0]        corrected_unit_first;
  logic [LANES-1:0]        corrected_unit_last;
  logic [11:0]             corrected_user;
  logic                    corrected_symbol_end;
  logic                    corrected_close;

  clock_gate u_cancel_gate (
    .clk       (clk),
    .reset     (core_reset),
    .enable    (processing),
    .scan_en   (scan_en),
    .gated_clk (cancel_clk)
  );

  leak_cancel #(
    .LANES (LANES)
  ) u_leak_cancel (
    .clk             (cancel_clk),
    .reset           (core_reset),
    .estimate        (read_estimate),
    .lane_valid      (read_lane_valid),
    .unit_first      (read_unit_first),
    .unit_last       (read_unit_last),
    .low_edge        (read_low_edge),
    .high_edge       (read_high_edge),
    .edge_index      (read_edge_index),
    .user            (read_user),
    .mcs             (read_mcs),
    .omega           (read_omega),
    .gap             (read_gap),
    .boundary_id     (read_boundary_id),
    .cancel_enable   (read_cancel_enable),
    .symbol_end      (read_symbol_end),
    .close           (read_close),
    .rotated         (rotated),
    .lane_angle      (lane_angle),
    .tone_valid      (corrected_valid),
    .tone_data       (corrected_data),
    .tone_unit_first (corrected_unit_first),
    .tone_unit_last  (corrected_unit_last),
    .tone_user       (corrected_user),
    .tone_symbol_end (corrected_symbol_end),
    .tone_close      (corrected_close)
  );

  // -------------------------------------------------------------------------
  // Output link
  // -------------------------------------------------------------------------
  out_link #(
    .LANES (LANES)
  ) u_out_link (
    .clk                   (clk),
    .reset                 (core_reset),
    .tone_valid            (corrected_valid),
    .tone_data             (corrected_data),
    .tone_unit_first       (corrected_unit_first),
    .tone_unit_last        (corrected_unit_last),
    .tone_user             (corrected_user),
    .tone_symbol_end       (corrected_symbol_end),
    .tone_close            (corrected_close),
    .credit_reserve        (credit_reserve),
    .credit_release        (credit_release),
    .credits_available     (credits_available),
    .credits_held          (credits_held),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_tones             (out_tones),
    .out_user              (out_user),
    .out_first             (out_first),
    .out_last              (out_last),
    .out_link_up           (out_link_up),
    .out_credit            (out_credit),
    .event_symbol_done     (event_symbol_done),
    .event_credit_overflow (event_credit_overflow)
  );

endmodule
