# ---------------------------------------------------------------------------
# flat_timing.tcl : boundary paths and clock skew across both levels
# ---------------------------------------------------------------------------
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set sdc       $::env(FLAT_SDC)
set report    $::env(FLAT_REPORT)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
sta::set_thread_count $::env(THREADS)

set failures   {}
set sections   {}

proc fail {reason} {
    lappend ::failures $reason
}

# A tile model that is optimistic is a miss of the model, judged on a line of
# its own, since the flat paths are timed without it
set model_misses {}
proc model_miss {reason} {
    lappend ::model_misses $reason
}

# Output of a command as a string. An error in it stops the run, because
# sta's own with_output_to_variable would swallow it.
proc output_of {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} { error "$command: $result" }
    return $text
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Sections are kept in order and written at the end, so that a section that
# cannot be built is missing from the report and fails the run.
proc section {title lines} {
    lappend ::sections $title $lines
}

proc write_report {} {
    set expected {Inputs Constraints Parasitics Paths Groups {Tile model} Design {Clock skew} Summary}
    foreach title $expected {
        if {![dict exists $::sections $title]} { fail "report section $title is missing" }
    }
    set file [open $::report w]
    puts $file "Flat timing of jet_finder, mode $::mode, corner $::corner"
    dict for {title lines} $::sections {
        puts $file ""
        puts $file "# [string repeat - 75]"
        puts $file "# $title"
        puts $file "# [string repeat - 75]"
        foreach line $lines { puts $file $line }
    }
    puts $file ""
    foreach reason $::model_misses { puts $file "MISS: $reason" }
    puts $file [expr {[llength $::model_misses] ? "TILE MODEL FAIL" : "TILE MODEL PASS"}]
    foreach reason $::failures { puts $file "FAIL: $reason" }
    puts $file [expr {[llength $::failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    close $file

    # Read back: every section and the verdict must be in the file
    set text [read [set file [open $::report]]]
    close $file
    foreach title $expected {
        if {![regexp -line "^# $title\$" $text]} {
            puts stderr "flat_timing: section $title is not in $::report"
            exit 1
        }
    }
    foreach reason $::model_misses { puts "MISS: $reason" }
    foreach reason $::failures { puts "FAIL: $reason" }
    puts "$::report: [lindex [split [string trim $text] \n] end]"
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set cell_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set tiles        {u_tile0 u_tile1 u_tile2 u_tile3}
set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_liberty.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_liberty.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib]
set netlists [list $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
set top_spef  $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set model_slacks $::env(MODEL_SLACKS)
set parasitics [expr {$top_spef ne "none" || $tile_spef ne "none"}]

set lines {}
set missing 0
foreach {role file} [list sdc $sdc \
        liberty [lindex $libraries 0] liberty [lindex $libraries 1] liberty [lindex $libraries 2] \
        top_netlist [lindex $netlists 0] tile_netlist [lindex $netlists 1] \
        top_spef $top_spef tile_spef $tile_spef] {
    if {$file eq "none"} {
        lappend lines [format "%-14s %s" $role "none"]
        continue
    }
    if {![file readable $file]} {
        fail "$role $file is missing"
        set missing 1
    }
    lappend lines [format "%-14s %s" $role $file]
}
if {$parasitics && ($top_spef eq "none" || $tile_spef eq "none")} {
    fail "parasitics of one level only"
}
if {!$parasitics} {
    fail "no parasitics read, so wires are not timed"
}
lappend lines [format "%-14s %s" model_slacks $model_slacks]
lappend lines [format "%-14s %s" tile_liberty $::env(TILE_LIBERTY)]
lappend lines [format "%-14s %s" tile_paths $tiles]
section Inputs $lines
if {$missing} { write_report }

define_corners $corner
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design jet_finder} result] || !$result} {
    fail "link_design jet_finder: $result"
    write_report
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set lines {}
if {$parasitics} {
    # sta drops a coupling capacitance that the tile's SPEF puts on a port
    # node, which is a hierarchical pin here, so both files are read as
    # copies with every coupling grounded on its own net (ground_spef.py)
    set grounded {}
    foreach {level file} [list top $top_spef tile $tile_spef] {
        set copy [file rootname $report]_$level.spef
        if {[catch {exec python3 flow/ground_spef.py $file $copy} result]} {
            fail "ground_spef.py $file: $result"
            write_report
        }
        lappend lines "$level: $result"
        lappend grounded $copy
    }
    read_spef [lindex $grounded 0]
    foreach tile $tiles { read_spef -path $tile [lindex $grounded 1] }
    file delete {*}$grounded
    set annotation [output_of {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation not understood"
        set unannotated ?
        set partial ?
    }

    # A driver with nothing on its net (an unused SRAM output, an unstitched
    # scan input) has no wire to annotate and is only counted
    set floating 0
    set wired {}
    set kind ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set kind none
            continue
        }
        if {[regexp {^Found \d+ partially unannotated} $line]} {
            set kind partial
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$kind ne "none"} {
            lappend wired $name
            continue
        }
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "NULL" || $net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
            incr floating
        } else {
            lappend wired $name
        }
    }
    if {[llength $wired]} {
        fail "[llength $wired] wired drivers without full parasitics, first [lindex $wired 0]"
    }
    lappend lines [format "%-28s %s" unannotated_drivers $unannotated]
    lappend lines [format "%-28s %s" floating_drivers $floating]
    lappend lines [format "%-28s %s" partially_annotated $partial]
    lappend lines [format "%-28s %s" wired_unannotated [llength $wired]]
} else {
    lappend lines "none read: net delays are those of pin loads alone"
}
section Parasitics $lines

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The top SDC names ports and clocks only, so it reads the same on the flat
# netlist. Its mean clock arrival is now taken over the registers of every
# level, and sta has no database from which to leave the SRAMs out of it.
set ::clock_tree_built 1
set sdc_messages [output_of [list read_sdc $sdc]]
set lines {}
foreach line [split [string trim $sdc_messages] \n] {
    if {$line eq ""} continue
    lappend lines "read_sdc: $line"
    fail "read_sdc: $line"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend lines [format "%-28s %s" "reference_pin_$clock" $pin]
}
set unclocked [output_of {check_setup -verbose -no_clock}]
foreach line [split [string trim $unclocked] \n] {
    if {$line eq ""} continue
    lappend lines "check_setup: $line"
    fail "check_setup: $line"
}
lappend lines [format "%-28s %d" registers [llength [all_registers]]]
section Constraints $lines

