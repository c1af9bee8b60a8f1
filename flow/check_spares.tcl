# ---------------------------------------------------------------------------
# check_spares.tcl : spare cell groups, ties, flops and positions
# ---------------------------------------------------------------------------

set failures 0
set report_file ""
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
    if {[catch {open $::env(SPARE_REPORT) w} report_file]} {
        puts "FAIL  inputs              cannot run: $report_file"
        puts "SPARE CHECK FAIL"
        exit 1
    }
}

proc say {line} {
    puts $line
    if {$::report_file ne ""} {
        puts $::report_file $line
    }
}

proc finish {} {
    if {$::failures > 0} {
        say "spare check: $::failures failed"
        say "SPARE CHECK FAIL"
    } else {
        say "spare check: all passed"
        say "SPARE CHECK PASS"
    }
    if {$::report_file ne ""} {
        close $::report_file
    }
    exit [expr {$::failures > 0}]
}

# Run one check; a check that cannot run fails
proc check {name body} {
    if {[catch {uplevel #0 $body} result]} {
        set result [list FAIL "cannot run: [lindex [split $result \n] 0]"]
    }
    lassign $result state detail
    if {$state in {0 1}} {
        set state [expr {$state ? "PASS" : "FAIL"}]
    }
    if {$state eq "FAIL"} {
        incr ::failures
    }
    say [format "%-4s  %-18s  %s" $state $name $detail]
}

# First few offenders, for the report line
proc examples {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return ": [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}]"
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Group contents and level conventions
# ---------------------------------------------------------------------------
set group_cells {
    tielo       sg13g2_tielo
    tiehi       sg13g2_tiehi
    inv_2_a     sg13g2_inv_2
    inv_2_b     sg13g2_inv_2
    buf_4       sg13g2_buf_4
    nand2_1_a   sg13g2_nand2_1
    nand2_1_b   sg13g2_nand2_1
    nor2_1_a    sg13g2_nor2_1
    nor2_1_b    sg13g2_nor2_1
    and2_1      sg13g2_and2_1
    or2_1       sg13g2_or2_1
    xor2_1      sg13g2_xor2_1
    xnor2_1     sg13g2_xnor2_1
    mux2_1      sg13g2_mux2_1
    a21oi_1     sg13g2_a21oi_1
    o21ai_1     sg13g2_o21ai_1
    sdfrbpq_1_a sg13g2_sdfrbpq_1
    sdfrbpq_1_b sg13g2_sdfrbpq_1
}
set flop_cells {sdfrbpq_1_a sdfrbpq_1_b}

# Reset of each clock domain: a port or a named net, and the count of
# groups clocked by aclk
set levels {
    jet_tile   {resets {clk {port rst_n}}                             aclk_groups 0}
    jet_finder {resets {clk {net core_rst_n} aclk {net axi_rst_n}}    aclk_groups 2}
}

# Cells passed through when tracing a pin back to its source. The top's
# aclk tree holds delay gates from the clock balance.
set clock_cells  {^sg13g2_(buf_|inv_|dlygate)}
set gated_cells  {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_)}
set buffer_cells {^sg13g2_(buf_|dlygate)}
set scan_cells   {^sg13g2_(buf_|inv_|dlygate)}

# ---------------------------------------------------------------------------
# Net tracing
# ---------------------------------------------------------------------------
proc inputs_of {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
}

proc driver_of {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }]
}

# Walks back from a net through the cells that match the pattern, and
# through a clock gate's CLK input when the pattern takes gates. Returns
# the kind of source (port, pin, open, undriven, drivers, deep), the port
# or driver pin, and the nets passed.
proc trace_back {net pattern} {
    set nets {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open "" $nets]
        }
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return [list port $bterm $nets]
            }
        }
        set drivers [driver_of $net]
        if {[llength $drivers] == 0} {
            return [list undriven "" $nets]
        }
        if {[llength $drivers] > 1} {
            return [list drivers "" $nets]
        }
        set inst [$drivers getInst]
        set inputs [inputs_of $inst]
        if {[llength $inputs] > 1} {
            set inputs [$inst findITerm CLK]
        }
        if {![regexp $pattern [[$inst getMaster] getName]] || [llength $inputs] != 1 || $inputs eq "NULL"} {
            return [list pin $drivers $nets]
        }
        set net [$inputs getNet]
    }
    return [list deep "" $nets]
}

