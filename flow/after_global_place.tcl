# ============================================================================
# after_global_place.tcl : spare clusters, then scan chains
# ============================================================================
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