# ---------------------------------------------------------------------------
# Neighbour and wrap paths
# ---------------------------------------------------------------------------
# Each group lists launch tile, launch register, capture tile and capture
# register for every tile pair that it covers. The lane captures in the middle
# tiles are timed too, since their registers are scanned, though the tile
# takes their words only at the ends.
set groups {
    east_out->west_in {0 east_launch 1 west_capture  1 east_launch 2 west_capture  2 east_launch 3 west_capture}
    west_out->east_in {1 west_launch 0 east_capture  2 west_launch 1 east_capture  3 west_launch 2 east_capture}
    westward_wrap     {3 westward_launch 0 westward_capture}
    eastward_wrap     {0 eastward_launch 3 eastward_capture}
    westward_tap      {3 westward_launch 2 westward_capture  3 westward_launch 1 westward_capture}
    eastward_tap      {0 eastward_launch 1 eastward_capture  0 eastward_launch 2 eastward_capture}
}

# Registers of one word in one tile, by bit
proc word_registers {tile name} {
    set found {}
    foreach cell [get_cells -quiet u_tile$tile/${name}*] {
        if {[regexp "^u_tile$tile/$name\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
            dict set found $bit $cell
        }
    }
    return $found
}

# Worst path to each capture pin: {pin {start slack}}
proc worst_paths {launch capture delay} {
    set found {}
    foreach path_end [find_timing_paths -from $launch -to $capture -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path_end endpoint]]
        dict set found $end [list [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
    }
    return $found
}

set path_lines [list [format "%-18s %-44s %-44s %9s %9s" group start end setup_ns hold_ns]]
set group_lines [list [format "%-18s %5s %9s %-44s %9s %-44s" group paths setup_ns "worst setup end" hold_ns "worst hold end"]]
set worst_setup {}
set worst_hold  {}
foreach {group pairs} $groups {
    set count 0
    set setup_misses 0
    set hold_misses  0
    set setup_worst {}
    set hold_worst  {}
    foreach {from launch_name to capture_name} $pairs {
        set launch  [word_registers $from $launch_name]
        set capture [word_registers $to $capture_name]
        if {![dict size $launch]}  { fail "$group: no $launch_name registers in u_tile$from" }
        if {![dict size $capture]} { fail "$group: no $capture_name registers in u_tile$to" }
        if {![dict size $launch] || ![dict size $capture]} continue
        set capture_pins {}
        dict for {bit cell} $capture { lappend capture_pins [get_pins [get_full_name $cell]/D] }
        set setup [worst_paths [dict values $launch] $capture_pins max]
        set hold  [worst_paths [dict values $launch] $capture_pins min]
        foreach bit [lsort -integer [dict keys $capture]] {
            set end [get_full_name [dict get $capture $bit]]/D
            if {![dict exists $setup $end] || ![dict exists $hold $end]} {
                fail "$group: no [expr {[dict exists $setup $end] ? {hold} : {setup}}] path from u_tile$from/$launch_name to $end"
                continue
            }
            lassign [dict get $setup $end] start setup_slack
            lassign [dict get $hold $end] hold_start hold_slack
            if {$hold_start ne $start} {
                fail "$group: setup and hold paths to $end start at $start and $hold_start"
            }
            lappend path_lines [format "%-18s %-44s %-44s %9.3f %9.3f" $group $start $end $setup_slack $hold_slack]
            incr count
            if {![llength $setup_worst] || $setup_slack < [lindex $setup_worst 0]} { set setup_worst [list $setup_slack $end $start] }
            if {![llength $hold_worst]  || $hold_slack  < [lindex $hold_worst 0]}  { set hold_worst  [list $hold_slack $end $start] }
            if {$setup_slack < 0} { incr setup_misses }
            if {$hold_slack < 0}  { incr hold_misses }
        }
    }
    if {$setup_misses} {
        fail "$group: $setup_misses paths miss setup, worst [format %.3f [lindex $setup_worst 0]] ns at [lindex $setup_worst 1]"
    }
    if {$hold_misses} {
        fail "$group: $hold_misses paths miss hold, worst [format %.3f [lindex $hold_worst 0]] ns at [lindex $hold_worst 1]"
    }
    if {!$count} {
        fail "$group has no paths"
        lappend group_lines [format "%-18s %5d %9s %-44s %9s %-44s" $group 0 - - - -]
        continue
    }
    lappend group_lines [format "%-18s %5d %9.3f %-44s %9.3f %-44s" $group $count \
        [lindex $setup_worst 0] [lindex $setup_worst 1] [lindex $hold_worst 0] [lindex $hold_worst 1]]
    dict set worst_setup $group $setup_worst
    dict set worst_hold  $group $hold_worst
}
section Paths $path_lines
section Groups $group_lines

# ---------------------------------------------------------------------------
# Tile model
# ---------------------------------------------------------------------------
# The top is signed off with each tile as its Liberty model, so the model's
# slack on every boundary path is set beside the flat one. model_compare.tcl
# times the top that way in a session of its own, with the same SDC, mode
# and corner, and writes the table read here.
#
# Paths are matched by tile pin, which has the same name in both netlists.
# For a tile input the slack is that of the worst path through the pin that
# ends inside the same tile: in the model that is the check on the pin
# itself, and flat it is the register behind it. Paths that go on through a
# feedthrough count at the tile where they end. For a tile output it is the
# worst path through the pin that ends outside the tile. A neighbour or wrap
# path is thereby judged at its capture tile's input pin.
set model_margin 0.010
source flow/boundary_paths.tcl

proc path_kind {pin} {
    regexp {^(u_tile\d)/([a-z_]+)} $pin -> tile port
    switch -glob -- $port {
        west_in     { return east_out->west_in }
        east_in     { return west_out->east_in }
        westward_in { return [expr {$tile eq "u_tile0" ? "westward_wrap" : "westward_tap"}] }
        eastward_in { return [expr {$tile eq "u_tile3" ? "eastward_wrap" : "eastward_tap"}] }
        feed_*      { return feed }
        raw_*       { return raw }
    }
    return other
}

# Model table: pin, direction, then slack, start and end for setup and hold
set model {}
set model_end ""
if {![file readable $model_slacks]} {
    fail "tile model: $model_slacks is missing"
} else {
    set file [open $model_slacks]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            pin     { dict set model [lindex $fields 1] [lrange $fields 2 end] }
            fail    { fail "tile model: [lindex $fields 1]" }
            end     { set model_end [lindex $fields 1] }
            default { fail "tile model: line not understood in $model_slacks: $line" }
        }
    }
    close $file
    if {$model_end eq ""} {
        fail "tile model: $model_slacks has no end line"
    } elseif {$model_end != [dict size $model]} {
        fail "tile model: $model_slacks ends at $model_end rows but holds [dict size $model]"
    }
}

