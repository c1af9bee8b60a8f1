# ---------------------------------------------------------------------------
# top_finish.tcl : jet_finder fill, final views and routed timing
# ---------------------------------------------------------------------------
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(TOP_REPORT_DIR)
set_thread_count $::env(THREADS)

read_db $::env(TOP_ECO_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TILE_SLOW_LIB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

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
set sram $kit/sg13g2_sram
set ::env(GDS_DESIGN)     jet_finder
set ::env(GDS_DEF)        $build/final.def
set ::env(GDS_OUT)        $build/final.gds
set ::env(GDS_MACRO_LEFS) [join [list $::env(TILE_LEF) \
    $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]]
set ::env(GDS_MACRO_GDS)  [join [list $::env(TILE_GDS) \
    $sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds $sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds]]
exec klayout -b -r flow/write_gds.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Parasitics and routed timing, slow corner
# ---------------------------------------------------------------------------
# The kit's extraction rules hold one nominal corner. The slow corner gets
# 1.12 times its capacitance and the fast one 0.88 times, as in sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef
exec python3 flow/scale_spef.py $build/final.spef $build/final_slow.spef 1.12 >@ stdout
exec python3 flow/scale_spef.py $build/final.spef $build/final_fast.spef 0.88 >@ stdout
read_spef  $build/final_slow.spef
read_sdc   $::env(TOP_SDC)

set timing $build/final_timing_slow.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set summary [open $build/final_summary_slow.txt w]
puts $summary "setup_wns_ns  [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns  [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns   [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns_ns   [format %.3f [sta::total_negative_slack -min]]"
close $summary

# Layout picture without the power grid
set ::env(QT_QPA_PLATFORM) offscreen
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
