# ---------------------------------------------------------------------------
# b1_extract_zero.tcl : extraction of a final database with no coupling grounded
# ---------------------------------------------------------------------------
# For b1_ground.py: the same extraction as the sign-off's (nominal corner of
# the kit's rules), with a coupling threshold of 0 fF, so that the SPEF keeps
# every coupling that the extractor computes. ZERO_ODB is the database and
# ZERO_SPEF the SPEF written. The database is read and not written.
set_thread_count $::env(THREADS)
read_db $::env(ZERO_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -coupling_threshold 0
write_spef $::env(ZERO_SPEF)