set lines [list [format "%-26s %-18s %9s %9s %9s %9s %9s %9s  %s" pin group \
    flat_setup model_setup difference flat_hold model_hold difference "flat setup end"]]
set idle {}
set optimistic {}
set compared 0
set largest {}
set smallest {}
set flat_pins {}
if {![dict size $model]} {
    fail "tile model: no pins in the model table"
    set tiles_compared {}
} else {
    set tiles_compared $tiles
}
foreach tile $tiles_compared {
    foreach port $ports {
        set pins [get_pins -quiet $tile/$port]
        if {![llength $pins]} {
            fail "tile model: $tile has no pin $port"
            continue
        }
        dict for {name flat} [worst_through $pins] {
            lappend flat_pins $name
            if {![dict exists $model $name]} {
                fail "tile model: $name is not in the model table"
                continue
            }
            set flat_setup [dict get $flat max]
            set flat_hold  [dict get $flat min]
            set entry [dict get $model $name]
            set model_setup [lrange $entry 1 3]
            set model_hold  [lrange $entry 4 6]
            if {[lindex $entry 0] ne [dict get $flat direction]} {
                fail "tile model: $name is [lindex $entry 0] in the model"
            }
            set slacks [list [lindex $flat_setup 0] [lindex $model_setup 0] [lindex $flat_hold 0] [lindex $model_hold 0]]
            if {$slacks eq {- - - -}} {
                dict incr idle [regsub {\[\d+\]$} $name {[*]}]
                continue
            }
            set row [list $name [path_kind $name]]
            foreach check {setup hold} {flat_slack model_slack} [list {*}[lrange $slacks 0 1] {*}[lrange $slacks 2 3]] {
                if {$flat_slack eq "-" || $model_slack eq "-"} {
                    fail "tile model: $check path through $name in [expr {$flat_slack eq "-" ? "the model" : "the flat design"}] only"
                    lappend row [format %9s $flat_slack] [format %9s $model_slack] [format %9s -]
                    continue
                }
                set difference [expr {$model_slack - $flat_slack}]
                lappend row [format %9.3f $flat_slack] [format %9.3f $model_slack] [format %+9.3f $difference]
                if {![dict exists $largest $check] || $difference > [lindex [dict get $largest $check] 0]} {
                    dict set largest $check [list $difference $name]
                }
                if {![dict exists $smallest $check] || $difference < [lindex [dict get $smallest $check] 0]} {
                    dict set smallest $check [list $difference $name]
                }
                if {$difference > $model_margin} {
                    lappend optimistic [list $check $name $flat_slack $model_slack $difference]
                }
            }
            lappend row [lindex $flat_setup 2]
            lappend lines [format "%-26s %-18s %s %s %s %s %s %s  %s" {*}$row]
            incr compared
        }
    }
}
foreach name [dict keys $model] {
    if {$name ni $flat_pins} { fail "tile model: $name is in the model table only" }
}
if {!$compared} { fail "tile model: no boundary path compared" }

