# ---------------------------------------------------------------------------
# model_compare.tcl : tile boundary slacks with the tile's timing model
# ---------------------------------------------------------------------------
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set sdc       $::env(FLAT_SDC)
set output    $::env(MODEL_SLACKS)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
sta::set_thread_count $::env(THREADS)

# The top as it is signed off: its own netlist and parasitics, and each tile
# as the Liberty cell of this corner. The table goes to flat_timing.tcl,
# which reads every line and fails on a fail line or a missing end line.
set file [open $output w]
proc fail {reason} {
    puts $::file "fail\t$reason"
    puts stderr "model_compare: $reason"
}
proc finish {} {
    puts $::file "end\t$::rows"
    close $::file
    exit 0
}
set rows 0

proc output_of {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} { error "$command: $result" }
    return $text
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set cell_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set tiles        {u_tile0 u_tile1 u_tile2 u_tile3}
set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_liberty.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_liberty.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib \
    $::env(TILE_LIBERTY)]
set missing 0
foreach input [concat $libraries [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $sdc]] {
    if {![file readable $input]} {
        fail "$input is missing"
        set missing 1
    }
}
if {$missing} finish

define_corners $corner
foreach library $libraries { read_liberty $library }
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design jet_finder} result] || !$result} {
    fail "link_design jet_finder: $result"
    finish
}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || [get_property $cell ref_name] ne "jet_tile" || [get_property $cell is_hierarchical]} {
        fail "$tile is not the jet_tile cell of $::env(TILE_LIBERTY)"
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
set annotation [output_of {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation not understood"
} elseif {$partial} {
    fail "$partial drivers partially annotated"
}

# A driver with nothing on its net has no wire to annotate
set wired 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { incr wired }
}
if {$wired} { fail "$wired wired drivers without parasitics" }

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
foreach line [split [string trim [output_of [list read_sdc $sdc]]] \n] {
    if {$line ne ""} { fail "read_sdc: $line" }
}

# ---------------------------------------------------------------------------
# Boundary slacks
# ---------------------------------------------------------------------------
# The pins and the rule are those of the flat side in flat_timing.tcl. A
# tile input takes the worst path through it that ends inside its tile,
# which here is the model's check on the pin itself, and a tile output the
# worst path through it that ends outside.
source flow/boundary_paths.tcl

foreach tile $tiles {
    foreach port $ports {
        set pins [get_pins -quiet $tile/$port]
        if {![llength $pins]} {
            fail "$tile has no pin $port"
            continue
        }
        dict for {name worst} [worst_through $pins] {
            puts $file [join [list pin $name [dict get $worst direction] \
                {*}[dict get $worst max] {*}[dict get $worst min]] \t]
            incr rows
        }
    }
}

finish
