# Scan shift mode of sandgrouse_ifu, in ps and fF, at 100 MHz.
source /opt/signoff/sdc.tcl

set period_ps 10000

# clock
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en high, which also holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# every interface has half the shift period
set inputs [get_ports {rst_n scan_en scan_in[*] fab_* dec_* dp_*} -filter "direction == input"]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.50 * $period_ps}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period_ps}] $outputs
set_output_delay {*}$outside -min 0 $outputs
