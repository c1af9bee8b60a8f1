# ---------------------------------------------------------------------------
# boundary_paths.tcl : worst path through each tile boundary pin
# ---------------------------------------------------------------------------
set ports {west_in[*] east_in[*] westward_in[*] eastward_in[*] feed_* raw_*}

# Worst setup and hold path through each pin, as
# {pin {direction D max {slack start end} min {slack start end}}}. A tile
# input takes paths that end inside its tile, a tile output those that end
# outside. One search through the whole port finds the endpoints, and each
# pin is then searched only to those, because a search with -through alone
# visits every endpoint.
set path_limit 10000

proc worst_through {pins} {
    set found {}
    foreach delay {max min} {
        set ends {}
        foreach path_end [find_timing_paths -through $pins -path_delay $delay \
                -group_path_count $::path_limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend ends [get_property $path_end endpoint]
        }
        if {[llength $ends] >= $::path_limit} {
            error "more than $::path_limit endpoints behind [get_full_name [lindex $pins 0]]"
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            set tile [lindex [split $name /] 0]
            set inward [expr {[get_property $pin direction] eq "input"}]
            set worst {}
            if {[llength $ends]} {
                foreach path_end [find_timing_paths -through $pin -to $ends -path_delay $delay \
                        -group_path_count $::path_limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set end [get_full_name [get_property $path_end endpoint]]
                    if {[string match $tile/* $end] != $inward} continue
                    set slack [get_property $path_end slack]
                    if {![llength $worst] || $slack < [lindex $worst 0]} {
                        set worst [list $slack [get_full_name [get_property $path_end startpoint]] $end]
                    }
                }
            }
            dict set found $name direction [get_property $pin direction]
            dict set found $name $delay [expr {[llength $worst] ? $worst : {- - -}}]
        }
    }
    return $found
}
