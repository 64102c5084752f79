# ============================================================================
# extract.tcl : parasitics of the routed block at one corner
# ============================================================================
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# The platform's RC script sets 2 ohms a cut on Via1 to Via4, a tenth of what
# the technology LEF states. The LEF's values are put back, as the sign-off
# extraction has them.
set channel [open $::env(TECH_LEF)]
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

foreach tech_layer [[ord::get_db_tech] getLayers] {
  set name [$tech_layer getName]
  if {[$tech_layer getType] eq "CUT" && [info exists cut_ohms($name)]} {
    $tech_layer setResistance $cut_ohms($name)
  }
}

# ----------------------------------------------------------------------------
# Rules of the corner
# ----------------------------------------------------------------------------
# The platform's rules are nominal only. The slow corner takes maximum RC and
# the fast one minimum RC by scaling every capacitance of the rules by the
# spread of the PDK's maximum and minimum rule sets about their nominal set
# (12%). Resistance stays nominal, as in the sign-off extraction.
set capacitance_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
set rules $::env(OBJECTS_DIR)/rcx_$corner.rules

set source [open $::env(RCX_RULES)]
set lines {}
set resistance_table 0
foreach line [split [read -nonewline $source] \n] {
  if {[string match "Metal *" $line]} {
    set resistance_table [string match "*RESOVER*" $line]
  } elseif {!$resistance_table && [regexp {^([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} \
                                       $line -> distance coupling fringe resistance]} {
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $capacitance_scale}] \
                [expr {$fringe * $capacitance_scale}] $resistance]
  }
  lappend lines $line
}
close $source

set target [open $rules w]
puts $target [join $lines \n]
close $target

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The hand-off parasitics count the fill of the GDS as grounded wires
source [file join [file dirname [info script]] fill_shapes.tcl]
if {[info exists ::env(VIEW_FILL_SHAPES)] && $::env(VIEW_FILL_SHAPES) ne ""} {
  add_fill_shapes $::env(VIEW_FILL_SHAPES)
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_SPEF)
