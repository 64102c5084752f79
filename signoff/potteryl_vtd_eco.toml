# ============================================================================
# potteryl_vtd_eco.toml : sign-off of the covariance floor ECO revision
# ============================================================================
include = "signoff/potteryl_vtd.limits.toml"
name    = "potteryl_vtd-eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/potteryl_vtd.v"
def   = "build/flow/results/ihp-sg13g2/potteryl_vtd/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/potteryl_vtd/eco/6_final_fill.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The ECO starts from the routed base database. Its only new registers, the
# lanes' floor flags, join the write-back clock leaves. Base cells that the
# ECO moves count against the goal below, so placement is not kept whole.
[frozen]
start  = "build/flow/results/ihp-sg13g2/potteryl_vtd/base/6_final.def"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_filter.g_lane*.u_lane.wb_floor_applied*"]
reason = "the two floor flags are the ECO's new registers, clocked from the write-back leaves that the base tree left with room for them"

[[goal]]
figure = "eco_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 200

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_removed"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/potteryl_vtd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/potteryl_vtd_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the limits leave to the project
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 11.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------
# The fast corner uses the -55 C view, as in the base revision
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains, and the ECO's registers join those chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.request", "u_control.u_core.acknowledge", "u_control.u_core.acknowledge_tag", "u_control.u_core.core_idle"]
reason = "request and acknowledge of the four-phase handshake, and the core-idle flag, each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_control.u_core.core_running"]
reason = "the core's running flag rises when the core reset ends and reaches the APB side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb.request_tag", "u_control.u_apb.request_address", "u_control.u_apb.request_write", "u_control.u_apb.request_wdata"]
to     = ["u_control.u_core.access_tag", "u_control.u_core.access_address", "u_control.u_core.access_write", "u_control.u_core.access_wdata"]
reason = "the request payload holds still from the request's rise to its acknowledge, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core.response_data", "u_control.u_core.response_error"]
to     = ["u_control.u_apb.apb_rdata", "u_control.u_apb.apb_slverr"]
reason = "the response holds still until the request falls, and the APB side takes it on the synchronized acknowledge with its own tag"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's main and extra rules and its density rules judge the GDS with
# its metal and active fill. The extra rules hold the fill's own width and
# space rules (MFil.a1, MFil.b), and take over an hour on this die.
[decks]
extra_rules = true
density     = true

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["meas_data[0]", "meas_data[1]", "meas_data[2]", "meas_data[3]", "meas_data[4]"]
reason = "bits [4:0] of the measurement beat are zero by the interface specification (measurement stream)"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word-aligned, and the interface specification ignores address bits [1:0]"
