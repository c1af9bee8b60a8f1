# ---------------------------------------------------------------------------
# check_sram_resets.tcl : no asynchronous clear behind SRAM pins or crossings
# ---------------------------------------------------------------------------
# Reads a synthesized top netlist and fails when a register with a live
# asynchronous clear reaches an SRAM input pin through logic, or when an AXI
# side request data register (copied by the clk side) has one.
set netlist $::env(TOP_NETLIST)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(TILE_LEF)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $netlist
link_design jet_finder
set block [ord::get_db_block]

# A clear is live unless a tie-high cell drives it
proc clear_is_live {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Registers in the fan-in cone of a net, through combinational cells
proc cone_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[cone_registers [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set failures 0
set checked 0

# SRAM input pins
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *BIST* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach register [lsort -unique [cone_registers [$iterm getNet] 0]] {
      incr checked
      if {[clear_is_live $register]} {
        puts "FAIL  [$register getName] clears asynchronously and reaches [$inst getName]/[[$iterm getMTerm] getName]"
        incr failures
      }
    }
  }
}

# AXI side request data copied by the clk side
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^request_(addr|data|strb|write)} [$inst getName]]} {
    incr checked
    if {[clear_is_live $inst]} {
      puts "FAIL  [$inst getName] crosses to clk and clears asynchronously"
      incr failures
    }
  }
}

if {$checked == 0} {
  puts "FAIL  no SRAM input register or request register found"
  exit 1
}
puts "sram reset check: $checked registers, $failures failed"
exit [expr {$failures > 0}]
