#!/bin/bash
# Pin check on a layout and on a copy of it with one pin moved
# Usage: pin_moved.sh LIST DEF PIN DX DY WORK
# The check must pass on the layout and fail on the copy, naming the pin;
# DX and DY are in um.

set -u
if [ $# -ne 6 ]; then
    echo "usage: $0 LIST DEF PIN DX DY WORK"
    exit 2
fi
list=$1
layout=$2
pin=$3
dx=$4
dy=$5
work=$6
check="python3 $(dirname "$0")/../../flow/common/pin_list.py check --list $list"
mkdir -p "$work"
moved=$work/$(basename "$layout" .def)_moved.def

echo "== check on $layout"
$check --def "$layout"
status=$?
if [ $status -ne 0 ]; then
    echo "pin_moved: the check fails on the layout itself"
    exit 1
fi

# Copy with the pin's placement point shifted, found as the first FIXED or
# PLACED point after the pin's own entry
awk -v pin="$pin" -v dx="$dx" -v dy="$dy" '
    /^UNITS DISTANCE MICRONS/ { scale = $4 }
    /^PINS / { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && $1 == "-" { found = ($2 == pin) }
    in_pins && found && ($2 == "FIXED" || $2 == "PLACED") {
        $4 = sprintf("%d", $4 + dx * scale + ($4 + dx * scale < 0 ? -0.5 : 0.5))
        $5 = sprintf("%d", $5 + dy * scale + ($5 + dy * scale < 0 ? -0.5 : 0.5))
        moved++
        found = 0
        $0 = "        " $0
    }
    { print }
    END { if (moved != 1) exit 1 }
' "$layout" > "$moved" || { echo "pin_moved: no pin $pin in $layout"; exit 1; }
echo "== check on $moved, $pin moved by $dx $dy um"
$check --def "$moved" | tee "$work/pin_moved.log"
status=${PIPESTATUS[0]}
if [ $status -eq 0 ]; then
    echo "pin_moved: FAIL, the check passed the moved pin"
    exit 1
fi
if ! grep -qF "DIFF $pin:" "$work/pin_moved.log"; then
    echo "pin_moved: FAIL, the check failed without naming $pin"
    exit 1
fi
echo "pin_moved: PASS, the check failed on the moved pin"
