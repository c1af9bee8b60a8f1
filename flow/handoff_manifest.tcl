# ---------------------------------------------------------------------------
# handoff_manifest.tcl : sizes and checksums of the hand-off files
# ---------------------------------------------------------------------------
set folder   $::env(HANDOFF_DIR)
set manifest $folder/MANIFEST

set corners {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# ---------------------------------------------------------------------------
# Expected files
# ---------------------------------------------------------------------------
# Revision B1 is a top of its own and goes out alone, because the manifest
# names one top database.
set kinds {
    jet_tile      tile
    jet_finder    top
    jet_finder_b1 top
}
set levels {jet_tile jet_finder}
if {[info exists ::env(HANDOFF_LEVELS)]} { set levels $::env(HANDOFF_LEVELS) }
set tops 0
foreach level $levels {
    if {![dict exists $kinds $level]} {
        puts "handoff manifest: unknown level $level, FAIL, no manifest written"
        exit 1
    }
    if {[dict get $kinds $level] eq "top"} { incr tops }
}
if {$tops > 1} {
    puts "handoff manifest: [join $levels {, }] hold $tops tops, FAIL, no manifest written"
    exit 1
}

# File, level, view, corner or mode
set expected {}
foreach level $levels {
    lappend expected [list $level/$level.gds $level GDS     -]
    lappend expected [list $level/$level.lef $level LEF     -]
    lappend expected [list $level/$level.v   $level netlist -]
    lappend expected [list $level/$level.def $level DEF     -]
    lappend expected [list $level/${level}_spares.txt $level "spare cells" -]
    foreach corner [dict keys $corners] {
        lappend expected [list $level/${level}_$corner.spef $level SPEF $corner]
    }
    if {[dict get $kinds $level] eq "tile"} {
        foreach corner [dict keys $corners] {
            lappend expected [list $level/${level}_$corner.lib $level Liberty $corner]
        }
    }
    foreach mode {func shift} {
        lappend expected [list $level/$level.$mode.sdc $level SDC $mode]
    }
}
foreach level $levels {
    if {[dict get $kinds $level] eq "top"} { lappend expected [list $level/${level}_pin_offsets.rpt $level "pin offsets" -] }
}

# ---------------------------------------------------------------------------
# Presence
# ---------------------------------------------------------------------------
set problems {}
set names {}
foreach row $expected {
    set name [lindex $row 0]
    lappend names $name
    if {![file isfile $folder/$name]} {
        lappend problems "$name is missing"
    } elseif {[file size $folder/$name] == 0} {
        lappend problems "$name is empty"
    }
}

# Anything else in the folder would go out without an entry
foreach path [glob -nocomplain -directory $folder * */*] {
    set name [string range $path [string length $folder/] end]
    if {$name in $levels || $name eq "MANIFEST" || $name in $names} {
        continue
    }
    lappend problems "$name is not a hand-off file"
}

# Revision B1 names the base's committed manifest, handoff/MANIFEST, as its base
set base ""
if {"jet_finder_b1" in $levels} {
    if {![info exists ::env(HANDOFF_BASE)] || $::env(HANDOFF_BASE) eq ""} {
        lappend problems "HANDOFF_BASE does not name the base manifest of jet_finder_b1"
    } elseif {![file isfile $::env(HANDOFF_BASE)] || [file size $::env(HANDOFF_BASE)] == 0} {
        lappend problems "base manifest $::env(HANDOFF_BASE) is missing or empty"
    } else {
        set base $::env(HANDOFF_BASE)
        set handle [open $base]
        set base_commit [lindex [regexp -inline -line {^Commit +([0-9a-f]{40})$} [read $handle]] 1]
        close $handle
        if {$base_commit eq ""} {
            lappend problems "base manifest $base holds no commit line"
        }
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "handoff manifest: $problem"
    }
    puts "handoff manifest: FAIL, no manifest written"
    exit 1
}

# ---------------------------------------------------------------------------
# Checksums and source revision
# ---------------------------------------------------------------------------
set sums [dict create]
foreach line [split [string trim [exec sha256sum {*}[lmap name $names {file join $folder $name}]]] "\n"] {
    if {![regexp {^([0-9a-f]{64})  (.+)$} $line -> sum path]} {
        puts "handoff manifest: unparsed sha256sum line: $line"
        exit 1
    }
    dict set sums [string range $path [string length $folder/] end] $sum
}
if {[dict size $sums] != [llength $names]} {
    puts "handoff manifest: [dict size $sums] checksums for [llength $names] files"
    exit 1
}

set commit  [exec git rev-parse HEAD]
set changes [split [exec git status --porcelain --untracked-files=all] "\n"]
set changes [lsearch -all -inline -not -exact $changes ""]
if {[llength $changes] == 0} {
    set tree clean
} else {
    set tree "not clean, [llength $changes] paths modified or untracked"
}

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
set handle [open $manifest.new w]
puts $handle "# Comal-JF jet finder hand-off manifest"
puts $handle "# Generated by flow/handoff_manifest.tcl (make [expr {$base ne "" ? "handoff-b1" : "handoff"}]), not edited by hand"
puts $handle ""
puts $handle [format "%-15s %s" Commit $commit]
puts $handle [format "%-15s %s" Tree $tree]
foreach change $changes {
    puts $handle [format "%-15s %s" "" $change]
}
if {"jet_tile" in $levels} { puts $handle [format "%-15s %s" "Tile database" $::env(HANDOFF_TILE)/final.odb] }
puts $handle [format "%-15s %s" "Top database" $::env(HANDOFF_TOP)/final.odb]
if {$base ne ""} {
    puts $handle [format "%-15s %s, SHA-256 %s" "Base manifest" $base [lindex [exec sha256sum $base] 0]]
    puts $handle [format "%-15s %s" "Base commit" $base_commit]
}
puts $handle ""

# The kit's extraction rules hold one nominal corner, so the slow and fast
# SPEF files are the nominal one with scaled capacitance.
puts $handle "Corners"
puts $handle [format "  %-6s %-17s %s" slow [dict get $corners slow] "SPEF capacitance 1.12 x nominal"]
puts $handle [format "  %-6s %-17s %s" typ  [dict get $corners typ]  "SPEF nominal extraction"]
puts $handle [format "  %-6s %-17s %s" fast [dict get $corners fast] "SPEF capacitance 0.88 x nominal"]
puts $handle ""

# The name and level columns widen only for names longer than those of
# release 2.0
set name_width  [tcl::mathfunc::max 40 {*}[lmap name $names {string length $name}]]
set level_width [tcl::mathfunc::max 10 {*}[lmap level $levels {string length $level}]]
set format "%-${name_width}s  %-${level_width}s  %-11s  %-11s  %10s  %s"
puts $handle [format $format File Level View Corner/mode Bytes SHA-256]
foreach row $expected {
    lassign $row name level view corner
    puts $handle [format $format $name $level $view $corner [file size $folder/$name] [dict get $sums $name]]
}
close $handle
file rename -force $manifest.new $manifest

puts "handoff manifest: [llength $names] files, commit [string range $commit 0 11], tree $tree ($manifest)"