proc source_name {trace} {
    lassign $trace kind item nets
    switch $kind {
        port     { return "port [$item getName]" }
        pin      { return "[[$item getInst] getName]/[[$item getMTerm] getName] ([[[$item getInst] getMaster] getName])" }
        open     { return "nothing (floating)" }
        undriven { return "undriven net [[lindex $nets end] getName]" }
        drivers  { return "net [[lindex $nets end] getName] with several drivers" }
        deep     { return "more than 64 cells" }
    }
}

proc pin_name {inst pin} {
    return "[$inst getName]/$pin"
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# Clock port of a flop, through clock gates when gated is set, or ""
proc clock_root {inst {gated 0}} {
    set trace [trace_back [[$inst findITerm CLK] getNet] [expr {$gated ? $::gated_cells : $::clock_cells}]]
    if {[lindex $trace 0] eq "port"} {
        return [[lindex $trace 1] getName]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
check "inputs" {
    foreach name {CHECK_ODB SPARE_LEVEL SPARE_GROUPS SPARE_REFERENCE_ODB} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set level $::env(SPARE_LEVEL)
    if {![dict exists $levels $level]} {
        error "SPARE_LEVEL $level is neither jet_tile nor jet_finder"
    }
    if {![regexp {^(\d+)(?:-(\d+))?$} $::env(SPARE_GROUPS) -> groups_min groups_max]} {
        error "SPARE_GROUPS $::env(SPARE_GROUPS) is not a count or a range"
    }
    if {$groups_max eq ""} {
        set groups_max $groups_min
    }
    set chains_demanded [expr {[info exists ::env(SPARE_CHAINS)] && $::env(SPARE_CHAINS) eq "1"}]
    foreach file [list $::env(CHECK_ODB) $::env(SPARE_REFERENCE_ODB)] {
        if {![file readable $file]} {
            error "no database $file"
        }
    }
    set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
    if {$used_file ne "" && ![file readable $used_file]} {
        error "no used list $used_file"
    }

    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reference_database [odb::dbDatabase_create]
    odb::read_db $reference_database $::env(SPARE_REFERENCE_ODB)
    set reference [[$reference_database getChip] getBlock]
    foreach item [list $block $reference] {
        if {[$item getName] ne $level} {
            error "database holds [$item getName], not $level"
        }
    }
    set resets      [dict get $levels $level resets]
    set aclk_groups [dict get $levels $level aclk_groups]
    list 1 "$level [file tail $::env(CHECK_ODB)] against [file tail $::env(SPARE_REFERENCE_ODB)], groups $groups_min to $groups_max, chains [expr {$chains_demanded ? "demanded" : "checked once stitched"}][expr {$used_file ne "" ? ", used spares from $used_file" : ""}]"
}
if {$failures > 0} {
    finish
}

# Spare instances by group
proc spares_of {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group cell]} {
            dict set spares $group $cell $inst
        }
    }
    return $spares
}
set spares [spares_of $block]
set reference_spares [spares_of $reference]

# ---------------------------------------------------------------------------
# Groups and cells
# ---------------------------------------------------------------------------
check "groups" {
    set count [dict size $spares]
    set wrong {}
    set index 0
    foreach group [lsort [dict keys $spares]] {
        if {$group ne [format %02d $index]} {
            lappend wrong "group $group out of sequence"
        }
        incr index
    }
    if {$count < $groups_min || $count > $groups_max} {
        lappend wrong "$count groups"
    }
    set last [expr {$count > 0 ? [lindex [lsort [dict keys $spares]] end] : "none"}]
    list [expr {[llength $wrong] == 0}] "$count groups, 00 to $last (expected $groups_min to $groups_max)[examples $wrong]"
}

check "group contents" {
    set wrong {}
    dict for {group cells} $spares {
        foreach {cell master} $group_cells {
            if {![dict exists $cells $cell]} {
                lappend wrong "spare_${group}_$cell missing"
            } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master} {
                lappend wrong "spare_${group}_$cell is [[[dict get $cells $cell] getMaster] getName]"
            }
        }
        foreach cell [dict keys $cells] {
            if {![dict exists $group_cells $cell]} {
                lappend wrong "spare_${group}_$cell unexpected"
            }
        }
    }
    list [expr {[dict size $spares] > 0 && [llength $wrong] == 0}] \
        "[dict size $spares] groups of [expr {[llength $group_cells] / 2}] cells each[examples $wrong]"
}

