#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Scan shift simulation of a stitched netlist in Icarus
# ------------------------------------------------------------------------------
#
# Usage: [SCAN_ODB=DATABASE.odb] tests/scan_shift/run.sh [NETLIST.v]
# The netlist is written from $SCAN_ODB, by default the stitched database
# $FLOW_DIR/5_4_scan_stitch.odb. A netlist given on the command line takes its
# place, so that an edited copy can be checked. The chain report is the stitch
# stage's for the stitched database, and the clock tree stage's for every later
# one, since that stage stitches the chains again in leaf order and later
# stages keep them.

set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_DIR=${FLOW_DIR:-build/flow}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ODB=${SCAN_ODB:-$FLOW_DIR/5_4_scan_stitch.odb}
STAGE=$(basename "$ODB" .odb)
BUILD=$FLOW_DIR/scan_shift/$STAGE
case $STAGE in
    5_4_scan_stitch) CHAIN_REPORT=$FLOW_DIR/reports/5_4_scan_stitch.chains.rpt ;;
    *)               CHAIN_REPORT=$FLOW_DIR/reports/6_1_cts.chains.rpt ;;
esac
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
SRAM_MODELS="tb/fakeram_256x128.v tb/fakeram_256x64.v"
CHAIN_COUNT=8

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

mkdir -p "$BUILD"
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$CHAIN_REPORT" ] || fail "chain report not found: $CHAIN_REPORT"
[ -d "$KIT_MODELS" ] || fail "cell models not found: $KIT_MODELS"
for model in $SRAM_MODELS; do
    [ -f "$model" ] || fail "SRAM model not found: $model"
done

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if [ $# -gt 0 ]; then
    NETLIST=$1
    [ -f "$NETLIST" ] || fail "no such netlist: $NETLIST"
    echo "scan_shift: netlist $NETLIST"
else
    command -v openroad >/dev/null || fail "openroad not found"
    [ -f "$ODB" ] || fail "database not found: $ODB"
    NETLIST=$BUILD/$STAGE.v
    SCAN_ODB=$ODB SCAN_NETLIST=$NETLIST openroad -no_init -exit tests/scan_shift/write_netlist.tcl \
        > "$BUILD/write_netlist.log" 2>&1 || fail "write_verilog failed, see $BUILD/write_netlist.log"
    [ -s "$NETLIST" ] || fail "no netlist written"
fi

# ------------------------------------------------------------------------------
# Cell models and chain lengths
# ------------------------------------------------------------------------------

python3 tests/scan_shift/cell_models.py "$KIT_MODELS" "$BUILD/cells.v" || fail "cell models not built"

# Fill and decap cells of a routed netlist have empty models
[ -f "$KIT_MODELS/empty.v" ] || fail "empty cell models not found: $KIT_MODELS/empty.v"
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R;/_ASAP7_75t_$flavour;/" "$KIT_MODELS/empty.v"
done > "$BUILD/empty.v"

awk 'NR > 1 && $1 != "total" { print $1, $3, ($5 == "invert") }' "$CHAIN_REPORT" > "$BUILD/chains.txt"
[ "$(wc -l < "$BUILD/chains.txt")" -eq $CHAIN_COUNT ] || fail "$CHAIN_REPORT does not list $CHAIN_COUNT chains"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The cell models' ifnone paths draw "sorry" notes from Icarus, which ignores
# specify blocks here anyway.
iverilog -g2012 -s scan_shift_tb -o "$BUILD/scan_shift.vvp" \
    tests/scan_shift/scan_shift_tb.sv "$NETLIST" "$BUILD/cells.v" "$BUILD/empty.v" $SRAM_MODELS \
    > "$BUILD/iverilog.log" 2>&1 || { grep -v "sorry: ifnone" "$BUILD/iverilog.log" | tail -20; fail "compile failed"; }

vvp -n "$BUILD/scan_shift.vvp" +chains="$BUILD/chains.txt" | tee "$BUILD/scan_shift.log" \
    || fail "simulation stopped"

tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/scan_shift.log" || true)
[ -n "$tally" ] || fail "simulation gave no result"
read -r passed _ failed _ <<< "$tally"
[ "$failed" -eq 0 ] || fail "$failed of $((passed + failed)) chain checks failed"
[ "$passed" -eq $((2 * CHAIN_COUNT)) ] || fail "$passed checks passed, $((2 * CHAIN_COUNT)) expected"
echo "scan_shift: pass"
