# ============================================================================
# rows.tcl : placement rows cut around the SRAM halos
# ============================================================================
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MACRO_GAP_MIN)
