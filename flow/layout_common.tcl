# ---------------------------------------------------------------------------
# layout_common.tcl : goal bounds and shape walks for layout checks
# ---------------------------------------------------------------------------

# A [[goal]] of a limits file by its figure, as {min max}, read by a TOML
# parser; a bound that the goal leaves out is empty
proc goal_bounds {file figure} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set script {import sys, tomllib
goals = [g for g in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if g["figure"] == sys.argv[2]]
print(goals[0].get("min", ""), goals[0].get("max", "")) if len(goals) == 1 else sys.exit(1)}
  if {[catch {exec python3 -c $script $file $figure} bounds]} {
    error "no single goal on $figure in $file"
  }
  return [split $bounds " "]
}

# Lowest and highest routing level of a wire or via shape
proc shape_levels {shape} {
  if {![$shape isVia]} {
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Runs body for every special and routed shape of a net, with the shape in
# variable name. The path iterator refills one shape object, so the body
# must judge each shape before the next is read.
proc foreach_shape {net name body} {
  upvar 1 $name shape
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      uplevel 1 $body
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      uplevel 1 $body
    }
  }
}
