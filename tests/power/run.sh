#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Power ratios of the final netlist from three bench runs
# ------------------------------------------------------------------------------
#
# Usage: tests/power/run.sh [report]

set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_DIR=${FLOW_DIR:-build/flow}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
POWER_ODB=${POWER_ODB:-$FLOW_DIR/6_final.odb}
POWER_SPEF=${POWER_SPEF-$FLOW_DIR/6_final.spef}
POWER_BUILD=${POWER_BUILD:-build/power}
POWER_THREADS=${POWER_THREADS:-3}
POWER_IDLE_FROM=${POWER_IDLE_FROM:-idle}
export FLOW_DIR FLOW_HOME POWER_ODB POWER_SPEF POWER_BUILD POWER_IDLE_FROM
export TMPDIR=/tmp

NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
SRAM_MODELS="tb/fakeram_256x128.v tb/fakeram_256x64.v"
RUNS="workload idle quarter"

# The quarter window runs from the period of superblock 1 to that of the
# last superblock, so four superblocks put the samples and candidates of two
# in it
QUARTER_SUPERBLOCKS=4
declare -A PLUSARGS=(
  [workload]="+test=workload"
  [idle]="+test=idle"
)

fail() {
    echo "power: FAIL: $*"
    exit 1
}

# Runs one job per named run in the background, at most POWER_THREADS at a
# time, each leaving its exit status beside its log
run_parallel() {
    local step=$1 command=$2
    shift 2
    for run in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$POWER_THREADS" ]; do
            sleep 1
        done
        ( set +e; "$command" "$run" > "$POWER_BUILD/$run.$step.log" 2>&1; echo $? > "$POWER_BUILD/$run.$step.status" ) &
    done
    wait
    for run in "$@"; do
        [ "$(cat "$POWER_BUILD/$run.$step.status")" = 0 ] || { tail -n 20 "$POWER_BUILD/$run.$step.log"; fail "$step of $run stopped, see $POWER_BUILD/$run.$step.log"; }
    done
}

# The bench's own last line decides, after the wrapper's and Verilator's lines
check_run() {
    local log=$POWER_BUILD/$1.sim.log last
    [ -f "$log" ] || fail "no simulation log of $1"
    last=$(grep -v -e '^POWER ' -e '^- ' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || fail "$1 did not end with BENCH PASS, see $log"
    ! grep -q -e 'BENCH FAIL' -e '^ERROR' "$log" || fail "$1 reported an error, see $log"
    [ -s "$POWER_BUILD/$1.vcd" ] || fail "no VCD of $1"
}

# Cycles a superblock of the full-load gate simulation, from the bench's
# throughput figure. Exactly one well-formed figure is accepted.
read_full_load() {
    local log=$POWER_BUILD/workload.sim.log figures
    figures=$(grep '^FIGURE superblock_cycles' "$log" || true)
    [ -n "$figures" ] || fail "no FIGURE superblock_cycles line in $log"
    [ "$(wc -l <<< "$figures")" = 1 ] || fail "more than one FIGURE superblock_cycles line in $log"
    [[ $figures =~ ^FIGURE\ superblock_cycles\ ([1-9][0-9]*)$ ]] || fail "unreadable figure in $log: $figures"
    FULL_LOAD_CYCLES=${BASH_REMATCH[1]}
    QUARTER_PACE=$((4 * FULL_LOAD_CYCLES))
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in openroad yosys verilator python3 make; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$POWER_ODB" ] || fail "database not found: $POWER_ODB"
[ -z "$POWER_SPEF" ] || [ -f "$POWER_SPEF" ] || fail "SPEF not found: $POWER_SPEF (set POWER_SPEF= to estimate from placement)"
for model in $SRAM_MODELS; do
    [ -f "$model" ] || fail "SRAM model not found: $model"
done
case " $RUNS " in
    *" $POWER_IDLE_FROM "*) ;;
    *) fail "POWER_IDLE_FROM names no run: $POWER_IDLE_FROM" ;;
esac

CELL_LIBS=$(ls $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_* 2> /dev/null) || fail "TT Liberty not found in $NLDM"
POWER_LIBS="$CELL_LIBS $NLDM/fakeram_256x128.lib $NLDM/fakeram_256x64.lib"
for lib in $POWER_LIBS; do
    [ -f "$lib" ] || fail "Liberty not found: $lib"
done
export POWER_LIBS

# A report run repeats only the power and ratio steps, on the VCDs of the last
# full run
STEPS=${1:-all}
case $STEPS in
    all)    rm -rf "${POWER_BUILD:?}"; mkdir -p "$POWER_BUILD/lib" ;;
    report) [ -s "$POWER_BUILD/netlist.v" ] || fail "no earlier run in $POWER_BUILD" ;;
    *)      fail "unknown step: $STEPS" ;;
esac

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

NETLIST=$POWER_BUILD/netlist.v

