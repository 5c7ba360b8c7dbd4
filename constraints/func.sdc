# Functional mode of sandgrouse_ifu, in ps and fF.
# The period is the specification's 1136 ps (880 MHz). Setting period_ps, or IFU_PERIOD_PS in the
# environment, to 1092 times the same constraints at 915 MHz.
source /opt/signoff/sdc.tcl

if {![info exists period_ps]} {
  set period_ps [expr {[info exists ::env(IFU_PERIOD_PS)] ? $::env(IFU_PERIOD_PS) : 1136}]
}

# clock
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode. The same pin is every clock gate's test enable, so this also
# leaves the gates to their functional enables, which are timed as gating checks.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays and checks get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# clock and test interface, west
set_input_delay {*}$outside -max [expr {0.50 * $period_ps}] [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period_ps}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# fabric interface, north
set fabric_in [get_ports {fab_in_valid fab_in_data[*] fab_out_credit fab_chan_ready[*]}]
set fabric_out [get_ports {fab_in_credit fab_out_valid fab_out_data[*] fab_link_rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period_ps}] $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max [expr {0.50 * $period_ps}] $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out

# decode interface, east
set decode_in [get_ports {dec_ready}]
set decode_out [get_ports {dec_valid dec_bundle[*] dec_pc[*] dec_thread[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period_ps}] $decode_in
set_input_delay {*}$outside -min 0 $decode_in
set_output_delay {*}$outside -max [expr {0.40 * $period_ps}] $decode_out
set_output_delay {*}$outside -min 0 $decode_out

# Redirect interface, east. Its valid and thread also kill the fetch output register in the same
# cycle, so the whole interface has the wider 55% budget and the kill path stays timed.
set redirect_in [get_ports {dec_redirect_valid dec_redirect_thread[*] dec_redirect_pc[*] dec_redirect_op[*] dec_redirect_channel[*]}]
set_input_delay {*}$outside -max [expr {0.55 * $period_ps}] $redirect_in
set_input_delay {*}$outside -min 0 $redirect_in

# memory ports, east
set memory_in [get_ports {dp_ld0_valid dp_ld0_addr[*] dp_ld1_valid dp_ld1_addr[*] dp_st_valid dp_st_addr[*] dp_st_data[*]}]
set memory_out [get_ports {dp_ld0_ready dp_ld0_rvalid dp_ld0_rdata[*] dp_ld1_ready dp_ld1_rvalid dp_ld1_rdata[*] dp_st_ready}]
set_input_delay {*}$outside -max [expr {0.40 * $period_ps}] $memory_in
set_input_delay {*}$outside -min 0 $memory_in
set_output_delay {*}$outside -max [expr {0.40 * $period_ps}] $memory_out
set_output_delay {*}$outside -min 0 $memory_out

# descriptor interface, east
set descriptor_in [get_ports {dp_issue_ready dp_retire_valid dp_retire_index[*] dp_desc0_index[*] dp_desc1_index[*]}]
set descriptor_out [get_ports {dp_issue_valid dp_issue_index[*] dp_issue_thread[*] dp_desc0_data[*] dp_desc1_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period_ps}] $descriptor_in
set_input_delay {*}$outside -min 0 $descriptor_in
set_output_delay {*}$outside -max [expr {0.40 * $period_ps}] $descriptor_out
set_output_delay {*}$outside -min 0 $descriptor_out
