# ---------------------------------------------------------------------------
# top_pdn.tcl : jet_finder power grid
# ---------------------------------------------------------------------------

set floorplan_odb  $::env(TOP_FLOORPLAN_ODB)
set pdn_odb        $::env(TOP_PDN_ODB)

read_db $floorplan_odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Die grid
# ---------------------------------------------------------------------------

# Cell rails join TopMetal1 through narrow via stacks, to keep most Metal2 to Metal5 tracks
# under each strap free for signals
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width 6.0  -pitch 60.0 -offset 15.0 -spacing 24.0 -extend_to_boundary
add_pdn_stripe  -grid top -layer TopMetal2 -width 8.0  -pitch 60.0 -offset 15.0 -spacing 22.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# A tile's supply pins are its Metal5 straps: TopMetal1 lands on them
define_pdn_grid -name tile -macro -voltage_domains CORE -instances {u_tile0 u_tile1 u_tile2 u_tile3}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

write_db $pdn_odb