# Count table by cell type
check "cell count" {
    set per_group {}
    set by_master {}
    foreach {cell master} $group_cells {
        dict incr per_group $master
    }
    dict for {group cells} $spares {
        dict for {cell inst} $cells {
            dict incr by_master [[$inst getMaster] getName]
        }
    }
    set wrong {}
    say ""
    say [format "%-18s  %9s  %7s  %8s" "Cell" "Per group" "Count" "Expected"]
    foreach master [lsort [dict keys [dict merge $per_group $by_master]]] {
        set per [expr {[dict exists $per_group $master] ? [dict get $per_group $master] : 0}]
        set expected [expr {$per * [dict size $spares]}]
        set count [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
        say [format "%-18s  %9d  %7d  %8d" $master $per $count $expected]
        if {$count != $expected} {
            lappend wrong "$count $master"
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $by_master]]
    say [format "%-18s  %9d  %7d  %8d" "all" [expr {[llength $group_cells] / 2}] $total \
        [expr {[llength $group_cells] / 2 * [dict size $spares]}]]
    say ""
    list [expr {$total > 0 && [llength $wrong] == 0}] "$total spare cells of [dict size $by_master] types[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Used spares
# ---------------------------------------------------------------------------
# With SPARE_USED, a metal-only fix lists every input pin that it rewired:
# kind (spare or base), instance, master, pin, net and function, one line a
# pin. Names are given without the backslashes that odb keeps before the
# brackets of flattened names.
set listed {}
set used {}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# The first name that misses builds the table of every instance
proc find_plain {block name} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    if {![info exists ::plain_insts]} {
        set ::plain_insts {}
        foreach other [$block getInsts] {
            dict set ::plain_insts [plain [$other getName]] $other
        }
    }
    return [expr {[dict exists $::plain_insts $name] ? [dict get $::plain_insts $name] : "NULL"}]
}

proc is_driven {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return [expr {[llength [driver_of $net]] > 0}]
}

if {$used_file ne ""} {
    check "used list" {
        set channel [open $used_file]
        set lines [split [read $channel] \n]
        close $channel
        set wrong {}
        set spare_pins 0
        set base_pins 0
        set number 0
        foreach line $lines {
            incr number
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
                continue
            }
            if {[llength $fields] != 6 || [lindex $fields 0] ni {spare base}} {
                lappend wrong "line $number not parsed"
                continue
            }
            lassign $fields kind name master pin net function
            set inst [find_plain $block $name]
            if {$inst eq "NULL"} {
                lappend wrong "line $number: no instance $name"
                continue
            }
            set cell ""
            if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group cell] && ![dict exists $spares $group $cell]} {
                set cell ""
            }
            if {$kind eq "spare" && $cell eq ""} {
                lappend wrong "line $number: $name is not a spare of $level"
                continue
            }
            if {$kind eq "base" && $cell ne ""} {
                lappend wrong "line $number: $name is a spare, listed as base"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend wrong "line $number: $name is [[$inst getMaster] getName], not $master"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                lappend wrong "line $number: $name has no input $pin"
                continue
            }
            if {$cell in {tielo tiehi} || ($cell in $flop_cells && $pin ne "D")} {
                lappend wrong "line $number: $name/$pin is not a spare input that a fix may rewire"
            }
            set key [$inst getName]/$pin
            if {[dict exists $listed $key]} {
                lappend wrong "line $number: $name/$pin listed twice"
                continue
            }
            dict set listed $key $kind
            set actual [$iterm getNet]
            if {$actual eq "NULL"} {
                lappend wrong "$name/$pin floating, not on $net"
            } elseif {[plain [$actual getName]] ne $net} {
                lappend wrong "$name/$pin on [plain [$actual getName]], not $net"
            } elseif {$kind eq "spare" && [$actual getName] eq "spare_${group}_low"} {
                lappend wrong "$name/$pin still on its tie net"
            } elseif {![is_driven $actual]} {
                lappend wrong "$name/$pin on $net, which nothing drives"
            }
            if {$kind eq "spare"} {
                dict lappend used $inst $function
                incr spare_pins
            } else {
                incr base_pins
            }
        }

        # A tie-high spare is used when a listed pin takes its output
        dict for {group cells} $spares {
            if {![dict exists $cells tiehi]} {
                continue
            }
            set high [[dict get $cells tiehi] findITerm L_HI]
            if {$high eq "NULL" || [$high getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$high getNet] getITerms] {
                if {[dict exists $listed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                    dict set used [dict get $cells tiehi] {"logic 1"}
                    break
                }
            }
        }
        list [expr {[llength $wrong] == 0}] \
            "[file tail $used_file]: $spare_pins spare pins on [dict size $used] spares and $base_pins base pins[examples $wrong]"
    }

    check "used spares" {
        say ""
        say [format "%-24s  %-18s  %s" "Used spare" "Cell" "Function"]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $used]] {
            say [format "%-24s  %-18s  %s" [$inst getName] [[$inst getMaster] getName] [join [lsort -unique [dict get $used $inst]] {, }]]
        }
        if {[dict size $used] == 0} {
            say "(none)"
        }
        set used_by_master {}
        dict for {inst functions} $used {
            dict incr used_by_master [[$inst getMaster] getName]
        }
        say ""
        say [format "%-18s  %7s  %7s  %7s" "Cell" "Count" "Used" "Free"]
        dict for {master count} [lsort -stride 2 $by_master] {
            set taken [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
            say [format "%-18s  %7d  %7d  %7d" $master $count $taken [expr {$count - $taken}]]
        }
        set total [tcl::mathop::+ 0 {*}[dict values $by_master]]
        say [format "%-18s  %7d  %7d  %7d" "all" $total [dict size $used] [expr {$total - [dict size $used]}]]
        say ""
        list INFO "[dict size $used] spares used, [expr {$total - [dict size $used]}] free"
    }
}

