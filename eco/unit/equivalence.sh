#!/bin/sh
# ==============================================================================
# equivalence.sh  Prove two netlists of the barred-cell block equal
# ==============================================================================

# Usage: equivalence.sh LIBERTY GOLD GATE
# Cells are read with their Liberty functions, so that both netlists flatten
# to logic.
liberty=$1
gold=$2
gate=$3
for file in "$liberty" "$gold" "$gate"; do
    test -f "$file" || { echo "EQUIVALENCE FAIL: $file: no such file"; exit 1; }
done

yosys -q -p "
    read_liberty -ignore_miss_func $liberty; read_verilog $gold; prep -top barred -flatten
    rename barred gold; design -stash gold
    read_liberty -ignore_miss_func $liberty; read_verilog $gate; prep -top barred -flatten
    rename barred gate; design -stash gate
    design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; flatten
    sat -verify -prove-asserts miter" || { echo "EQUIVALENCE FAIL: $gate differs from $gold"; exit 1; }
echo "EQUIVALENCE PASS: $gate equals $gold"
