# ============================================================================
# endpoint_report.tcl : unconstrained endpoints of one mode
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The check prints nothing when every endpoint is constrained, so the
# markers show that it ran to the end
puts "unconstrained endpoints: begin"
check_setup -verbose -unconstrained_endpoints
puts "unconstrained endpoints: end"
