set core_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan shift opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set data_inputs [get_ports {rst_n pt_valid pt_last pt_data* vx_ready scan_in*}]
set data_outputs [get_ports {pt_ready vx_valid vx_last vx_data* st_* scan_out*}]
set_load 5 $data_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# The tile's timing views are written without a driver on the clock, because
# write_timing_model counts it into every arc of the view.
if {![info exists ::env(VDS_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view (218 ps read, 50 ps setup). Early,
# they take twice the cells' derate. Late, read and checks are scaled to the
# slow-corner figures of the design review (DR9: 315 ps read, 72 ps setup),
# so the memory arcs and their setup checks are timed at those figures. The
# late derate is set at every corner: it lengthens only the memories' late
# arcs and their setup checks, which bind at the slow corner alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.445 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.445 -cell_check [get_lib_cells */fakeram_256x*]

# tester and spine budget, 40% of the shift period on each side
source /opt/signoff/sdc.tcl
set spine [expr {0.4 * $core_period}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $spine $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $spine $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