# ---------------------------------------------------------------------------
# Held inputs and open outputs
# ---------------------------------------------------------------------------
# Every signal input of the combinational spares and the flops' data input
# sit on the group's tie net, which the group's tie-low cell alone drives
# and only the group's own spares read. A pin in the used list is judged
# by its line instead.
check "held inputs" {
    set held 0
    set rewired 0
    set unlisted [expr {$used_file ne "" ? ", not in the used list" : ""}]
    set wrong {}
    dict for {group cells} $spares {
        set low_name spare_${group}_low
        dict for {cell inst} $cells {
            if {$cell in {tielo tiehi}} {
                continue
            }
            foreach iterm [inputs_of $inst] {
                set pin [[$iterm getMTerm] getName]
                if {$cell in $flop_cells && $pin ne "D"} {
                    continue
                }
                if {[dict exists $listed [pin_name $inst $pin]]} {
                    incr rewired
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend wrong "[pin_name $inst $pin] floating$unlisted"
                } elseif {[$net getName] ne $low_name} {
                    lappend wrong "[pin_name $inst $pin] on [$net getName]$unlisted"
                } else {
                    incr held
                }
            }
        }
        set low [$block findNet $low_name]
        if {$low eq "NULL"} {
            lappend wrong "no net $low_name"
            continue
        }
        set drivers [driver_of $low]
        set tie [expr {[dict exists $cells tielo] ? [[dict get $cells tielo] findITerm L_LO] : "NULL"}]
        if {[llength $drivers] != 1 || $tie eq "NULL" || $drivers ne $tie || [llength [$low getBTerms]] > 0} {
            set names [lmap driver $drivers {pin_name [$driver getInst] [[$driver getMTerm] getName]}]
            lappend wrong "$low_name driven by [expr {[llength $names] ? [join $names {, }] : "nothing"}], not spare_${group}_tielo"
        }
        foreach iterm [$low getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                lappend wrong "$low_name reaches [pin_name [$iterm getInst] [[$iterm getMTerm] getName]]"
            }
        }
    }
    list [expr {$held > 0 && [llength $wrong] == 0}] \
        "$held inputs held by their own group's tie-low cell[expr {$used_file ne "" ? ", $rewired listed inputs rewired" : ""}][examples $wrong]"
}

