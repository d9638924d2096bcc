# ==============================================================================
# check.sh  Hand-off views present and constraints self-contained
# ==============================================================================

output=$1
placed=${2:-0}
failures=0

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views="fluting.lef fluting.v fluting.pwr.v pin_order.txt sdc/fluting_func.sdc sdc/fluting_shift.sdc
    work/fluting_func_model.sdc"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    views="$views lib/fluting_$corner.lib"
done

# A placed database has no routes, so its GDS and SPEF cannot exist
if [ "$placed" = 1 ]; then
    echo "Placed database: GDS and SPEF not expected"
else
    views="$views fluting.gds"
    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
        views="$views spef/fluting_$corner.spef"
    done
fi

count=0
for view in $views; do
    count=$((count + 1))
    if [ ! -s "$output/$view" ]; then
        fail "$output/$view missing or empty"
    fi
done

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Pin names such as {u_x$_DFF_P_/CLK} are braced, so a dollar sign is only a
# Tcl variable outside braces
for sdc in sdc/fluting_func.sdc sdc/fluting_shift.sdc work/fluting_func_model.sdc; do
    file=$output/$sdc
    [ -s "$file" ] || continue
    grep -n "source" "$file" && fail "$sdc sources a file"
    grep -n "/opt\|::env\|\[file " "$file" && fail "$sdc names a tool path"
    grep -nE "(^|[ \"{])/[A-Za-z]" "$file" && fail "$sdc holds an absolute path"
    sed 's/{[^{}]*}//g' "$file" | grep -n '\$' && fail "$sdc holds a Tcl variable"
done
[ -s "$output/work/fluting_func_model.sdc" ] && grep -n "^set_driving_cell" "$output/work/fluting_func_model.sdc" && fail "model constraints keep set_driving_cell"

if [ "$failures" -gt 0 ]; then
    echo "Hand-off check: $count views, failed checks $failures"
    exit 1
fi
echo "Hand-off check: $count views present, constraints self-contained"
