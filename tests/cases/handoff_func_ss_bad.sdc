# ==========================================================================
# handoff_func_ss_bad.sdc : hand-off SDC with one budget changed
# ==========================================================================
# The base revision's functional hand-off SDC at SS, written by hand from
# the generated file with the tone budget raised from 250.0 to 255.0 ps.
# The port slack check must find the tone ports' setup slack 5 ps lower.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk     -period 694.0  [get_ports clk]
create_clock -name tx_clk  -period 1041.7 [get_ports tx_clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 20.82 [get_clocks clk]
set_clock_uncertainty -setup 31.25 [get_clocks tx_clk]
set_clock_uncertainty -setup 120.0 [get_clocks reg_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk tx_clk reg_clk}]

# Slew on every clock-tree pin, held at SS to sign-off's clock-pin limit,
# which it applies at typical
set_max_transition -clock_path 60.0 [get_clocks {clk tx_clk reg_clk}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]

# --------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# --------------------------------------------------------------------------
# Each budget counts from the clock arrival at the register named, which
# sign-off takes as the mean arrival of its clock at SS. The register was
# resolved by scripts/handoff_sdc.tcl from the routed layout of the base
# revision and its SPEF. It changes with the corner, so this file holds at
# SS only.

# Tones and estimates (west)
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 255.0 [get_ports {tone_valid tone_first tone_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {tone_valid tone_first tone_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 280.0 [get_ports {est_valid est_first est_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {est_valid est_first est_data[*]}]

# Allocation (north)
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 380.0 [get_ports {alloc_valid alloc_last alloc_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {alloc_valid alloc_last alloc_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 310.0 [get_ports {alloc_ready}]
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {alloc_ready}]

# Output link (east); the receiver drives the credit from a register
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 310.0 [get_ports {out_valid out_first out_last out_link_up out_data[*]
                         out_tones[*] out_user[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {out_valid out_first out_last out_link_up out_data[*]
                       out_tones[*] out_user[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 310.0 [get_ports {out_credit}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {out_credit}]

# Register port (north)
set_input_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -max 1800.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -max 1800.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Transmit bus (south in, north out)
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -max 470.0 [get_ports {tx_in[*]}]
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {tx_in[*]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -max 470.0 [get_ports {tx_out[*]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {tx_out[*]}]

# Scan ports (south) carry no data in this mode: a small budget keeps them
# timed, and the wire to the far chains gets nearly the whole cycle
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 50.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                        scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                        scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                       scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                       scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -max 50.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                        scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                        scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                        scan_out[12] scan_out[13]}]
set_output_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                       scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                       scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                       scan_out[12] scan_out[13]}]
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -max 50.0 [get_ports {scan_in[14]}]
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {scan_in[14]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -max 50.0 [get_ports {scan_out[14]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  -min 0.0 [get_ports {scan_out[14]}]
set_input_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -max 50.0 [get_ports {scan_in[15]}]
set_input_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -min 0.0 [get_ports {scan_in[15]}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -max 50.0 [get_ports {scan_out[15]}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  -min 0.0 [get_ports {scan_out[15]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
# Each reset pin enters its own synchronizer; the arrival is taken at the
# clock edge, and the path is bounded below.
set_input_delay -clock clk -reference_pin [get_pins {u_leak_cancel.rotated_stage[21][47]$_DFF_P_/CLK}] \
  0.0 [get_ports {rst_n}]
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx_pipe.tx_out[159]$_DFF_P_/CLK}] \
  0.0 [get_ports {tx_rst_n}]
set_input_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] \
  0.0 [get_ports {reg_rst_n}]

# Reset pins are asynchronous: bound the wire to the synchronizer to one
# core period in place of a budget
set_max_delay -ignore_clock_latency 694.0 -from [get_ports {rst_n tx_rst_n reg_rst_n}]
# Reset pins are asynchronous, so no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n tx_rst_n reg_rst_n}]

# --------------------------------------------------------------------------
# Register port crossing (reg_clk and clk)
# --------------------------------------------------------------------------
# Request and acknowledge cross through two-flop synchronizers, and address,
# write data and read data are held stable while they cross. Each path
# between the domains is bounded to one core period of wire and logic.
set_max_delay -ignore_clock_latency 694.0 -from [get_clocks reg_clk] -to [get_clocks clk]
# Same crossing, the other way
set_max_delay -ignore_clock_latency 694.0 -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: no hold relation from reg_clk to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation from clk to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
