// ===========================================================================
// bank_read.sv : symbol and estimate banks, write and read network
// ===========================================================================

module bank_read
  import zaria_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                    clk,
  input  logic                    read_clk,
  input  logic                    reset,

  // symbol and estimate writes
  input  logic                    sym_write,
  input  logic                    sym_write_half,
  input  logic [10:0]             sym_write_tone,
  input  logic [127:0]            sym_write_data,
  input  logic                    est_write,
  input  logic [10:0]             est_write_tone,
  input  logic [127:0]            est_write_data,

  // read command from the sequencer
  input  logic                    issue_half,
  input  logic [LANES-1:0]        issue_lane_valid,
  input  logic [LANES-1:0][10:0]  issue_tone,
  input  logic [LANES-1:0]        issue_unit_first,
  input  logic [LANES-1:0]        issue_unit_last,
  input  logic [LANES-1:0]        issue_low_edge,
  input  logic [LANES-1:0]        issue_high_edge,
  input  logic [LANES-1:0][1:0]   issue_edge_index,
  input  logic [11:0]             issue_user,
  input  logic [3:0]              issue_mcs,
  input  logic [11:0]             issue_omega,
  input  logic [3:0]              issue_gap,
  input  logic                    issue_boundary_id,
  input  logic                    issue_cancel_enable,
  input  logic                    issue_symbol_end,
  input  logic                    issue_close,

  // tones, estimates and sideband, READ_LATENCY cycles after the command
  output logic [LANES-1:0][127:0] read_symbol,
  output logic [LANES-1:0][127:0] read_estimate,
  output logic [LANES-1:0]        read_lane_valid,
  output logic [LANES-1:0]        read_unit_first,
  output logic [LANES-1:0]        read_unit_last,
  output logic [LANES-1:0]        read_low_edge,
  output logic [LANES-1:0]        read_high_edge,
  output logic [LANES-1:0][1:0]   read_edge_index,
  output logic [11:0]             read_user,
  output logic [3:0]              read_mcs,
  output logic [11:0]             read_omega,
  output logic [3:0]              read_gap,
  output logic                    read_boundary_id,
  output logic                    read_cancel_enable,
  output logic                    read_symbol_end,
  output logic                    read_close
);

  // The command waits COMMAND_DELAY cycles so that the data meet the lane's
  // sine and cosine, which take nine cycles from the command.
  localparam int READ_LATENCY  = 9;
  localparam int COMMAND_DELAY = 5;

  // -------------------------------------------------------------------------
  // Read command delay
  // -------------------------------------------------------------------------
  logic [LANES-1:0]       command_valid [COMMAND_DELAY];
  logic [LANES-1:0][10:0] command_tone [COMMAND_DELAY];
  logic                   command_half [COMMAND_DELAY];

  always_ff @(posedge read_clk) begin
    if (reset) begin
      for (int stage = 0; stage < COMMAND_DELAY; stage++)
        command_valid[stage] <= '0;
    end else begin
      command_valid[0] <= issue_lane_valid;
      for (int stage = 1; stage < COMMAND_DELAY; stage++)
        command_valid[stage] <= command_valid[stage - 1];
    end
  end

  always_ff @(posedge read_clk) begin
    command_tone[0] <= issue_tone;
    command_half[0] <= issue_half;
    for (int stage = 1; stage < COMMAND_DELAY; stage++) begin
      command_tone[stage] <= command_tone[stage - 1];
      command_half[stage] <= command_half[stage - 1];
    end
  end

  // -------------------------------------------------------------------------
  // Bank requests
  // -------------------------------------------------------------------------
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0][10:0] read_tone;
  logic                   read_half;
  logic [7:0]             read_request_a;
  logic [7:0]             read_request_b;
  logic [7:0]             read_request_est;
  logic [7:0][7:0]        read_word;

  assign read_valid = command_valid[COMMAND_DELAY - 1];
  assign read_tone = command_tone[COMMAND_DELAY - 1];
  assign read_half = command_half[COMMAND_DELAY - 1];

  // Lanes of one command hold consecutive tones, so no two address one bank
  always_comb begin
    read_request_est = '0;
    read_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_valid[lane] && read_tone[lane][2:0] == 3'(bank)) begin
          read_request_est[bank] = 1'b1;
          read_word[bank] = read_word[bank] | read_tone[lane][10:3];
        end
      end
    end
  end

  assign read_request_a = read_half ? 8'd0 : read_request_est;
  assign read_request_b = read_half ? read_request_est : 8'd0;

  // -------------------------------------------------------------------------
  // Bank controls, registered beside the macros
  // -------------------------------------------------------------------------
  // A write would take the bank from a read, but none meets one. A buffer
  // half stays busy until its symbol's last beat has been sent, and an
  // estimate set that aborts a symbol leaves unwritten the first seven
  // tones, which that symbol's last estimate reads could meet.
  logic [7:0]      sym_a_enable;
  logic [7:0]      sym_a_write;
  logic [7:0][7:0] sym_a_address;
  logic [7:0]      sym_b_enable;
  logic [7:0]      sym_b_write;
  logic [7:0][7:0] sym_b_address;
  logic [7:0]      est_bank_enable;
  logic [7:0]      est_bank_write;
  logic [7:0][7:0] est_bank_address;
  logic [127:0]    symbol_write_data;
  logic [127:0]    estimate_write_data;
  logic [7:0]      write_a;
  logic [7:0]      write_b;
  logic [7:0]      write_est;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_a[bank] = sym_write && !sym_write_half && sym_write_tone[2:0] == 3'(bank);
      write_b[bank] = sym_write && sym_write_half && sym_write_tone[2:0] == 3'(bank);
      write_est[bank] = est_write && est_write_tone[2:0] == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_a_enable <= '0;
      sym_a_write <= '0;
      sym_b_enable <= '0;
      sym_b_write <= '0;
      est_bank_enable <= '0;
      est_bank_write <= '0;
    end else begin
      sym_a_enable <= write_a | read_request_a;
      sym_a_write <= write_a;
      sym_b_enable <= write_b | read_request_b;
      sym_b_write <= write_b;
      est_bank_enable <= write_est | read_request_est;
      est_bank_write <= write_est;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      sym_a_address[bank] <= write_a[bank] ? sym_write_tone[10:3] : read_word[bank];
      sym_b_address[bank] <= write_b[bank] ? sym_write_tone[10:3] : read_word[bank];
      est_bank_address[bank] <= write_est[bank] ? est_write_tone[10:3] : read_word[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (sym_write)
      symbol_write_data <= sym_write_data;
    if (est_write)
      estimate_write_data <= est_write_data;
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  logic [7:0][127:0] sym_a_read;
  logic [7:0][127:0] sym_b_read;
  logic [7:0][127:0] est_bank_read;

  // half A
  sram_256x128 u_sym_a_bank0 (
    .clk        (clk),
    .enable     (sym_a_enable[0]),
    .write      (sym_a_write[0]),
    .address    (sym_a_address[0]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[0])
  );

  sram_256x128 u_sym_a_bank1 (
    .clk        (clk),
    .enable     (sym_a_enable[1]),
    .write      (sym_a_write[1]),
    .address    (sym_a_address[1]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[1])
  );

  sram_256x128 u_sym_a_bank2 (
    .clk        (clk),
    .enable     (sym_a_enable[2]),
    .write      (sym_a_write[2]),
    .address    (sym_a_address[2]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[2])
  );

  sram_256x128 u_sym_a_bank3 (
    .clk        (clk),
    .enable     (sym_a_enable[3]),
    .write      (sym_a_write[3]),
    .address    (sym_a_address[3]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[3])
  );

  sram_256x128 u_sym_a_bank4 (
    .clk        (clk),
    .enable     (sym_a_enable[4]),
    .write      (sym_a_write[4]),
    .address    (sym_a_address[4]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[4])
  );

  sram_256x128 u_sym_a_bank5 (
    .clk        (clk),
    .enable     (sym_a_enable[5]),
    .write      (sym_a_write[5]),
    .address    (sym_a_address[5]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[5])
  );

  sram_256x128 u_sym_a_bank6 (
    .clk        (clk),
    .enable     (sym_a_enable[6]),
    .write      (sym_a_write[6]),
    .address    (sym_a_address[6]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[6])
  );

  sram_256x128 u_sym_a_bank7 (
    .clk        (clk),
    .enable     (sym_a_enable[7]),
    .write      (sym_a_write[7]),
    .address    (sym_a_address[7]),
    .write_data (symbol_write_data),
    .read_data  (sym_a_read[7])
  );

  // half B
  sram_256x128 u_sym_b_bank0 (
    .clk        (clk),
    .enable     (sym_b_enable[0]),
    .write      (sym_b_write[0]),
    .address    (sym_b_address[0]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[0])
  );

  sram_256x128 u_sym_b_bank1 (
    .clk        (clk),
    .enable     (sym_b_enable[1]),
    .write      (sym_b_write[1]),
    .address    (sym_b_address[1]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[1])
  );

  sram_256x128 u_sym_b_bank2 (
    .clk        (clk),
    .enable     (sym_b_enable[2]),
    .write      (sym_b_write[2]),
    .address    (sym_b_address[2]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[2])
  );

  sram_256x128 u_sym_b_bank3 (
    .clk        (clk),
    .enable     (sym_b_enable[3]),
    .write      (sym_b_write[3]),
    .address    (sym_b_address[3]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[3])
  );

  sram_256x128 u_sym_b_bank4 (
    .clk        (clk),
    .enable     (sym_b_enable[4]),
    .write      (sym_b_write[4]),
    .address    (sym_b_address[4]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[4])
  );

  sram_256x128 u_sym_b_bank5 (
    .clk        (clk),
    .enable     (sym_b_enable[5]),
    .write      (sym_b_write[5]),
    .address    (sym_b_address[5]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[5])
  );

  sram_256x128 u_sym_b_bank6 (
    .clk        (clk),
    .enable     (sym_b_enable[6]),
    .write      (sym_b_write[6]),
    .address    (sym_b_address[6]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[6])
  );

  sram_256x128 u_sym_b_bank7 (
    .clk        (clk),
    .enable     (sym_b_enable[7]),
    .write      (sym_b_write[7]),
    .address    (sym_b_address[7]),
    .write_data (symbol_write_data),
    .read_data  (sym_b_read[7])
  );

  // estimates
  sram_256x128 u_est_bank0 (
    .clk        (clk),
    .enable     (est_bank_enable[0]),
    .write      (est_bank_write[0]),
    .address    (est_bank_address[0]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[0])
  );

  sram_256x128 u_est_bank1 (
    .clk        (clk),
    .enable     (est_bank_enable[1]),
    .write      (est_bank_write[1]),
    .address    (est_bank_address[1]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[1])
  );

  sram_256x128 u_est_bank2 (
    .clk        (clk),
    .enable     (est_bank_enable[2]),
    .write      (est_bank_write[2]),
    .address    (est_bank_address[2]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[2])
  );

  sram_256x128 u_est_bank3 (
    .clk        (clk),
    .enable     (est_bank_enable[3]),
    .write      (est_bank_write[3]),
    .address    (est_bank_address[3]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[3])
  );

  sram_256x128 u_est_bank4 (
    .clk        (clk),
    .enable     (est_bank_enable[4]),
    .write      (est_bank_write[4]),
    .address    (est_bank_address[4]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[4])
  );

  sram_256x128 u_est_bank5 (
    .clk        (clk),
    .enable     (est_bank_enable[5]),
    .write      (est_bank_write[5]),
    .address    (est_bank_address[5]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[5])
  );

  sram_256x128 u_est_bank6 (
    .clk        (clk),
    .enable     (est_bank_enable[6]),
    .write      (est_bank_write[6]),
    .address    (est_bank_address[6]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[6])
  );

  sram_256x128 u_est_bank7 (
    .clk        (clk),
    .enable     (est_bank_enable[7]),
    .write      (est_bank_write[7]),
    .address    (est_bank_address[7]),
    .write_data (estimate_write_data),
    .read_data  (est_bank_read[7])
  );

  // -------------------------------------------------------------------------
  // Bank registers, one beside each bank index's three macros
  // -------------------------------------------------------------------------
  // Each bank index's read data is registered next to its own macros, with
  // only the half select ahead of it, because an SRAM read leaves too little
  // of the cycle for a wire along the row. The lane select then starts from
  // these registers.
  logic [LANES-1:0][2:0] address_bank;
  logic                  address_half;
  logic [LANES-1:0][2:0] macro_bank;
  logic                  macro_half;
  logic [7:0][127:0]     bank_symbol;
  logic [7:0][127:0]     bank_estimate;

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      address_bank[lane] <= read_tone[lane][2:0];
    address_half <= read_half;
    macro_bank <= address_bank;
    macro_half <= address_half;
  end

  always_ff @(posedge read_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_symbol[bank] <= macro_half ? sym_b_read[bank] : sym_a_read[bank];
      bank_estimate[bank] <= est_bank_read[bank];
    end
  end

  // -------------------------------------------------------------------------
  // Lane select
  // -------------------------------------------------------------------------
  logic [LANES-1:0][2:0] select_bank;

  always_ff @(posedge read_clk) begin
    select_bank <= macro_bank;
  end

  // Each macro row first selects among its own four bank registers, and
  // only the two rows' results cross the east end of the macro field, so
  // that bus is half the width of the bank registers.
  logic [1:0][LANES-1:0][127:0] row_symbol;
  logic [1:0][LANES-1:0][127:0] row_estimate;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row_symbol[row][lane] = '0;
        row_estimate[row][lane] = '0;
        if (select_bank[lane][2] == row[0]) begin
          row_symbol[row][lane] = bank_symbol[4 * row + int'(select_bank[lane][1:0])];
          row_estimate[row][lane] = bank_estimate[4 * row + int'(select_bank[lane][1:0])];
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_symbol[lane] <= row_symbol[0][lane] | row_symbol[1][lane];
      read_estimate[lane] <= row_estimate[0][lane] | row_estimate[1][lane];
    end
  end

  // -------------------------------------------------------------------------
  // Sideband delay
  // -------------------------------------------------------------------------
  localparam int LANE_BITS   = 6;
  localparam int COMMON_BITS = 34;

  logic [LANES-1:0]                control_lane [READ_LATENCY];
  logic [1:0]                      control_marker [READ_LATENCY];
  logic [LANES-1:0][LANE_BITS-1:0] lane_sideband [READ_LATENCY];
  logic [COMMON_BITS-1:0]          common_sideband [READ_LATENCY];
  logic [LANES-1:0][LANE_BITS-1:0] lane_sideband_in;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_sideband_in[lane] = {issue_unit_first[lane], issue_unit_last[lane], issue_low_edge[lane],
                                issue_high_edge[lane], issue_edge_index[lane]};
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        control_lane[stage] <= '0;
        control_marker[stage] <= '0;
      end
    end else begin
      control_lane[0] <= issue_lane_valid;
      control_marker[0] <= {issue_symbol_end, issue_close};
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        control_lane[stage] <= control_lane[stage - 1];
        control_marker[stage] <= control_marker[stage - 1];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    lane_sideband[0] <= lane_sideband_in;
    common_sideband[0] <= {issue_user, issue_mcs, issue_omega, issue_gap,
                           issue_boundary_id, issue_cancel_enable};
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      lane_sideband[stage] <= lane_sideband[stage - 1];
      common_sideband[stage] <= common_sideband[stage - 1];
    end
  end

  assign read_lane_valid = control_lane[READ_LATENCY - 1];
  assign {read_symbol_end, read_close} = control_marker[READ_LATENCY - 1];
  assign {read_user, read_mcs, read_omega, read_gap, read_boundary_id,
          read_cancel_enable} = common_sideband[READ_LATENCY - 1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      {read_unit_first[lane], read_unit_last[lane], read_low_edge[lane], read_high_edge[lane],
       read_edge_index[lane]} = lane_sideband[READ_LATENCY - 1][lane];
  end

endmodule
