#!/bin/bash
# Timing on two parasitics sets

set -o pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 ROUTED.def SPEF_FOLDER_A SPEF_FOLDER_B [WORK_FOLDER]" >&2
    echo "each folder holds ss_100C_1v60.spef and ff_n40C_1v95.spef" >&2
    echo "CORRELATE FAIL"
    exit 1
fi
design=$1
sets=("$2" "$3")
work=${4:-build/correlate}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
mkdir -p "$work"

fail() {
    echo "correlate: $1"
    echo "CORRELATE FAIL"
    exit 1
}

for folder in "${sets[@]}"; do
    for name in ss_100C_1v60 ff_n40C_1v95; do
        [ -s "$folder/$name.spef" ] || fail "missing $folder/$name.spef"
    done
done
[ -s "$design" ] || fail "missing $design"

# Read the DEF once into a database, which later sessions load far faster
layout=$work/layout.odb
if [ ! -s "$layout" ] || [ "$design" -nt "$layout" ]; then
    echo "correlate: reading $design into $layout"
    cat > "$work/layout.tcl" <<EOF
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
read_lef \$::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $design
write_db $layout
EOF
    $openroad -no_splash -threads "$threads" -exit "$work/layout.tcl" > "$work/layout.log" 2>&1 || fail "could not read $design, see $work/layout.log"
fi

# Time each mode at the slow and the fast corner, one session each
# A log that ended and is newer than its inputs is read again rather than rerun.
declare -A figure
for index in 0 1; do
    folder=${sets[$index]}
    tag=$(basename "$folder")_$(realpath "$folder" | md5sum | cut -c1-6)
    for run in "func ss ss_100C_1v60" "func ff ff_n40C_1v95" "shift ss ss_100C_1v60" "shift ff ff_n40C_1v95"; do
        read -r mode corner name <<< "$run"
        log=$work/${tag}_${mode}_$corner.log
        if grep -qs '^CORRELATE DONE' "$log" && [ "$log" -nt "$folder/$name.spef" ] && [ "$log" -nt "$layout" ]; then
            echo "correlate: $tag, $mode at $corner, taken from $log"
        else
            echo "correlate: $tag, $mode at $corner"
            DESIGN=$layout MODE=$mode CORNER=$corner SPEF=$folder/$name.spef \
                $openroad -no_splash -threads "$threads" -exit scripts/correlate.tcl > "$log" 2>&1
        fi
        grep -q '^CORRELATE DONE' "$log" || fail "timing stopped, see $log"
        for kind in setup hold slew; do
            figure[$index,$mode,$corner,$kind]=$(awk -v kind=$kind '$1 == "FIGURE" && $2 == kind { print $3 }' "$log")
        done
    done

    # Measure the clk_core tree at ss
    log=$work/${tag}_clocks.log
    if grep -qs '^CLOCK TREE \(PASS\|FAIL\)$' "$log" && [ "$log" -nt "$folder/ss_100C_1v60.spef" ] && [ "$log" -nt "$layout" ]; then
        echo "correlate: $tag, clock trees taken from $log"
    else
        echo "correlate: $tag, clock trees in func at ss"
        DESIGN=$layout MODE=func CORNER=ss SPEF=$folder/ss_100C_1v60.spef \
            $openroad -no_splash -threads "$threads" -exit scripts/clock_tree_check.tcl > "$log" 2>&1
    fi
    grep -q '^CLOCK TREE \(PASS\|FAIL\)$' "$log" || fail "clock tree check stopped, see $log"
    line=$(awk '$1 == "clk_core" && $2 == "core"' "$log")
    [ -n "$line" ] || fail "no clk_core line in $log"
    figure[$index,insertion]=$(echo "$line" | awk '{ print $7 }')
    figure[$index,skew]=$(echo "$line" | awk '{ print $8 }')
done

# Print the table
rows=(
    "Setup slack, func at ss (ns)|func,ss,setup"
    "Hold slack, func at ff (ns)|func,ff,hold"
    "Setup slack, shift at ss (ns)|shift,ss,setup"
    "Hold slack, shift at ff (ns)|shift,ff,hold"
    "clk_core insertion at ss (ns)|insertion"
    "clk_core skew at ss (ns)|skew"
    "Worst slew, func at ss (ns)|func,ss,slew"
    "Worst slew, func at ff (ns)|func,ff,slew"
)
echo
echo "A: ${sets[0]}"
echo "B: ${sets[1]}"
printf "%-32s %10s %10s %10s %8s\n" Figure A B "A - B" "of B"
for row in "${rows[@]}"; do
    label=${row%%|*}
    key=${row#*|}
    a=${figure[0,$key]}
    b=${figure[1,$key]}
    [ -n "$a" ] && [ -n "$b" ] || fail "no figure for '$label'"
    awk -v label="$label" -v a="$a" -v b="$b" 'BEGIN {
        share = (b == 0) ? "-" : sprintf("%+.1f%%", 100 * (a - b) / (b < 0 ? -b : b))
        printf "%-32s %10.3f %10.3f %+10.3f %8s\n", label, a, b, a - b, share
    }'
done
echo "CORRELATE DONE"
