# ---------------------------------------------------------------------------
# write_base.tcl : DEF and netlist of a final database
# ---------------------------------------------------------------------------
# The netlist is written as the finish stages write final.v, so that its
# checksum is that of final.v.
read_db       $::env(BASE_ODB)
write_def     $::env(BASE_DEF)
write_verilog $::env(BASE_NETLIST)