# The tie-high cell and the combinational spares drive nothing in the base,
# and those of them that are not used still drive nothing after a fix
check "open outputs" {
    set open 0
    set wrong {}
    dict for {group cells} $spares {
        dict for {cell inst} $cells {
            if {$cell in $flop_cells || $cell eq "tielo" || [dict exists $used $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                if {[$iterm getNet] eq "NULL"} {
                    incr open
                } else {
                    lappend wrong "[pin_name $inst [[$iterm getMTerm] getName]] on [[$iterm getNet] getName][expr {$used_file ne "" ? ", though the spare is not used" : ""}]"
                }
            }
        }
    }
    list [expr {$open > 0 && [llength $wrong] == 0}] "$open outputs of tie-high and combinational spares open[examples $wrong]"
}

# A used flop's Q reaches at least one listed pin beside its chain, and the
# Q of a flop that is not used reaches none. The output of any other used
# spare was open in the base, so it reaches ports and listed pins alone, and
# at least one of them.
if {$used_file ne ""} {
    check "used outputs" {
        set driving 0
        set wrong {}
        dict for {inst functions} $used {
            set name [$inst getName]
            set cell [regsub {^spare_\d+_} $name ""]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set output [pin_name $inst [[$iterm getMTerm] getName]]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend wrong "$output open"
                    continue
                }
                set loads [llength [$net getBTerms]]
                set listed_loads 0
                set unlisted {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    incr loads
                    if {[dict exists $listed [pin_name [$load getInst] [[$load getMTerm] getName]]]} {
                        incr listed_loads
                    } else {
                        lappend unlisted [pin_name [$load getInst] [[$load getMTerm] getName]]
                    }
                }
                if {$cell in $flop_cells} {
                    if {$listed_loads == 0} {
                        lappend wrong "$output reaches no listed pin"
                    } else {
                        incr driving
                    }
                } elseif {[llength $unlisted] > 0} {
                    lappend wrong "$output reaches [join [lrange $unlisted 0 2] {, }], not listed"
                } elseif {$loads == 0} {
                    lappend wrong "$output on [$net getName], which has no load"
                } else {
                    incr driving
                }
            }
        }
        dict for {group cells} $spares {
            foreach cell $flop_cells {
                if {![dict exists $cells $cell] || [dict exists $used [dict get $cells $cell]]} {
                    continue
                }
                set net [[[dict get $cells $cell] findITerm Q] getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set load_name [pin_name [$load getInst] [[$load getMTerm] getName]]
                    if {[dict exists $listed $load_name]} {
                        lappend wrong "$load_name on the Q of spare_${group}_$cell, whose D is not listed"
                    }
                }
            }
        }
        list [expr {[llength $wrong] == 0}] \
            "[expr {[dict size $used] ? "$driving outputs of [dict size $used] used spares drive a load" : "no spare used"}][examples $wrong]"
    }
}

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
set flops {}
dict for {group cells} $spares {
    foreach cell $flop_cells {
        if {[dict exists $cells $cell]} {
            dict set flops [dict get $cells $cell] $group
        }
    }
}

