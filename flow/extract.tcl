# ---------------------------------------------------------------------------
# extract.tcl : routed parasitics, nominal and scaled to the corners
# ---------------------------------------------------------------------------
# Run in a session of its own, because extraction rewrites the router's
# wires, which detailed routing then takes for shorts.
set spef $::env(EXTRACT_SPEF)
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_ODB)

# The kit's rules hold one nominal corner. The slow corner gets 1.12 times
# its capacitance and the fast one 0.88 times, as in sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef.spef
exec python3 flow/scale_spef.py $spef.spef ${spef}_slow.spef 1.12 >@ stdout
exec python3 flow/scale_spef.py $spef.spef ${spef}_fast.spef 0.88 >@ stdout
