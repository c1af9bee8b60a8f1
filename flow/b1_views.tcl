# ---------------------------------------------------------------------------
# b1_views.tcl : the top's database and its views at one corner
# ---------------------------------------------------------------------------
# Sourced by b1_timing.tcl and b1_trace.tcl: b1_read_views reads the
# database, the cell and memory Liberty files of the corner and the tile's
# view (TILE_LIB) into one session.
proc b1_read_views {odb corner} {
    read_db $odb
    set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
    set srams  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    lassign [dict get $corners $corner] cell_corner memory_corner
    read_liberty ${cells}_$cell_corner.lib
    read_liberty $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$memory_corner.lib
    read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
    read_liberty $::env(TILE_LIB)
}