lappend lines ""
dict for {port count} $idle {
    lappend lines [format "%-40s %5d pins without a path in either view" "idle $port" $count]
}
lappend lines [format "%-40s %5d" "pins compared" $compared]
foreach check {setup hold} {
    if {![dict exists $largest $check]} continue
    lassign [dict get $largest $check] difference name
    lappend lines [format "%-40s %+9.3f  %s" "largest_${check}_difference_ns" $difference $name]
    lassign [dict get $smallest $check] difference name
    lappend lines [format "%-40s %+9.3f  %s" "smallest_${check}_difference_ns" $difference $name]
}

# Optimistic paths, model slack above flat slack by more than the margin
lappend lines ""
lappend lines [format "%-26s %-8s %9s %9s %9s" "optimistic pin" check flat_ns model_ns difference]
foreach check {setup hold} {
    set count 0
    set worst {}
    foreach item $optimistic {
        lassign $item item_check name flat_slack model_slack difference
        if {$item_check ne $check} continue
        lappend lines [format "%-26s %-8s %9.3f %9.3f %+9.3f" $name $check $flat_slack $model_slack $difference]
        incr count
        if {![llength $worst] || $difference > [lindex $worst 0]} { set worst [list $difference $name] }
    }
    if {$count} {
        model_miss "tile model: $count $check paths optimistic by more than $model_margin ns, worst [format %+.3f [lindex $worst 0]] ns at [lindex $worst 1]"
    }
}
if {![llength $optimistic]} { lappend lines "none over $model_margin ns" }
section {Tile model} $lines

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
# The worst path of each path group of the flat design, setup then hold
set lines [list [format "%-13s %-9s %-60s %-60s %9s" check clock start end slack_ns]]
set design_worst {}
foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} { fail "no $check paths in the design" }
    foreach path_end $path_ends {
        set clock [get_property $path_end endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
        set role  [$path_end check_role]
        if {[$path_end is_path_delay]}   { set role "${delay}_delay" }
        if {[$path_end is_output_delay]} { set role "output_$role" }
        set slack [get_property $path_end slack]
        set end   [get_full_name [get_property $path_end endpoint]]
        lappend lines [format "%-13s %-9s %-60s %-60s %9.3f" $role $clock \
            [get_full_name [get_property $path_end startpoint]] $end $slack]
        if {$slack < 0} { fail "design: $role slack [format %.3f $slack] ns at $end" }
        if {![dict exists $design_worst $check] || $slack < [lindex [dict get $design_worst $check] 0]} {
            dict set design_worst $check [list $slack $end]
        }
    }
}
# The worst path between the two clocks each way, which the integration
# notes give as what an offset between the two edges at the pins may take.
# A mode without such paths says so.
foreach {from to} {aclk clk clk aclk} {
    foreach {check delay} {setup max hold min} {
        set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_ends]} {
            lappend lines [format "%-13s %-9s no paths" "cross_$check" $from>$to]
            continue
        }
        set path_end [lindex $path_ends 0]
        lappend lines [format "%-13s %-9s %-60s %-60s %9.3f" "cross_$check" $from>$to \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]]
    }
}
section Design $lines

