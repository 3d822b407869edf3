// ===========================================================================
// loop_update.sv : per-unit phase and slope loops, user and correction tables
// ===========================================================================

module loop_update
  import zaria_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // symbol events
  input  logic             symbol_start,
  input  logic             symbol_parity,
  input  logic             source_parity,
  input  logic [15:0]      symbol_gain,
  input  logic             symbol_flush,
  input  logic             history_clear,
  input  logic             ppdu_start,

  // pilot found, for the prediction
  input  logic             pilot_found,
  input  logic             pilot_unit_first,
  input  logic             pilot_tag,
  input  logic [6:0]       pilot_slot,
  input  logic [2:0]       pilot_size,
  input  logic [10:0]      pilot_k,
  output logic [23:0]      prediction,

  // pilot errors
  input  logic             error_valid,
  input  logic [23:0]      error_value,
  input  logic             error_tag,
  input  logic             error_first,
  input  logic             error_last,
  input  logic             error_upper,
  input  logic [10:0]      error_k,

  // pending allocation writes
  input  logic             user_write,
  input  logic [6:0]       user_write_slot,
  input  logic [11:0]      user_write_fields,
  input  logic             user_write_copy,
  output logic             user_write_grant,

  // reads for the output side
  input  logic             table_read_request,
  input  logic [6:0]       table_read_slot,
  output logic             table_read_grant,
  output logic             table_read_valid,
  output logic [63:0]      table_read_user,
  output logic [63:0]      table_read_correction,

  // correction written for the current symbol of each parity
  output logic [1:0][73:0] correction_ready
);

  // ---------------------------------------------------------------------------
  // Symbol settings
  // ---------------------------------------------------------------------------
  logic        current_parity;
  logic        current_source;
  logic [15:0] current_gain;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_parity <= 1'b0;
      current_source <= 1'b0;
      current_gain   <= '0;
    end else if (symbol_start) begin
      current_parity <= symbol_parity;
      current_source <= source_parity;
      current_gain   <= symbol_gain;
    end
  end

  // ===========================================================================
  // Table reads
  // ===========================================================================
  // The input side reads a unit's words at its first pilot and goes first;
  // the output side's request waits a cycle when they meet.
  logic        own_read;
  logic        read_enable;
  logic [6:0]  read_slot;
  logic [63:0] user_word;
  logic [63:0] correction_word;
  logic        own_pending;
  logic        other_pending;
  logic        own_ready;

  assign own_read         = pilot_found & pilot_unit_first;
  assign table_read_grant = table_read_request & ~own_read;
  assign read_enable      = own_read | table_read_request;
  assign read_slot        = own_read ? pilot_slot : table_read_slot;

  always_ff @(posedge clk) begin
    if (reset || symbol_flush) begin
      own_pending   <= 1'b0;
      own_ready     <= 1'b0;
    end else begin
      own_pending   <= own_read;
      own_ready     <= own_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      other_pending    <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      other_pending    <= table_read_grant;
      table_read_valid <= other_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (own_pending || other_pending) begin
      table_read_user       <= user_word;
      table_read_correction <= correction_word;
    end
  end

  // ===========================================================================
  // Unit context
  // ===========================================================================
  // Two contexts, named by the combiner's unit tag, so that a unit can load
  // while the one before it is still being finished.
  logic [1:0][6:0]  load_slot;
  logic [1:0][2:0]  load_size;
  logic [1:0]       load_tag;
  logic [1:0][10:0] load_k;

  always_ff @(posedge clk) begin
    load_slot <= {load_slot[0], pilot_slot};
    load_size <= {load_size[0], pilot_size};
    load_tag  <= {load_tag[0], pilot_tag};
    load_k    <= {load_k[0], pilot_k};
  end

  logic [73:0]      history;
  logic [1:0][23:0] context_theta;
  logic [1:0][23:0] context_offset;
  logic [1:0][15:0] context_tau;
  logic [1:0][11:0] context_omega;
  logic [1:0][11:0] context_rho;
  logic [1:0][15:0] context_gain;
  logic [1:0][6:0]  context_slot;
  logic [1:0][2:0]  context_size;
  logic [1:0]       context_parity;
  logic [1:0]       context_first;
  logic [1:0]       context_keep;

  // prediction from the last processed symbol
  logic [127:0]       history_padded;
  logic               unit_first;
  logic [15:0]        stored_theta;
  logic signed [15:0] stored_tau;
  logic signed [11:0] stored_omega;
  logic signed [11:0] stored_rho;
  logic [23:0]        theta_predicted;
  logic signed [16:0] tau_sum;
  logic [15:0]        tau_predicted;
  logic signed [22:0] rate_offset;

  assign history_padded = {54'd0, history};
  assign unit_first     = ~history_padded[load_slot[1]];
  assign stored_theta   = current_source ? table_read_correction[47:32] : table_read_correction[15:0];
  assign stored_tau     = $signed(current_source ? table_read_correction[63:48] : table_read_correction[31:16]);
  assign stored_omega   = $signed(current_source ? table_read_user[47:36] : table_read_user[35:24]);
  assign stored_rho     = $signed(table_read_user[59:48]);

  assign theta_predicted = {stored_theta, 8'd0} + {{6{stored_omega[11]}}, stored_omega, 6'd0};
  assign tau_sum         = 17'(stored_tau) + 17'(stored_rho);
  assign tau_predicted   = saturate_16(tau_sum);

  // The rates are referenced at the unit's first pilot k1, so theta_p takes
  // -rho * k1. A slope rate then moves no phase at the unit's own tones, and
  // omega stays the unit's phase rate, which the leakage taps scale by.
  assign rate_offset = stored_rho * $signed(load_k[1]);

  function automatic logic [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'h7FFF;
    if (value < -17'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] clamp_16(input logic signed [28:0] value);
    if (value > 29'sd32767)
      return 16'h7FFF;
    if (value < -29'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [24:0] value);
    if (value > 25'sd2047)
      return 12'h7FF;
    if (value < -25'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset || history_clear || ppdu_start) begin
      context_keep <= '0;
    end else if (own_ready) begin
      context_keep[load_tag[1]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (own_ready) begin
      context_theta[load_tag[1]]  <= unit_first ? 24'd0 : theta_predicted;
      context_offset[load_tag[1]] <= unit_first ? 24'd0 : 24'(rate_offset);
      context_tau[load_tag[1]]    <= unit_first ? 16'd0 : tau_predicted;
      context_omega[load_tag[1]]  <= unit_first ? 12'd0 : stored_omega;
      context_rho[load_tag[1]]    <= unit_first ? 12'd0 : stored_rho;
      context_first[load_tag[1]]  <= unit_first;
      context_gain[load_tag[1]]   <= current_gain;
      context_slot[load_tag[1]]   <= load_slot[1];
      context_size[load_tag[1]]   <= load_size[1];
      context_parity[load_tag[1]] <= current_parity;
    end
  end

  // ===========================================================================
  // Prediction of each pilot
  // ===========================================================================
  // theta_p + tau_p * k, ready three cycles after the context, before the
  // combiner starts its CORDIC
  logic [2:0]       predict_valid;
  logic [2:0]       predict_tag;
  logic [2:0][10:0] predict_k;

  always_ff @(posedge clk) begin
    if (reset || symbol_flush)
      predict_valid <= '0;
    else
      predict_valid <= {predict_valid[1:0], pilot_found};
  end

  always_ff @(posedge clk) begin
    predict_tag <= {predict_tag[1:0], pilot_tag};
    predict_k   <= {predict_k[1:0], pilot_k};
  end

  logic signed [15:0] slope;
  logic [5:0]         k_low;
  logic signed [4:0]  k_high;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic               product_valid;
  logic [23:0]        product_theta;

  assign slope  = $signed(context_tau[predict_tag[2]]);
  assign k_low  = predict_k[2][5:0];
  assign k_high = $signed(predict_k[2][10:6]);

  always_ff @(posedge clk) begin
    if (reset || symbol_flush)
      product_valid <= 1'b0;
    else
      product_valid <= predict_valid[2];
  end

  always_ff @(posedge clk) begin
    if (predict_valid[2]) begin
      product_low   <= slope * $signed({1'b0, k_low});
      product_high  <= slope * k_high;
      product_theta <= context_theta[predict_tag[2]] - context_offset[predict_tag[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      prediction <= '0;
    else if (product_valid)
      prediction <= product_theta + 24'(product_low) + 24'(product_high <<< 6);
  end

  // ===========================================================================
  // Loop update
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Sums over the unit's pilots, and E0, E1 and kbar at the last one
  // ---------------------------------------------------------------------------
  logic signed [28:0] sum_all;
  logic signed [28:0] sum_difference;
  logic signed [15:0] sum_k;
  logic signed [28:0] error_wide;
  logic signed [28:0] next_all;
  logic signed [28:0] next_difference;
  logic signed [15:0] next_k;

  assign error_wide      = 29'($signed(error_value));
  assign next_all        = (error_first ? 29'sd0 : sum_all) + error_wide;
  assign next_difference = error_upper ? (error_first ? 29'sd0 : sum_difference) + error_wide
                                       : (error_first ? 29'sd0 : sum_difference) - error_wide;
  assign next_k          = (error_first ? 16'sd0 : sum_k) + 16'($signed(error_k));

  always_ff @(posedge clk) begin
    if (error_valid) begin
      sum_all        <= next_all;
      sum_difference <= next_difference;
      sum_k          <= next_k;
    end
  end

  // E1 takes both shifts at once: log2(np / 2) for D, then size + 4
  logic [2:0] error_size;
  logic [2:0] count_log2;
  logic [3:0] slope_shift;

  assign error_size  = context_size[error_tag];
  assign count_log2  = pilot_count_log2(error_size);
  assign slope_shift = 4'(count_log2) - 4'd1 + 4'(error_size) + 4'd4;

  logic               mean_valid;
  logic               mean_tag;
  logic signed [23:0] phase_error;
  logic signed [15:0] slope_error;
  logic signed [10:0] k_mean;

  always_ff @(posedge clk) begin
    if (reset || symbol_flush || ppdu_start)
      mean_valid <= 1'b0;
    else
      mean_valid <= error_valid & error_last;
  end

  always_ff @(posedge clk) begin
    if (error_valid && error_last) begin
      mean_tag    <= error_tag;
      phase_error <= 24'(next_all >>> count_log2);
      slope_error <= $signed(clamp_16(next_difference >>> slope_shift));
      k_mean      <= 11'(next_k >>> count_log2);
    end
  end

  // ---------------------------------------------------------------------------
  // C0 = E0 - E1 * kbar
  // ---------------------------------------------------------------------------
  logic               part_valid;
  logic               part_tag;
  logic signed [21:0] part_low;
  logic signed [20:0] part_high;
  logic signed [23:0] part_phase;
  logic signed [15:0] part_slope;

  always_ff @(posedge clk) begin
    if (reset || symbol_flush || ppdu_start)
      part_valid <= 1'b0;
    else
      part_valid <= mean_valid;
  end

  always_ff @(posedge clk) begin
    if (mean_valid) begin
      part_tag   <= mean_tag;
      part_low   <= slope_error * $signed({1'b0, k_mean[5:0]});
      part_high  <= slope_error * $signed(k_mean[10:6]);
      part_phase <= phase_error;
      part_slope <= slope_error;
    end
  end

  // The unit's context is picked here, a cycle before the update, and the
  // gain shifts of E0 and E1 are taken beside C0, so that the update only adds
  logic               error_done;
  logic signed [23:0] phase_offset;
  logic signed [24:0] phase_step;
  logic signed [15:0] slope_offset;
  logic signed [15:0] slope_step;
  logic               update_first;
  logic [3:0]         phase_p;
  logic [23:0]        update_theta;
  logic [15:0]        update_tau;
  logic [11:0]        update_omega;
  logic [11:0]        update_rho;
  logic               update_keep;
  logic               update_parity;
  logic [6:0]         update_slot;

  logic               part_first;
  logic [15:0]        part_gain;
  logic [4:0]         part_phase_i;
  logic [3:0]         part_slope_p;

  assign part_first   = context_first[part_tag];
  assign part_gain    = context_gain[part_tag];
  assign part_phase_i = 5'(part_gain[7:4]) + 5'd6;
  assign part_slope_p = part_first ? 4'd0 : part_gain[11:8];

  always_ff @(posedge clk) begin
    if (reset || symbol_flush || ppdu_start)
      error_done <= 1'b0;
    else
      error_done <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      phase_offset  <= part_phase - 24'(part_low) - 24'(part_high <<< 6);
      phase_step    <= 25'(part_phase >>> part_phase_i);
      slope_offset  <= part_slope >>> part_slope_p;
      slope_step    <= part_slope >>> part_gain[15:12];
      update_first  <= part_first;
      phase_p       <= part_first ? 4'd0 : part_gain[3:0];
      update_theta  <= context_theta[part_tag] - context_offset[part_tag];
      update_tau    <= context_tau[part_tag];
      update_omega  <= context_omega[part_tag];
      update_rho    <= context_rho[part_tag];
      update_keep   <= context_keep[part_tag];
      update_parity <= context_parity[part_tag];
      update_slot   <= context_slot[part_tag];
    end
  end

  // ---------------------------------------------------------------------------
  // Correction and rates
  // ---------------------------------------------------------------------------
  // The first symbol of a unit takes the whole error and keeps its rates at
  // 0. The phase rate integrates E0, the error at the pilots' centre.
  logic [15:0]        theta_new;
  logic [15:0]        tau_new;
  logic [11:0]        omega_new;
  logic [11:0]        rho_new;

  assign theta_new = 16'((update_theta + 24'(phase_offset >>> phase_p)) >> 8);
  assign tau_new   = saturate_16(17'($signed(update_tau)) + 17'(slope_offset));
  assign omega_new = update_first ? 12'd0
                   : saturate_12(25'($signed(update_omega)) + phase_step);
  assign rho_new   = update_first ? 12'd0
                   : saturate_12(25'($signed(update_rho)) + 25'(slope_step));

  logic        rate_write;
  logic        rate_keep;
  logic        rate_parity;
  logic [6:0]  rate_slot;
  logic [31:0] correction_entry;
  logic [23:0] rate_entry;

  always_ff @(posedge clk) begin
    if (reset || symbol_flush || ppdu_start)
      rate_write <= 1'b0;
    else
      rate_write <= error_done;
  end

  always_ff @(posedge clk) begin
    if (error_done) begin
      rate_keep        <= update_keep;
      rate_parity      <= update_parity;
      rate_slot        <= update_slot;
      correction_entry <= {tau_new, theta_new};
      rate_entry       <= {rho_new, omega_new};
    end
  end

  // ===========================================================================
  // Tables
  // ===========================================================================
  logic        user_enable;
  logic [6:0]  user_address;
  logic [63:0] user_data;
  logic [63:0] user_mask;
  logic [63:0] correction_mask;

  // Rate writes come first; the allocation intake waits for a free cycle
  assign user_write_grant = user_write & ~rate_write;
  assign user_enable      = rate_write | user_write;
  assign user_address     = rate_write ? rate_slot : user_write_slot;

  // The phase rate is kept for each parity, so a later symbol's update never
  // replaces the rate that the canceller reads for the symbol in process.
  always_comb begin
    if (rate_write && rate_parity) begin
      user_data = {4'd0, rate_entry[23:12], rate_entry[11:0], 12'd0, 24'd0};
      user_mask = {4'h0, 12'hFFF, 12'hFFF, 12'h000, 24'd0};
    end else if (rate_write) begin
      user_data = {4'd0, rate_entry[23:12], 12'd0, rate_entry[11:0], 24'd0};
      user_mask = {4'h0, 12'hFFF, 12'h000, 12'hFFF, 24'd0};
    end else if (user_write_copy) begin
      user_data = {40'd0, user_write_fields, 12'd0};
      user_mask = {40'd0, 12'hFFF, 12'd0};
    end else begin
      user_data = {52'd0, user_write_fields};
      user_mask = {52'd0, 12'hFFF};
    end
  end

  assign correction_mask = rate_parity ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};

  regfile_128x64 u_user_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (user_word),
    .write_enable  (user_enable),
    .write_address (user_address),
    .write_data    (user_data),
    .write_mask    (user_mask)
  );

  regfile_128x64 u_corr_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (correction_word),
    .write_enable  (rate_write),
    .write_address (rate_slot),
    .write_data    ({correction_entry, correction_entry}),
    .write_mask    (correction_mask)
  );

  // ---------------------------------------------------------------------------
  // Ready bits and loop history
  // ---------------------------------------------------------------------------
  // Set in the cycle after the table write; a clear in the same cycle wins
  always_ff @(posedge clk) begin
    if (reset || ppdu_start) begin
      correction_ready <= '0;
    end else begin
      if (rate_write)
        correction_ready[rate_parity][rate_slot] <= 1'b1;
      if (symbol_start)
        correction_ready[symbol_parity] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ppdu_start || history_clear)
      history <= '0;
    else if (rate_write && rate_keep)
      history[rate_slot] <= 1'b1;
  end

endmodule
