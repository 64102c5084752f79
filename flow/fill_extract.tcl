# ============================================================================
# fill_extract.tcl : nominal parasitics of the routed block with its fill
# ============================================================================
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# The technology LEF's values, as the sign-off extraction sets them
set channel [open $::env(FILL_TECH_LEF)]
set layer ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut_ohms($layer) $ohms
  }
}
close $channel
foreach tech_layer [$tech getLayers] {
  set name [$tech_layer getName]
  if {[$tech_layer getType] eq "CUT" && [info exists cut_ohms($name)]} {
    $tech_layer setResistance $cut_ohms($name)
  }
}

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] fill_shapes.tcl]
if {$::env(FILL_SHAPES) ne ""} {
  add_fill_shapes $::env(FILL_SHAPES)
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
