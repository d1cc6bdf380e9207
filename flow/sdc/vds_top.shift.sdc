set core_period 10000
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# scan shift opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports by interface
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set core_scan_in [get_ports $scan_inputs]
set core_scan_out [get_ports $scan_outputs]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set record_in [get_ports m_axis_tready]
set record_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set resets [get_ports {rst_n presetn}]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat [get_ports {clk pclk}] $stream_in $record_in $apb_in $resets $core_scan_in [get_ports {scan_in[16]}]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile's timing view gives each output one clock-to-output arc: the late
# path, timed with the derates set aside (write_timing_model times the block
# without them and keeps the max arrival), so the early derate above leaves
# it optimistic for hold. Timed flat with the tile's own parasitics on
# tile-eco-6, the early path to vx_data[3] is 0.88 of the view's arc at SS
# (430.1 against 489 ps) and 0.90 at FF (245.6 against 273 ps); the late
# path is 1.02 to 1.03 of it, within the late derate above. The tile's arcs
# are therefore derated early by 0.88 (flat timing across the hierarchy
# checks the result). Timed flat, the tile is cells and has no view.
set tile_view [get_lib_cells -quiet */vds_tile]
if {[llength $tile_view]} {
  set_timing_derate -early 0.88 -cell_delay $tile_view
}

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 600 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 600 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 550 $record_in
set_input_delay {*}$core -min 0 $record_in
set_output_delay {*}$core -max 550 $record_out
set_output_delay {*}$core -min 0 $record_out

# tester budget of the scan chains
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# apb_clk ports
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
set_input_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
# In shift the synchronizers are bypassed and rst_n drives the reset logic
# directly. The tester changes it only between shifts, so it must settle
# within one shift period. Hold has no meaning for an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn likewise settles within one apb_clk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between core_clk and apb_clk
# The crossings carry nothing while scan shifts. They keep the functional
# rule, a bound of one core_clk period, so that no path between the clocks is
# left without one.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The receiving flops see the words through synchronizers, so hold across the
# crossing has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound in the other direction, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check across the crossing, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