# Clock: through clock buffers and inverters to a clock port, the same port
# for both flops of a group. At the top the aclk groups are the two nearest
# the centre of the cells on the ungated aclk tree (registers and clock
# gates, as the placement stage counts them). Behind a clock tree, the leaf
# keeps the fanout limit.
set leaf_limit 8
check "flop clocks" {
    set wrong {}
    set domains {}
    set depth 0
    set leaf 0
    dict for {inst group} $flops {
        set trace [trace_back [[$inst findITerm CLK] getNet] $clock_cells]
        if {[lindex $trace 0] ne "port" || ![dict exists $resets [[lindex $trace 1] getName]]} {
            lappend wrong "[pin_name $inst CLK] reaches [source_name $trace]"
            continue
        }
        set depth [expr {max($depth, [llength [lindex $trace 2]] - 1)}]
        set clock [[lindex $trace 1] getName]
        if {[llength [lindex $trace 2]] > 1} {
            set sinks [llength [lmap iterm [[lindex $trace 2 0] getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else { continue }
            }]]
            set leaf [expr {max($leaf, $sinks)}]
            if {$sinks > $leaf_limit} {
                lappend wrong "[pin_name $inst CLK] on a leaf of $sinks sinks"
            }
        }
        dict lappend domains $group $clock
    }
    set aclk {}
    dict for {group clocks} $domains {
        if {[llength [lsort -unique $clocks]] != 1} {
            lappend wrong "group $group on [join [lsort -unique $clocks] { and }]"
        } elseif {[lindex $clocks 0] eq "aclk"} {
            lappend aclk $group
        }
    }
    if {[llength $aclk] != $aclk_groups} {
        lappend wrong "[llength $aclk] groups on aclk, $aclk_groups expected"
    }
    set nearest_note ""
    if {$aclk_groups > 0} {
        set axi_x 0.0
        set axi_y 0.0
        set axi_registers 0
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || ![$inst isPlaced]
                || ![[$inst getMaster] isCore] || [clock_root $inst] ne "aclk"} continue
            set box [$inst getBBox]
            set axi_x [expr {$axi_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set axi_y [expr {$axi_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr axi_registers
        }
        if {$axi_registers == 0} {
            lappend wrong "no placed aclk register to measure the aclk groups against"
        } else {
            set centres {}
            foreach inst [$block getInsts] {
                if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
                set box [$inst getBBox]
                dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
            set distances {}
            dict for {group points} $centres {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                lappend distances [list [expr {hypot($x - $axi_x / $axi_registers, $y - $axi_y / $axi_registers) / $dbu}] $group]
            }
            set distances [lsort -real -index 0 $distances]
            set expected [lsort [lmap item [lrange $distances 0 [expr {$aclk_groups - 1}]] {lindex $item 1}]]
            if {$expected ne [lsort $aclk]} {
                lappend wrong "aclk groups [join [lsort $aclk] {, }], the nearest to the $axi_registers cells on the ungated aclk tree are [join $expected {, }]"
            }
            set nearest_note [format ", nearest to %d cells on the ungated aclk tree at %s um" $axi_registers \
                [join [lmap item [lrange $distances 0 [expr {$aclk_groups - 1}]] {format %.0f [lindex $item 0]}] { and }]]
        }
    }
    set counts [lmap clock [dict keys $resets] {
        set count 0
        dict for {group clocks} $domains {
            incr count [llength [lsearch -all -exact $clocks $clock]]
        }
        set count "$count on $clock"
    }]
    list [expr {[dict size $flops] > 0 && [llength $wrong] == 0}] \
        "[dict size $flops] flops, [join $counts {, }][expr {[llength $aclk] ? " (groups [join $aclk {, }]$nearest_note)" : ""}], up to $depth clock cells deep[expr {$leaf ? ", leaves of up to $leaf sinks" : ""}][examples $wrong]"
}

# Reset: through buffers to the reset of the flop's clock domain. When
# repair renames the reset net, the source cell is that of the named net in
# the floorplan database.
check "flop resets" {
    set wrong {}
    set depth 0
    dict for {inst group} $flops {
        set clock [clock_root $inst]
        if {![dict exists $resets $clock]} {
            lappend wrong "[pin_name $inst RESET_B] not checked, its clock reaches no clock port ungated"
            continue
        }
        lassign [dict get $resets $clock] kind name
        if {$kind eq "port"} {
            set expected [[$block findBTerm $name] getNet]
            set source_cell ""
        } else {
            set expected [$block findNet $name]
            set original [$reference findNet $name]
            set source_cell [expr {$original eq "NULL" || [llength [driver_of $original]] != 1 ? "" : [[[driver_of $original] getInst] getName]}]
        }
        set trace [trace_back [[$inst findITerm RESET_B] getNet] $buffer_cells]
        lassign $trace kind item nets
        if {$expected ne "NULL" && $expected in $nets} {
            set depth [expr {max($depth, [lsearch $nets $expected])}]
        } elseif {$kind eq "pin" && $source_cell ne "" && [[$item getInst] getName] eq $source_cell} {
            set depth [expr {max($depth, [llength $nets] - 1)}]
        } else {
            lappend wrong "[pin_name $inst RESET_B] reaches [source_name $trace], not $name"
        }
    }
    set names [lmap {clock reset} $resets {lindex $reset 1}]
    list [expr {[dict size $flops] > 0 && [llength $wrong] == 0}] \
        "[dict size $flops] flops on [join $names { or }] by clock, up to $depth buffers deep[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Scan enable and chains
# ---------------------------------------------------------------------------
# Scan insertion joins SCE, SCD and Q. A database in which no scan flop has
# SCD joined is before scan insertion, and then both are reported as not
# checked, or fail when the chains are demanded.
set stitched 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
set before_scan "not checked: the database is before scan insertion (no scan flop has SCD joined)"

# Next scan element after a Q pin: scan flops' SCD pins and scan_out ports,
# through buffers, inverters and hold buffers. Other loads are returned too
# when all is set, except the pins named in skip.
proc scan_loads {net {all 0} {skip {}}} {
    set found {}
    set queue [expr {$net eq "NULL" ? {} : [list $net]}]
    for {set depth 0} {$depth < 16 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm]
                } elseif {$all} {
                    lappend found [list other "port [$bterm getName]"]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $skip [pin_name $inst $pin]]} {
                    continue
                }
                if {$pin eq "SCD" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {[regexp $::scan_cells [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            if {[$output getNet] eq "NULL"} {
                                lappend found [list other "[pin_name $inst [[$output getMTerm] getName]] open"]
                            } else {
                                lappend next [$output getNet]
                            }
                        }
                    }
                } elseif {$all} {
                    lappend found [list other [pin_name $inst $pin]]
                }
            }
        }
        set queue $next
    }
    return $found
}

