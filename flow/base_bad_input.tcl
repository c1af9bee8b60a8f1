# ---------------------------------------------------------------------------
# base_bad_input.tcl : final database with one cell moved a site
# ---------------------------------------------------------------------------
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# First placed logic cell of the database
set moved ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" && [$master getSite] ne "NULL"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "ERROR: base_bad_input: $::env(BAD_SOURCE) holds no placed logic cell"
  exit 1
}

set dbu   [$block getDbUnitsPerMicron]
set width [[[$moved getMaster] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $width}] $y
write_db $::env(BAD_ODB)
puts [format "base_bad_input: %s (%s) moved from (%.3f, %.3f) to (%.3f, %.3f) um in %s" [$moved getName] [[$moved getMaster] getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x + $width) / $dbu}] [expr {double($y) / $dbu}] $::env(BAD_ODB)]
