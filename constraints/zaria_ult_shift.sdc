# ==========================================================================
# zaria_ult_shift.sdc : scan shift mode constraints (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# Every clock shifts at 100 MHz
create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name tx_clk  -period 10000.0 [get_ports tx_clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk tx_clk reg_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk tx_clk reg_clk}]

# Slew on every clock-tree pin, held at SS to sign-off's clock-pin limit,
# which it applies at typical
set_max_transition -clock_path 60.0 [get_clocks {clk tx_clk reg_clk}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input, and every clock gate
# stays open
set_case_analysis 1 [get_ports scan_en]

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
# Every data port has 2 ns on either side while shifting. Chains 0 to 13
# run on clk, 14 on tx_clk and 15 on reg_clk.
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set tx_clk_arrival  [at_mean_arrival tx_clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

set scan_clk_inputs  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
set scan_clk_outputs [string map {scan_in scan_out} $scan_clk_inputs]

# Core clock: tones, estimates, allocation, output link and scan
set clk_inputs  [get_ports [concat {tone_valid tone_first tone_data[*] est_valid est_first est_data[*]} \
                                   {alloc_valid alloc_last alloc_data[*] out_credit scan_en} $scan_clk_inputs]]
set clk_outputs [get_ports [concat {alloc_ready out_valid out_first out_last out_link_up out_data[*] out_tones[*] out_user[*]} \
                                   $scan_clk_outputs]]
set_input_delay  {*}$clk_arrival -max 2000.0 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0.0    $clk_inputs
set_output_delay {*}$clk_arrival -max 2000.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0    $clk_outputs

# Register port
set_input_delay  {*}$reg_clk_arrival -max 2000.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay  {*}$reg_clk_arrival -min 0.0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set_output_delay {*}$reg_clk_arrival -max 2000.0 [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_output_delay {*}$reg_clk_arrival -min 0.0    [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

# Transmit bus
set_input_delay  {*}$tx_clk_arrival -max 2000.0 [get_ports {tx_in[*] scan_in[14]}]
set_input_delay  {*}$tx_clk_arrival -min 0.0    [get_ports {tx_in[*] scan_in[14]}]
set_output_delay {*}$tx_clk_arrival -max 2000.0 [get_ports {tx_out[*] scan_out[14]}]
set_output_delay {*}$tx_clk_arrival -min 0.0    [get_ports {tx_out[*] scan_out[14]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
# Each reset pin enters its own synchronizer; the arrival is taken at the
# clock edge, and the path is bounded below.
set_input_delay {*}$clk_arrival     0.0 [get_ports rst_n]
set_input_delay {*}$tx_clk_arrival  0.0 [get_ports tx_rst_n]
set_input_delay {*}$reg_clk_arrival 0.0 [get_ports reg_rst_n]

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