check "scan enable" {
    if {$stitched == 0} {
        list [expr {$chains_demanded ? "FAIL" : "OPEN"}] "$before_scan[expr {$chains_demanded ? ", and SPARE_CHAINS=1 demands it" : ""}]"
    } else {
        set wrong {}
        set depth 0
        dict for {inst group} $flops {
            set trace [trace_back [[$inst findITerm SCE] getNet] $buffer_cells]
            if {[lindex $trace 0] eq "port" && [[lindex $trace 1] getName] eq "scan_en"} {
                set depth [expr {max($depth, [llength [lindex $trace 2]] - 1)}]
            } else {
                lappend wrong "[pin_name $inst SCE] reaches [source_name $trace]"
            }
        }
        list [expr {[dict size $flops] > 0 && [llength $wrong] == 0}] \
            "[dict size $flops] flops on scan_en, up to $depth buffers deep[examples $wrong]"
    }
}

# Each spare flop's chain is walked back to its scan_in port and on to its
# scan_out port. Its SCD comes from a scan flop's Q or the scan_in port, and
# its Q reaches exactly one SCD or the scan_out port and nothing else but the
# pins of the used list. Every flop on a chain that holds a spare has the
# spare's clock, gated or not.
check "scan chains" {
    if {$stitched == 0} {
        list [expr {$chains_demanded ? "FAIL" : "OPEN"}] "$before_scan[expr {$chains_demanded ? ", and SPARE_CHAINS=1 demands it" : ""}]"
    } else {
        set wrong {}
        set chain_of {}
        set members {}
        dict for {inst group} $flops {
            set name [$inst getName]
            set trace [trace_back [[$inst findITerm SCD] getNet] $scan_cells]
            lassign $trace kind item
            if {!($kind eq "port" && [string match scan_in* [$item getName]])
                && !($kind eq "pin" && [[$item getMTerm] getName] eq "Q" && [is_scan_flop [$item getInst]])} {
                lappend wrong "$name/SCD from [source_name $trace]"
                continue
            }
            set loads [scan_loads [[$inst findITerm Q] getNet] 1 $listed]
            if {[llength $loads] != 1 || [lindex $loads 0 0] eq "other"} {
                set names [lmap load $loads {
                    lassign $load kind item
                    switch $kind {
                        flop    { pin_name $item SCD }
                        port    { $item getName }
                        default { set item }
                    }
                }]
                lappend wrong "$name/Q reaches [expr {[llength $names] ? [join [lrange $names 0 2] {, }] : "nothing"}]"
                continue
            }

            # Back to scan_in
            set chain {}
            set visited [list $inst]
            set seen [dict create $inst 1]
            set current $inst
            while 1 {
                lassign [trace_back [[$current findITerm SCD] getNet] $scan_cells] kind item
                if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} [$item getName] -> chain]} {
                    break
                }
                if {$kind ne "pin" || [[$item getMTerm] getName] ne "Q" || ![is_scan_flop [$item getInst]]
                    || [llength $visited] > 100000} {
                    lappend wrong "$name's chain breaks at [pin_name $current SCD]"
                    break
                }
                set current [$item getInst]
                if {[dict exists $chain_of $current]} {
                    set chain [dict get $chain_of $current]
                    break
                }
                if {[dict exists $seen $current]} {
                    lappend wrong "$name's chain loops at [$current getName]"
                    break
                }
                lappend visited $current
                dict set seen $current 1
            }
            if {$chain eq ""} {
                continue
            }

            # On to scan_out
            set current $inst
            set end ""
            while 1 {
                set loads [scan_loads [[$current findITerm Q] getNet]]
                if {[llength $loads] != 1} {
                    lappend wrong "$name's chain [expr {[llength $loads] ? "forks" : "ends"}] after [$current getName]"
                    break
                }
                lassign [lindex $loads 0] kind item
                if {$kind eq "port"} {
                    set end [$item getName]
                    break
                }
                set current $item
                if {[dict exists $chain_of $current]} {
                    break
                }
                if {[dict exists $seen $current]} {
                    lappend wrong "$name's chain loops at [$current getName]"
                    break
                }
                lappend visited $current
                dict set seen $current 1
            }
            if {$end ne "" && $end ne "scan_out\[$chain\]"} {
                lappend wrong "$name's chain runs from scan_in\[$chain\] to $end"
            }
            foreach member $visited {
                dict set chain_of $member $chain
                dict lappend members $chain $member
            }
        }

        # One clock a chain
        dict for {chain insts} $members {
            set clocks {}
            foreach member [lsort -unique $insts] {
                dict lappend clocks [clock_root $member 1] [$member getName]
            }
            if {[dict size $clocks] > 1} {
                lappend wrong "chain $chain mixes [join [lmap clock [dict keys $clocks] {expr {$clock eq "" ? "no clock" : $clock}}] { and }]"
            }
        }
        set spare_chains [lsort -integer -unique [lmap {inst group} $flops {
            if {[dict exists $chain_of $inst]} { dict get $chain_of $inst } else { continue }
        }]]
        list [expr {[dict size $flops] > 0 && [llength $wrong] == 0}] \
            "[dict size $flops] flops on chains [join $spare_chains {, }], each from scan_in to scan_out on one clock[examples $wrong]"
    }
}

