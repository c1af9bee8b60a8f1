# ---------------------------------------------------------------------------
# check_supplies.tcl : every supply pin on its supply net, grids connected
# ---------------------------------------------------------------------------
# CHECK_ODB names the database; DISCONNECT (optional) names an INSTANCE/PIN
# to cut first, to see the check fail on a bad database.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

if {[info exists ::env(DISCONNECT)]} {
  lassign [split $::env(DISCONNECT) /] name pin
  [[$block findInst $name] findITerm $pin] disconnect
}

set loose {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set failures 0
if {[llength $loose] > 0 || $pins == 0} {
  puts "FAIL  supply pins  $pins pins, [llength $loose] off their supply net: [lrange $loose 0 4]"
  incr failures
} else {
  puts "PASS  supply pins  $pins pins on their supply nets"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  grid $net  $message"
    incr failures
  } else {
    puts "PASS  grid $net  connected"
  }
}
exit [expr {$failures > 0}]
