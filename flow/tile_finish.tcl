# ---------------------------------------------------------------------------
# tile_finish.tcl : tile fill, final views and routed timing
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/eco.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc constraints/jet_tile.func.sdc

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
set ::env(GDS_DESIGN) jet_tile
set ::env(GDS_DEF)    $build/final.def
set ::env(GDS_OUT)    $build/final.gds
exec klayout -b -r flow/write_gds.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Routed timing, slow corner
# ---------------------------------------------------------------------------
# The kit's extraction rules hold one nominal corner. The slow corner gets
# 1.12 times its capacitance and the fast one 0.88 times, as in sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef
exec python3 flow/scale_spef.py $build/final.spef $build/final_slow.spef 1.12 >@ stdout
exec python3 flow/scale_spef.py $build/final.spef $build/final_fast.spef 0.88 >@ stdout
read_spef  $build/final_slow.spef
read_sdc   constraints/jet_tile.func.sdc

set timing $build/final_timing_slow.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set summary [open $build/final_summary_slow.txt w]
puts $summary "setup_wns_ns  [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns  [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns   [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns   [format %.3f [sta::total_negative_slack -min]]"
close $summary

# Layout picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
