# ---------------------------------------------------------------------------
# b1_spares_bad_input.tcl : top database with a small spare rewire
# ---------------------------------------------------------------------------
# SPARE_BAD_EDITS holds edits separated by ';', each INSTANCE PIN NET with
# names as the used list gives them. An input pin moves onto an existing
# net, and an output pin onto a new net of that name. Every input pin moved
# is written to SPARE_BAD_LIST in the used list's format.
read_db $::env(SPARE_BAD_SOURCE)
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ ""} $name]
}

# The first name that misses builds a table of plain names of its kind
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object ne "NULL"} {
        return $object
    }
    if {![info exists ::plain_names($kind)]} {
        set ::plain_names($kind) {}
        foreach other [$::block get${kind}s] {
            dict set ::plain_names($kind) [plain [$other getName]] $other
        }
    }
    if {![dict exists $::plain_names($kind) $name]} {
        error "b1_spares_bad_input: no [string tolower $kind] $name"
    }
    return [dict get $::plain_names($kind) $name]
}

set lines {}
foreach edit [split $::env(SPARE_BAD_EDITS) ";"] {
    set fields [regexp -all -inline {\S+} $edit]
    if {[llength $fields] == 0} {
        continue
    }
    if {[llength $fields] != 3} {
        error "b1_spares_bad_input: cannot read the edit '$edit'"
    }
    lassign $fields name pin net_name
    set inst  [find_object Inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "b1_spares_bad_input: $name has no pin $pin"
    }

    # A spare pin moves only from its tie net, so that the copy never undoes
    # a rewire of the fix
    set old [$iterm getNet]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && [$iterm isInputSignal]
        && ($old eq "NULL" || [$old getName] ne "spare_${group}_low")} {
        error "b1_spares_bad_input: $name/$pin is not on spare_${group}_low"
    }
    if {[$iterm isOutputSignal]} {
        if {$old ne "NULL"} {
            error "b1_spares_bad_input: $name/$pin already drives [$old getName]"
        }
        set net [odb::dbNet_create $block $net_name]
    } else {
        set net [find_object Net $net_name]
        set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "base"}]
        lappend lines [format "%-6s  %-40s  %-18s  %-7s  %-40s  %s" $kind [plain [$inst getName]] \
            [[$inst getMaster] getName] $pin [plain [$net getName]] fixture]
    }

    # The spare tie nets are dont_touch, so the flag is lifted before the edit
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    puts "b1_spares_bad_input: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [plain [$old getName]]}] to [plain [$net getName]]"
}

write_db $::env(SPARE_BAD_ODB)
set channel [open $::env(SPARE_BAD_LIST) w]
puts $channel "# Rewired input pins of $::env(SPARE_BAD_ODB), written by flow/b1_spares_bad_input.tcl"
puts $channel [join $lines \n]
close $channel
