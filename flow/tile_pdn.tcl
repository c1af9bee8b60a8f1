# ---------------------------------------------------------------------------
# tile_pdn.tcl : tile power grid with Metal5 supply pins
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Metal4 carries signals up to the tile's routing limit, so its straps are
# sparse. The Metal5 straps are the tile's supply pins, which the top joins
# from TopMetal1.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.60 -pitch 100.80 -offset 50.40
add_pdn_stripe -grid tile -layer Metal5 -width 2.20 -pitch  75.60 -offset 37.80
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

write_db $build/pdn.odb
