# keep-outs again after global placement, then the spare cells, which are
# spread over the rows that the keep-outs leave
source $::env(VDS_ROOT)/flow/scripts/macro_keepouts.tcl
source $::env(VDS_ROOT)/flow/scripts/spares.tcl
