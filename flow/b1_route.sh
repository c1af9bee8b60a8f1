#!/bin/bash
# ---------------------------------------------------------------------------
# b1_route.sh : patch, edit and route rounds until the route is clean
# ---------------------------------------------------------------------------
# Usage: b1_route.sh B1_DIR LIBERTY BASE_DEF
# Each round leaves out the spares and base nets on which the previous
# round's violations lay, so the patch moves to other spares or sources.
set -e
out=$1
liberty=$2
base_def=$3
openroad="openroad -no_init -no_splash -exit"
rounds=6

: > $out/exclude_spares.txt
: > $out/avoid_nets.txt
for round in $(seq 1 $rounds); do
    echo "b1_route: round $round"
    python3 flow/b1_patch.py $liberty $out/patch/base.json $out/patch/patched.json $base_def $out/patch $out/avoid_nets.txt \
        > $out/patch_$round.log
    B1_DIR=$out B1_START_ODB=$out/start.odb B1_EDITS=$out/patch/edits.tcl B1_EXCLUDE=$out/exclude_spares.txt \
        $openroad -log $out/edit_$round.log flow/b1_edit.tcl > /dev/null
    B1_DIR=$out $openroad -log $out/strip_$round.log flow/b1_strip.tcl > /dev/null
    python3 flow/b1_held_rects.py $out/stripped.def $out/changed_nets.txt $out/held_rects.tcl
    rm -f $out/route_drc.rpt
    B1_DIR=$out $openroad -log $out/route_$round.log flow/b1_route.tcl > /dev/null
    grep '^b1_route:' $out/route_$round.log
    exclude=$out/route_exclude.txt
    log=$out/route_$round.log
    [ -f $out/route_drc.rpt ] || { echo "b1_route: round $round wrote no route_drc.rpt"; exit 1; }
    # The routing session holds every other net as special shapes, which its
    # checker judges by their own width. The routes are therefore written into
    # the database and checked again there, where every net is a signal net,
    # and that check decides. A violation that only the routing session shows
    # is printed and left to sign-off's DRC on the GDS.
    python3 flow/b1_splice.py $out/routed_scratch.def $out/changed_nets.txt $out/routes.def $out/routes.tcl
    rm -f $out/wires_drc.rpt
    B1_DIR=$out $openroad -log $out/wires_$round.log flow/b1_wires.tcl > /dev/null
    grep '^b1_route:' $out/wires_$round.log
    [ -f $out/wires_drc.rpt ] || { echo "b1_route: round $round wrote no wires_drc.rpt"; exit 1; }
    if ! grep -q 'violation type' $out/wires_drc.rpt; then
        if grep -q 'violation type' $out/route_drc.rpt; then
            echo "b1_route: round $round routed without violations in the database; the routing session's were:"
            grep -A 2 'violation type' $out/route_drc.rpt
        else
            echo "b1_route: round $round routed without violations, in the routing session and in the database"
        fi
        exit 0
    fi
    if ! grep -q 'violation type' $out/route_drc.rpt; then
        exclude=$out/wires_exclude.txt
        log=$out/wires_$round.log
    fi
    if ! grep -q ' 0 unresolved$' $log; then
        echo "b1_route: round $round left violations that no other spare or source can mend"
        exit 1
    fi
    awk '$1 == "spare" { print $2 }' $exclude >> $out/exclude_spares.txt
    awk '$1 == "net" { print $2 }' $exclude >> $out/avoid_nets.txt
done
echo "b1_route: violations left after $rounds rounds"
exit 1