if [ "$STEPS" = all ]; then
    POWER_NETLIST=$NETLIST openroad -no_init -threads 1 -exit tests/power/write_netlist.tcl \
        > "$POWER_BUILD/write_netlist.log" 2>&1 || fail "netlist not written, see $POWER_BUILD/write_netlist.log"
    [ -s "$NETLIST" ] || fail "no netlist written"

    # Yosys reads the Liberty unpacked. It leaves out the clock gates, whose
    # function is a state table, so they get models of their own.
    for lib in $CELL_LIBS; do
        case $lib in
            *.gz) gunzip -c "$lib" > "$POWER_BUILD/lib/$(basename "$lib" .gz)" ;;
            *)    cp "$lib" "$POWER_BUILD/lib/" ;;
        esac
    done
    yosys -q -l "$POWER_BUILD/cells.log" -p "
        $(for lib in "$POWER_BUILD"/lib/*.lib; do echo "read_liberty -ignore_miss_func $lib;"; done)
        rename -hide w:* i:* %d o:* %d;
        write_verilog -noattr $POWER_BUILD/cells_liberty.v" > /dev/null \
        || fail "cell models not built, see $POWER_BUILD/cells.log"
    python3 tests/power/cell_models.py "$POWER_BUILD/cells_liberty.v" "$POWER_BUILD/cells.v" \
        "$POWER_BUILD"/lib/*SEQ*.lib || fail "cell models not built"
fi

# ------------------------------------------------------------------------------
# Gate simulation
# ------------------------------------------------------------------------------

# Each run's arguments are kept beside its log for a later report run
simulate() {
    echo "${PLUSARGS[$1]}" > "$POWER_BUILD/$1.plusargs"
    "$POWER_BUILD/obj_dir/power_sim" ${PLUSARGS[$1]} +vcd="$POWER_BUILD/$1.raw.vcd" > "$POWER_BUILD/$1.sim.log" 2>&1 &&
        python3 tests/power/vcd_window.py "$POWER_BUILD/$1.raw.vcd" "$POWER_BUILD/$1.sim.log" "$POWER_BUILD/$1.vcd" &&
        rm "$POWER_BUILD/$1.raw.vcd"
}

# Netlist instances can start with an underscore, so such names are traced
if [ "$STEPS" = all ]; then
    verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "$POWER_THREADS" \
        --top-module power_tb -Mdir "$POWER_BUILD/obj_dir" -o power_sim \
        tests/power/trace.vlt tests/power/power_tb.sv tb/madoc_pal_tb.sv "$NETLIST" "$POWER_BUILD/cells.v" $SRAM_MODELS \
        > "$POWER_BUILD/verilator.log" 2>&1 || { tail -n 20 "$POWER_BUILD/verilator.log"; fail "netlist simulation not built"; }
fi

# Full load and idle
if [ "$STEPS" = all ]; then
    run_parallel vcd simulate workload idle
fi
check_run workload
check_run idle
read_full_load

# Quarter load, paced from the full-load run's own figure. A later report run
# takes the pace that the simulation was given and holds it to the figure.
if [ "$STEPS" = all ]; then
    PLUSARGS[quarter]="+test=quarter +superblocks=$QUARTER_SUPERBLOCKS +superblock_pace=$QUARTER_PACE"
    echo "power: quarter load paced at $QUARTER_PACE cycles a superblock, 4 x $FULL_LOAD_CYCLES of the full-load run"
    run_parallel vcd simulate quarter
fi
check_run quarter
grep -q "^case workload: $QUARTER_SUPERBLOCKS of " "$POWER_BUILD/quarter.sim.log" ||
    fail "quarter run does not cover $QUARTER_SUPERBLOCKS superblocks of the workload case"
pace=$(sed -n 's/.*+superblock_pace=\([0-9]*\).*/\1/p' "$POWER_BUILD/quarter.plusargs" 2> /dev/null || true)
[ "$pace" = "$QUARTER_PACE" ] ||
    fail "quarter run paced at '${pace}' cycles a superblock, not 4 x $FULL_LOAD_CYCLES of the full-load run"
export POWER_FULL_LOAD_CYCLES=$FULL_LOAD_CYCLES POWER_QUARTER_PACE=$QUARTER_PACE

for run in $RUNS; do
    cat "$POWER_BUILD/$run.vcd.log"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# POWER_IDLE_FROM=workload gives the idle run the full-load activity, a bad
# input on which the idle ratio must fail
report_run() {
    local activity=$1
    if [ "$1" = idle ]; then
        activity=$POWER_IDLE_FROM
    fi
    POWER_VCD=$POWER_BUILD/$activity.vcd POWER_OUTPUT=$POWER_BUILD/$1 \
        openroad -no_init -threads 1 -exit tests/power/power.tcl
}
run_parallel power report_run $RUNS

python3 tests/power/power_ratio.py
