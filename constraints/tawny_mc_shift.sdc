# ============================================================================
# tawny_mc_shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_apb  -period $shift_period [get_ports clk_apb]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flip-flop takes SI, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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
set port_budget  [expr {0.35 * $shift_period}]

# Core ports and chains 0 to 14
set core_in [get_ports {ref_in_* cmd_valid cmd_data[*] res_valid res_data[*] req_ready pix_ready
                        scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                        scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                        scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {ref_out_* cmd_ready res_ready req_valid req_data[*] pix_valid pix_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                         scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                         scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0            $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0            $core_out

# APB ports and chain 15
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[15]}]
set_input_delay  {*}$apb_outside -max $port_budget $apb_in
set_input_delay  {*}$apb_outside -min 0            $apb_in
set_output_delay {*}$apb_outside -max $port_budget $apb_out
set_output_delay {*}$apb_outside -min 0            $apb_out

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------
# Resets reach the flip-flops directly in scan mode and are changed by the
# tester only with the clocks stopped, so a bounded delay is kept.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Resets change only with the clocks stopped, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# The instance number is tied off by the SoC and never changes.
set_max_delay 943 -ignore_clock_latency -from [get_ports {inst_id[*]}]
# A static tie-off has no hold requirement.
set_false_path -hold -from [get_ports {inst_id[*]}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# The chains never cross domains. Functional paths between the clocks
# cross through synchronized handshakes and keep the functional bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Same handshakes, status direction.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous clocks, status direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
