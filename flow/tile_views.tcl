# ---------------------------------------------------------------------------
# tile_views.tcl : tile abstract LEF and timing model of one corner
# ---------------------------------------------------------------------------
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $build/views

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output and hide hold misses at the top.
set corners {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# The views come from the placed database in CI, where the clock is ideal,
# and from the final database with its parasitics for the hand-off and the
# top's clock tree.
read_db $::env(VIEW_DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corners $corner].lib
set ::timing_views 1
# VIEW_SPEF names the final parasitics without their corner: the slow and
# fast files carry the sign-off capacitance scaling, the plain one is
# nominal and serves the typical view.
set spef ""
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef $::env(VIEW_SPEF)[dict get {slow _slow typ "" fast _fast} $corner].spef
    set ::clock_tree_built 1
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# After the parasitics, since the lane bounds read the mean arrival
read_sdc constraints/jet_tile.func.sdc

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
set model $build/views_${corner}_model.lib
write_timing_model -library_name jet_tile_$corner -cell_name jet_tile $model

# write_timing_model deletes every arrival that the last input port it
# visits reaches (westward_in[0]) and then reads the clock to output arcs
# from the arrivals left, so clk to westward_out[0] is lost. A second model
# with every input but clk disabled keeps all clock to output arcs, and the
# missing ones are copied from it into the view.
set clocked $build/views_${corner}_clocked.lib
set_disable_timing [all_inputs -no_clocks]
write_timing_model -library_name jet_tile_$corner -cell_name jet_tile $clocked

# Pin name -> timing groups by related pin and type, and the line that
# closes the pin group
proc pin_timing {lines} {
    set pins [dict create]
    set depth 0
    set pin ""
    set in_timing 0
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set pins $pin groups [dict create]
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set in_timing 1
            set timing_depth $depth
            set group {}
            set related ""
            set type ""
        }
        if {$in_timing} {
            lappend group $line
            regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$in_timing && $depth == $timing_depth} {
            dict set pins $pin groups [list $related $type] $group
            set in_timing 0
        }
        if {$pin ne "" && $depth == $pin_depth} {
            dict set pins $pin end $number
            set pin ""
        }
        incr number
    }
    if {$depth != 0 || ![dict size $pins]} {
        error "tile_views: cannot parse the timing model"
    }
    return $pins
}

set file [open $model]
set model_lines [split [read $file] "\n"]
close $file
set file [open $clocked]
set clocked_lines [split [read $file] "\n"]
close $file

# Both models must share units and template names. A template's own axis
# comes from whichever driver made it first, so it may differ, and every
# copied table must carry its own axis.
set model_head   [lrange $model_lines 0 [lsearch -regexp $model_lines {^\s*cell\s*\(}]]
set clocked_head [lrange $clocked_lines 0 [lsearch -regexp $clocked_lines {^\s*cell\s*\(}]]
if {[lsearch -all -inline -not -regexp $model_head {^\s*index_\d\(}]
    ne [lsearch -all -inline -not -regexp $clocked_head {^\s*index_\d\(}]} {
    error "tile_views: $clocked differs from $model before the cell"
}

# Merge the missing clock to output arcs
set model_pins   [pin_timing $model_lines]
set clocked_pins [pin_timing $clocked_lines]
set additions [dict create]
dict for {pin content} $clocked_pins {
    if {![dict exists $model_pins $pin]} {
        error "tile_views: $pin is only in $clocked"
    }
    dict for {key group} [dict get $content groups] {
        if {[dict exists $model_pins $pin groups $key]} {
            if {[dict get $model_pins $pin groups $key] ne $group} {
                error "tile_views: $pin arc [join $key] differs between the two models"
            }
            continue
        }
        if {[lindex $key 1] ni {rising_edge falling_edge}} {
            error "tile_views: $pin arc [join $key] is only in $clocked"
        }
        if {[llength [lsearch -all -regexp $group {^\s*index_1\(}]]
            != [llength [lsearch -all -regexp $group {^\s*values\(}]]} {
            error "tile_views: $pin arc [join $key] has a table without its own axis"
        }
        puts "tile_views: $pin takes its [join $key] arc from the second model"
        dict lappend additions [dict get $model_pins $pin end] {*}$group
    }
}

set merged {}
set number 0
foreach line $model_lines {
    if {[dict exists $additions $number]} {
        lappend merged {*}[dict get $additions $number]
    }
    lappend merged $line
    incr number
}
set file [open $build/views/jet_tile_$corner.lib w]
puts -nonewline $file [join $merged "\n"]
close $file

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/jet_tile.lef
}
