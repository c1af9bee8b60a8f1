#!/bin/bash
# ---------------------------------------------------------------------------
# eco.sh : timing ECO rounds on a routed database
# ---------------------------------------------------------------------------
# Usage: eco.sh DESIGN BUILD_DIR INPUT_ODB OUTPUT_ODB
# Each round extracts the routed database in a session of its own and then
# repairs it. New nets carry no parasitics in the round that makes them, so
# a second round judges them as routed.
set -e
design=$1
build=$2
input=$3
output=$4
openroad="openroad -no_init -no_splash -exit"

for round in 1 2; do
    if [ $round -eq 2 ]; then
        result=$output
    else
        result=$build/eco_$round.odb
    fi
    EXTRACT_ODB=$input EXTRACT_SPEF=$build/eco_$round THREADS=$THREADS \
        $openroad -log $build/extract_$round.log flow/extract.tcl
    ECO_DESIGN=$design ECO_BUILD_DIR=$build ECO_IN_ODB=$input ECO_SPEF=$build/eco_$round ECO_OUT_ODB=$result \
        $openroad -log $build/eco_$round.log flow/eco.tcl
    input=$result
done
