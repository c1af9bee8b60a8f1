# ---------------------------------------------------------------------------
# eco_routed.tcl : slack of the finished ECO, for its prediction
# ---------------------------------------------------------------------------
set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)

read_db $out/final.odb
source flow/eco_timing.tcl
read_eco_corners
read_spef -corner slow $out/final_slow.spef
read_spef -corner fast $out/final_fast.spef
set ::clock_tree_built 1
read_sdc constraints/jet_finder.func.sdc
report_eco_slacks routed $out/slacks.txt
