#!/bin/sh
# Usage: cell_counts.sh NETLIST
# Counts the instances of a flat gate netlist by kind.
set -eu

awk '
    $1 ~ /^sky130_/ && $2 != "" {
        cell = $1
        total++
        if (cell ~ /^sky130_sram_/) macros++
        else if (cell ~ /__(s|se|e)?df/) flops++
        else if (cell ~ /__dl[xr]/) latches++
        count[cell]++
    }
    END {
        printf "instances %d\n", total
        printf "standard cells %d\n", total - macros
        printf "macros %d\n", macros
        printf "flip-flops %d\n", flops
        printf "latches %d\n", latches
        printf "\n"
        for (cell in count) printf "%7d  %s\n", count[cell], cell | "sort -k2"
    }
' "$1"
