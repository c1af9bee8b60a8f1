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
# After the parasitics, since the lane bounds read the mean arrival.
# The constraints are read without their output load, because
# write_timing_model keeps the 0.010 pF on every output inside its clk to
# output arcs, and the top adds its own load to the view's pin capacitance:
# clk to raw_et[16] came 0.046 ns slow at the slow corner, which made the
# top's hold on raw_* optimistic against flat timing (run entry-buffer,
# trial top).
set file [open constraints/jet_tile.func.sdc]
set constraints [read $file]
close $file
set load_line {^set_load 0\.010 \[all_outputs\]$}
if {[llength [regexp -all -inline -line $load_line $constraints]] != 1} {
    error "tile_views: the output load is not once in constraints/jet_tile.func.sdc"
}
regsub -line $load_line $constraints "" constraints
set file [open $build/views_${corner}.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $build/views_${corner}.sdc

# The clk to output arcs take one clock edge at the pin. The top drives each
# tile's clk pin from an sg13g2_buf_8 beside it, with slews of 0.038 to
# 0.043 ns at the slow corner and 0.016 to 0.018 ns at the fast one (run
# entry-buffer, trial top), and the entry buffer's delay moves by about
# 0.55 ns per ns of slew there, so the middle values leave under 2 ps.
set_input_transition [dict get {slow 0.040 typ 0.026 fast 0.017} $corner] [get_ports clk]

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

# ---------------------------------------------------------------------------
# Derated checks
# ---------------------------------------------------------------------------
# write_timing_model leaves the OCV derates out of its setup and hold arcs,
# and the top derates only delay arcs, so each check is timed again here
# with this session's derates and parasitics. Measured from the pin, with no
# uncertainty, a setup slack is period + capture latency - register setup -
# path, which makes the setup constraint period - slack - pin arrival. A hold
# slack is path - capture latency - register hold, so the hold constraint is
# pin arrival - slack. With the derates at 1.0 both give the model's own
# values (feed_eta[5] and east_in[36] to 0.01 ps). The view keeps the larger
# of the model's value and the derated one.
unset_disable_timing [all_inputs -no_clocks]
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# The check arcs are scalar, so each is timed at a sharp edge and at the
# slowest edge that the top gives a tile pin, and the worst value is kept.
# The slowest data pin is rst_n (1.35 ns at the slow corner, 0.48 ns at the
# fast one), and clk reaches the tile at up to 0.13 and 0.05 ns. A slower
# clock edge delays the capture clock, which raises the hold constraint. The
# typical bounds are taken between the other two.
set data_slews  [dict create slow {0 1.40} typ {0 0.90} fast {0 0.50}]
set clock_slews [dict create slow {0 0.15} typ {0 0.10} fast {0 0.06}]

set check_pins {}
dict for {pin content} $model_pins {
    foreach key [dict keys [dict get $content groups]] {
        lassign $key related type
        if {$type ni {setup_rising hold_rising}} continue
        if {$related ne "clk"} {
            error "tile_views: $pin has a $type check on $related"
        }
        if {$pin ni $check_pins} { lappend check_pins $pin }
    }
}
set check_ports [get_ports $check_pins]
set_input_delay -clock clk 0 $check_ports

# Worst derated value: pin -> type -> rise|fall. Only paths that end inside
# the tile count, since the lane outputs are timed at the top.
set derated [dict create]
set edges {}
foreach slew [dict get $data_slews $corner] {
    foreach clock_slew [dict get $clock_slews $corner] {
        lappend edges $slew $clock_slew
    }
}
foreach {slew clock_slew} $edges {
    set_input_transition $slew $check_ports
    set_input_transition $clock_slew [get_ports clk]
    foreach pin $check_pins {
        set port [get_ports $pin]
        foreach {type delay} {setup_rising max hold_rising min} {
            foreach edge {rise fall} {
                set worst ""
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                        -group_path_count 10000 -endpoint_path_count 1] {
                    if {![string match */* [get_full_name [get_property $path_end endpoint]]]} continue
                    set slack [get_property $path_end slack]
                    if {abs($slack) > 1e6} continue
                    set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
                    if {$type eq "setup_rising"} {
                        set value [expr {$period - $slack - $arrival}]
                    } else {
                        set value [expr {$arrival - $slack}]
                    }
                    if {$worst eq "" || $value > $worst} { set worst $value }
                }
                if {$worst eq ""} continue
                if {![dict exists $derated $pin $type $edge]
                        || $worst > [dict get $derated $pin $type $edge]} {
                    dict set derated $pin $type $edge $worst
                }
            }
        }
    }
}

# Write the larger value into each check
set view_lines {}
set written 0
set pin ""
set type ""
set edge ""
set raised 0
set largest {0 -}
foreach line $merged {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
        if {$type in {setup_rising hold_rising} && $template ne "scalar"} {
            error "tile_views: $pin $type has a $template table"
        }
    } elseif {$type in {setup_rising hold_rising}
            && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head model_value tail]} {
        if {![dict exists $derated $pin $type $edge]} {
            error "tile_views: no path in the tile for $pin $type $edge"
        }
        set value [dict get $derated $pin $type $edge]
        if {$value > $model_value} {
            set line [format {%s%.5f%s} $head $value $tail]
            incr raised
            if {$value - $model_value > [lindex $largest 0]} {
                set largest [list [expr {$value - $model_value}] "$pin $type $edge"]
            }
        }
        incr written
        set edge ""
    }
    lappend view_lines $line
}
set expected 0
dict for {pin content} $model_pins {
    dict for {key group} [dict get $content groups] {
        if {[lindex $key 1] in {setup_rising hold_rising}} {
            incr expected [llength [lsearch -all -regexp $group {_constraint\(}]]
        }
    }
}
if {$written != $expected} {
    error "tile_views: $written check values written for $expected in the model"
}
puts [format "tile_views: %d of %d check values raised, most by %.3f ns at %s" \
    $raised $written {*}$largest]

set file [open $build/views/jet_tile_$corner.lib w]
puts -nonewline $file [join $view_lines "\n"]
close $file

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/jet_tile.lef
}
