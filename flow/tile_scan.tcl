# ---------------------------------------------------------------------------
# tile_scan.tcl : tile scan chains stitched by location
# ---------------------------------------------------------------------------
set build $::env(BUILD_DIR)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc constraints/jet_tile.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]
set chains 4

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The flops are cut into four strips of equal count across the tile. Each
# chain runs north through the west half of its strip and back south through
# the east half, in bands of 20 um walked east and west in turn, so both
# chain ends lie near the scan ports on the south edge.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band north} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        if {!$north} { set row [expr {-$row}] }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc by_x {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [location $inst] 0] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order [lindex $item 1]
    }
    return $order
}

set band   [expr {20 * [$block getDbUnitsPerMicron]}]
set sorted [by_x $flops]
set total  [llength $sorted]
set first  0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set strip  [lrange $sorted $first [expr {$first + $length - 1}]]
    set half   [expr {$length / 2}]
    set north  [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set south  [serpentine [lrange $strip $half end] $band 0]
    lappend orders [concat $north $south]
    incr first $length
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Strips go to the ports in the order of their x, west strip to the west
# port. The RTL ties scan_out low through a port buffer, which is moved onto
# the chain's last flop.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend ports [list [[$pin getBBox] xMin] $chain]
}
set ports [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]

set report [open $build/scan_chains.txt w]
foreach order $orders chain $ports {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain\[$chain\]_[$inst getName]"]
            $q connect $previous
        }
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffers [lmap iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
    }]
    if {[llength $buffers] != 1 || [[lindex $buffers 0] findITerm A] eq "NULL"} {
        error "tile_scan: scan_out\[$chain\] is not driven by one buffer"
    }
    set input [[lindex $buffers 0] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous

    # The tie cell goes once nothing else reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    set head [lindex $order 0]
    set tail [lindex $order end]
    puts $report [format "chain %d  flops %4d  first %s  last %s" \
        $chain [llength $order] [$head getName] [$tail getName]]
}
close $report

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# scan_en now reaches every flop. Its case analysis is lifted, because
# repair_design leaves a constant net without a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $build/scan.odb
