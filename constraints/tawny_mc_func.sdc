# ============================================================================
# tawny_mc_func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 943
set apb_period  5000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en free (TMC_SCAN_FREE), so that it times and
# repairs shift paths along with the functional ones.
if {![info exists ::env(TMC_SCAN_FREE)] || !$::env(TMC_SCAN_FREE)} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers are in use in functional mode. The bypass is
# only selected in scan modes, which the shift constraints time at 10 ns.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM model is typical only, so it carries a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

# The tree stage of the flow repairs port hold against minimum delays
# lowered by tmc_port_hold_extra (ps), for the pin wire that extraction
# adds to the port paths. It is unset everywhere else.
if {[info exists ::tmc_port_hold_extra]} {
    set min_shift [expr {-$::tmc_port_hold_extra}]
} else {
    set min_shift 0
}

# Reference return
set_input_delay  {*}$core_outside -max 330 [get_ports ref_in_*]
set_input_delay  {*}$core_outside -min [expr {-20 + $min_shift}] [get_ports ref_in_*]
set_output_delay {*}$core_outside -max 330 [get_ports ref_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports ref_out_*]

# Command and residual
set_input_delay  {*}$core_outside -max 425 [get_ports {cmd_valid cmd_data[*] res_valid res_data[*]}]
set_input_delay  {*}$core_outside -min $min_shift [get_ports {cmd_valid cmd_data[*] res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 425 [get_ports {cmd_ready res_ready}]
set_output_delay {*}$core_outside -min 0   [get_ports {cmd_ready res_ready}]

# Fetch request and output
set_input_delay  {*}$core_outside -max 470 [get_ports {req_ready pix_ready}]
set_input_delay  {*}$core_outside -min $min_shift [get_ports {req_ready pix_ready}]
set_output_delay {*}$core_outside -max 470 [get_ports {req_valid req_data[*] pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {req_valid req_data[*] pix_valid pix_data[*]}]

# APB
set apb_budget [expr {0.35 * $apb_period}]
set_input_delay  {*}$apb_outside -max $apb_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min $min_shift [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0           [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# Scan, chain 15 in the APB domain
set core_scan_budget [expr {0.35 * $core_period}]
set core_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min $min_shift $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out
set_input_delay  {*}$apb_outside  -max $apb_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min $min_shift [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max $apb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0           [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------
# Resets assert asynchronously and are released through the reset
# synchronizers, so only a bounded wire delay to the first stages is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Reset release is retimed by the synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# The instance number is tied off by the SoC and never changes in operation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {inst_id[*]}]
# A static tie-off has no hold requirement.
set_false_path -hold -from [get_ports {inst_id[*]}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# Configuration and status cross through four-phase handshakes whose
# requests are synchronized. The holding registers are stable while the
# request is seen, so each path is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Same handshakes, status direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous clocks, status direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
