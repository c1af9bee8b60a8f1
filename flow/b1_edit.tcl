# ---------------------------------------------------------------------------
# b1_edit.tcl : rewire spare cells for revision B1
# ---------------------------------------------------------------------------
set out $::env(B1_DIR)
read_db $::env(B1_START_ODB)
source $::env(B1_EDITS)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
# Names that came from escaped Verilog identifiers keep a backslash before
# each bracket in the database.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "b1_edit: [string tolower $kind] $name is not in the database"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_set {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Pins of every net before the edit, to find the changed nets afterwards
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [pin_set $net] }
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Spare flop of each new register
# ---------------------------------------------------------------------------
# The point that the patch serves: the cells of its changed points and the
# drivers of the base nets that feed it
set points {}
foreach point $b1_points {
    lassign [lindex $point 0] kind name pin
    switch $kind {
        pin  { lappend points [location [find_object Inst $name]] }
        port { lappend points [location [[driver [[find_object BTerm $name] getNet]] getInst]] }
    }
}
foreach gate $b1_gates {
    foreach {pin source} [lindex $gate 1] {
        if {[string match base:* $source]} {
            set iterm [driver [find_object Net [string range $source 5 end]]]
            if {$iterm ne "NULL"} { lappend points [location [$iterm getInst]] }
        }
    }
}
set center_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set center_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
puts [format "b1_edit: the patch serves %d cells and drivers around (%.1f, %.1f) um" [llength $points] \
    [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]

proc distance {inst x y} {
    lassign [location $inst] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Free spares by master, nearest first
proc nearest_free {master x y} {
    global used
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || [dict exists $used $name]} continue
        set length [distance $inst $x $y]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} { error "b1_edit: no free spare $master is left" }
    return $best
}

# Spares that an earlier route could not reach are left out
set used [dict create]
if {[info exists ::env(B1_EXCLUDE)] && [file exists $::env(B1_EXCLUDE)]} {
    set file [open $::env(B1_EXCLUDE)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict set used $name excluded }
    }
    close $file
    puts "b1_edit: [dict size $used] spares left out: [dict keys $used]"
}
set flops [dict create]
foreach register $b1_registers {
    lassign $register name candidates
    set best ""
    foreach candidate $candidates {
        if {[dict exists $used $candidate]} continue
        set inst [find_object Inst $candidate]
        if {$best eq "" || [distance $inst $center_x $center_y] < [distance $best $center_x $center_y]} { set best $inst }
    }
    dict set flops $name $best
    if {$best eq ""} { error "b1_edit: no spare flop is left for $name" }
    dict set used [$best getName] [list [plain $name] {}]
    puts [format "b1_edit: register %s on %s, %.1f um from the center" $name [$best getName] [expr {[distance $best $center_x $center_y] / $dbu}]]
}

# ---------------------------------------------------------------------------
# Nets of the patch
# ---------------------------------------------------------------------------
set new_nets [dict create]
proc source_net {source} {
    global new_nets flops
    set kind [lindex [split $source :] 0]
    set name [string range $source [expr {[string length $kind] + 1}] end]
    switch $kind {
        base { return [find_object Net $name] }
        flop {
            set register [string range $name 0 [expr {[string last / $name] - 1}]]
            set pin      [string range $name [expr {[string last / $name] + 1}] end]
            set net [[[dict get $flops $register] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "b1_edit: spare flop for $register has no net on $pin" }
            return $net
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
            }
            return [dict get $new_nets $name]
        }
    }
    error "b1_edit: cannot read the source $source"
}

# Every rewired input pin, for the used-spare list
set rewired {}
proc rewire {iterm net function kind} {
    global rewired
    set inst [$iterm getInst]
    set old  [$iterm getNet]

    # Tie nets and spare cells are dont_touch in the base, and stay so
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    if {[$iterm isInputSignal]} {
        lappend rewired [list $kind [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName] $function]
    }
}

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------
# Each gate takes the free spare of its type nearest the drivers of its
# base inputs, or the patch's center where it has none.
set index 0
foreach gate $b1_gates {
    lassign $gate master pins function
    set near {}
    foreach {pin source} $pins {
        if {[string match base:* $source]} {
            set iterm [driver [source_net $source]]
            if {$iterm ne "NULL"} { lappend near [location [$iterm getInst]] }
        }
    }
    if {[llength $near]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / [llength $near]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / [llength $near]}]
        set x [expr {($x + $center_x) / 2}]
        set y [expr {($y + $center_y) / 2}]
    } else {
        set x $center_x
        set y $center_y
    }
    set inst [nearest_free $master $x $y]
    dict set used [$inst getName] [list $function {}]
    foreach {pin source} $pins {
        if {[$inst findITerm $pin] eq "NULL"} { error "b1_edit: $master has no pin $pin" }
        rewire [$inst findITerm $pin] [source_net $source] $function spare
    }
    puts [format "b1_edit: %-22s %-16s %s" [$inst getName] $master $function]
    incr index
}

# ---------------------------------------------------------------------------
# Changed points
# ---------------------------------------------------------------------------
# A port keeps the buffer that drives it, and only the buffer's input moves
# to the new source.
foreach point $b1_points {
    lassign $point target source
    lassign $target kind name pin
    set net [source_net $source]
    switch $kind {
        pin {
            rewire [[find_object Inst $name] findITerm $pin] $net [regsub {\$_.*} [plain $name] {}] base
        }
        port {
            set buffer [driver [[find_object BTerm $name] getNet]]
            set inst [$buffer getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "b1_edit: port $name is driven by [[$inst getMaster] getName], not by a buffer"
            }
            rewire [$inst findITerm A] $net $name base
        }
        register {
            set flop [dict get $flops $name]
            rewire [$flop findITerm $pin] $net [regsub {\$_.*} [regsub {^u_axi_slave\.} [plain $name] {}] {}] spare
        }
    }
    puts "b1_edit: $kind [plain $name] [expr {$pin eq "" ? "" : "$pin "}]from [$net getName]"
}

# ---------------------------------------------------------------------------
# Checks of the edit
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} { error "b1_edit: cell $name was added" }
    if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "b1_edit: cell $name changed its master or place"
    }
}
if {[dict size $places_before] != [llength [$block getInsts]]} { error "b1_edit: a cell was removed" }

# Changed nets: new ones and every net whose pins changed
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_set $net]} {
        lappend changed $name
    }
}
set spares_used [llength [lsearch -all -inline -not -exact [dict values $used] excluded]]
puts "b1_edit: $spares_used spare cells used, [llength $rewired] input pins rewired, [llength $changed] nets changed"

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
set file [open $out/used_spares.txt w]
puts $file "# Generated by flow/b1_edit.tcl from the ECO's edit; do not edit."
puts $file [format "# %-5s %-22s %-17s %-4s %-40s %s" kind instance master pin net function]
foreach item $rewired {
    lassign $item kind inst master pin old net function
    puts $file [format "%-7s %-22s %-17s %-4s %-40s %s" $kind [plain $inst] $master $pin [plain $net] [plain $function]]
}
close $file

set file [open $out/changed_nets.txt w]
foreach name $changed { puts $file $name }
close $file

set file [open $out/rewired_pins.txt w]
puts $file [format "%-7s %-30s %-17s %-4s %-40s %s" kind instance master pin before after]
foreach item $rewired {
    lassign $item kind inst master pin old net function
    puts $file [format "%-7s %-30s %-17s %-4s %-40s %s" $kind $inst $master $pin $old $net]
}
close $file

write_db $out/edit.odb
