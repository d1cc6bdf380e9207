# M5 and M6 are the only layers over the memories and hold no cell pins, so
# they are derated less than the platform's 25%. At 25% the bank buses that
# cross the back-to-back middle columns and the traffic of channel A left
# 7,209 overflows after ten congestion passes.
set_global_routing_layer_adjustment M5 $::env(VDS_UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(VDS_UPPER_ADJUSTMENT)

# shift paths wait for grt_repair.tcl
set ::vds_shift_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==SI"]
set_false_path -hold -to $::vds_shift_pins