# ---------------------------------------------------------------------------
# Positions against the floorplan
# ---------------------------------------------------------------------------
check "position and size" {
    set compared 0
    set wrong {}
    dict for {group cells} $reference_spares {
        dict for {cell original} $cells {
            set inst [$block findInst [$original getName]]
            if {$inst eq "NULL"} {
                lappend wrong "[$original getName] removed"
                continue
            }
            incr compared
            set was [[$original getMaster] getName]
            set now [[$inst getMaster] getName]
            if {$was ne $now} {
                lappend wrong "[$inst getName] resized from $was to $now"
            }
            lassign [$original getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            if {$x0 != $x1 || $y0 != $y1 || [$original getOrient] ne [$inst getOrient]} {
                lappend wrong "[$inst getName] moved from ([microns $x0], [microns $y0]) [$original getOrient] to ([microns $x1], [microns $y1]) [$inst getOrient]"
            }
        }
    }
    dict for {group cells} $spares {
        dict for {cell inst} $cells {
            if {[$reference findInst [$inst getName]] eq "NULL"} {
                lappend wrong "[$inst getName] not in the floorplan"
            }
        }
    }
    list [expr {$compared > 0 && [llength $wrong] == 0}] "$compared spares at their floorplan site, orientation and cell[examples $wrong]"
}

check "locked" {
    set locked 0
    set wrong {}
    dict for {group cells} $spares {
        dict for {cell inst} $cells {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                incr locked
            } else {
                lappend wrong "[$inst getName] [$inst getPlacementStatus]"
            }
        }
    }
    list [expr {$locked > 0 && [llength $wrong] == 0}] "$locked spares locked[examples $wrong]"
}

# ---------------------------------------------------------------------------
# Area and reach
# ---------------------------------------------------------------------------
# Logic cells are the standard cells other than spares, fill, decoupling,
# tap and antenna cells.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
                  && ![string match *decap* [$master getName]] && ![string match spare_* [$inst getName]]}]
}

check "area share" {
    set logic 0.0
    set spare 0.0
    foreach inst [$block getInsts] {
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        if {[string match spare_* [$inst getName]]} {
            set spare [expr {$spare + $area}]
        } elseif {[is_logic $inst]} {
            set logic [expr {$logic + $area}]
        }
    }
    list [expr {$logic > 0 && $spare > 0 ? "INFO" : "FAIL"}] \
        [format "spares %.0f um2 of %.0f um2 cell area, %.2f %%" $spare [expr {$logic + $spare}] \
            [expr {$logic + $spare > 0 ? 100.0 * $spare / ($logic + $spare) : 0}]]
}

check "reach" {
    set centres {}
    dict for {group cells} $spares {
        set x0 {}
        set y0 {}
        set x1 {}
        set y1 {}
        dict for {cell inst} $cells {
            set box [$inst getBBox]
            lappend x0 [$box xMin]
            lappend y0 [$box yMin]
            lappend x1 [$box xMax]
            lappend y1 [$box yMax]
        }
        lappend centres [list $group [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2.0}] \
            [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2.0}]]
    }
    set placed 0
    set farthest ""
    set reach 0.0
    set reach_group ""
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![is_logic $inst]} {
            continue
        }
        incr placed
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach centre $centres {
            lassign $centre group cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest $inst
            set reach_group $nearest_group
        }
    }
    if {[llength $centres] == 0} {
        list FAIL "no group to measure from"
    } elseif {$placed == 0} {
        list OPEN "not measured: no logic cell is placed"
    } else {
        list INFO "largest distance to the nearest group [microns $reach] um, from [$farthest getName] ([[$farthest getMaster] getName]) to group $reach_group, over $placed placed logic cells"
    }
}

finish