# ---------------------------------------------------------------------------
# Clock skew
# ---------------------------------------------------------------------------
# The flat spread is shared out between each level's own spread and the
# range of the level means. The shares are only reported. The flat spread
# fails above 0.5 ns at the slow corner, the limit of this release, and
# above the specification's 0.6 ns at the other corners.
set level_share     0.20
set mean_share      0.10
set skew_aim        0.30
set slow_skew_limit 0.5
set skew_limit      0.6

# Latency of every register clock pin of every level, midway between early
# and late, measured as the port budgets measure it. SRAM clock pins are no
# registers and are left out, as sign-off leaves out macros.
set srams {}
foreach cell [get_lib_cells -quiet */RM_IHPSG13_*] { lappend srams [get_name $cell] }
set latencies [::clock_arrival::latencies [lsort -unique $srams]]

proc share {value limit} {
    return [expr {$value > $limit ? "over" : "pass"}]
}

set lines [list [format "%-8s %-8s %9s %9s %-52s %9s %-52s %9s %9s" clock level registers min_ns "earliest pin" max_ns "latest pin" mean_ns spread_ns]]
set share_lines [list [format "%-8s %-8s %9s %9s %9s %9s  %s" clock level mean_ns spread_ns upper_ns lower_ns "share $level_share"]]
set spreads {}
set everything {}
foreach clock {clk aclk} {
    if {![dict exists $latencies $clock]} {
        fail "clock $clock has no register latencies (ideal or missing)"
        continue
    }
    set levels {}
    dict for {pin corners} [dict get $latencies $clock] {
        set name [get_full_name $pin]
        set time [dict get $corners $corner]
        set level [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
        foreach key [list $level all] { dict lappend levels $key [list $time $name] }
        lappend everything [list $time $name]
    }
    set means {}
    set tops {}
    set bottoms {}
    foreach level [concat top $tiles all] {
        if {![dict exists $levels $level]} {
            lappend lines [format "%-8s %-8s %9d" $clock $level 0]
            continue
        }
        set sorted [lsort -real -index 0 [dict get $levels $level]]
        set total 0.0
        foreach item $sorted { set total [expr {$total + [lindex $item 0]}] }
        set mean [expr {$total / [llength $sorted]}]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set spread [expr {$latest - $earliest}]
        lappend lines [format "%-8s %-8s %9d %9s %-52s %9s %-52s %9s %9s" $clock $level [llength $sorted] \
            [ns $earliest] $earliest_pin [ns $latest] $latest_pin [ns $mean] [ns $spread]]
        if {$level eq "all"} continue
        set upper [expr {$latest - $mean}]
        set lower [expr {$mean - $earliest}]
        lappend share_lines [format "%-8s %-8s %9s %9s %9s %9s  %s" $clock $level [ns $mean] [ns $spread] \
            [ns $upper] [ns $lower] [share [ns $spread] $level_share]]
        dict set means $level $mean
        lappend tops    [list [expr {$mean + $upper}] $level]
        lappend bottoms [list [expr {$mean - $lower}] $level]
    }

    # Flat spread from the levels' halves
    set sorted [lsort -real -index 1 [lmap {level mean} $means {list $level $mean}]]
    lassign [lindex $sorted 0] low_level low_mean
    lassign [lindex $sorted end] high_level high_mean
    set mean_range [expr {$high_mean - $low_mean}]
    lassign [lindex [lsort -real -index 0 $tops] end] top_edge top_level
    lassign [lindex [lsort -real -index 0 $bottoms] 0] bottom_edge bottom_level
    set sorted [lsort -real -index 0 [dict get $levels all]]
    set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
    if {[dict size $means] > 1} {
        lappend share_lines [format "%-8s %-28s %9s  %s to %s, share %s %s" $clock "range of level means" [ns $mean_range] \
            $low_level $high_level $mean_share [share [ns $mean_range] $mean_share]]
    }
    lappend share_lines [format "%-8s %-28s %9s  = %s (mean + upper, %s) - %s (mean - lower, %s)" $clock "flat spread" \
        [ns [expr {$top_edge - $bottom_edge}]] [ns $top_edge] $top_level [ns $bottom_edge] $bottom_level]
    if {abs($top_edge - $bottom_edge - $spread) > 1e-12} {
        fail "clock $clock: spread [ns $spread] ns over all registers, [ns [expr {$top_edge - $bottom_edge}]] ns from the levels"
    }
    set limit [expr {$corner eq "slow" ? $slow_skew_limit : $skew_limit}]
    lappend share_lines [format "%-8s %-28s %9s  aim %s %s, limit %s %s" $clock "flat spread judged" [ns $spread] \
        $skew_aim [share [ns $spread] $skew_aim] $limit [expr {[ns $spread] > $limit ? "fail" : "pass"}]]
    dict set spreads $clock [list $spread [lindex $sorted 0 1] [lindex $sorted end 1] $limit]
    if {[ns $spread] > $limit} {
        fail "clock $clock: latency spread [ns $spread] ns over all levels, limit $limit ns at the $corner corner"
    }
}
# Both clocks together, which the balanced aclk tree aims at, is given but not judged
if {[llength $everything]} {
    set sorted [lsort -real -index 0 $everything]
    dict set spreads both [list [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] [lindex $sorted 0 1] [lindex $sorted end 1] -]
}
section {Clock skew} [concat $lines [list ""] $share_lines]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set lines {}
dict for {group worst} $worst_setup {
    lappend lines [format "%-36s %9.3f  %s" "setup_${group}_ns" [lindex $worst 0] [lindex $worst 1]]
    lappend lines [format "%-36s %9.3f  %s" "hold_${group}_ns" [lindex [dict get $worst_hold $group] 0] [lindex [dict get $worst_hold $group] 1]]
}
dict for {check worst} $design_worst {
    lappend lines [format "%-36s %9.3f  %s" "${check}_design_ns" [lindex $worst 0] [lindex $worst 1]]
}
dict for {check difference} $largest {
    lappend lines [format "%-36s %+9.3f  %s" "model_${check}_difference_ns" {*}$difference]
}
lappend lines [format "%-36s %9d" model_optimistic_paths [llength $optimistic]]
dict for {clock spread} $spreads {
    set judged [expr {$clock eq "both" ? "(not judged)" : "(limit [lindex $spread 3])"}]
    lappend lines [format "%-36s %9s  %s to %s %s" "skew_${clock}_ns" [ns [lindex $spread 0]] [lindex $spread 1] [lindex $spread 2] $judged]
}
section Summary $lines

# Worst path of each group in full, for the log
dict for {group worst} $worst_setup {
    foreach {delay path} [list max $worst min [dict get $worst_hold $group]] {
        puts "\n$group, [expr {$delay eq {max} ? {setup} : {hold}}]"
        report_checks -path_delay $delay -through [lindex $path 2] -to [lindex $path 1] \
            -format full_clock_expanded -fields {capacitance slew input_pin net} -digits 3
    }
}

write_report
