#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh
# Reset-use check of madoc_pal on its RTL
# ------------------------------------------------------------------------------
#
# Usage: tests/reset_use/run.sh [RTL_DIR]
# The files of rtl/files.f are read from RTL_DIR when it is given, so that
# another revision of the RTL can be checked without touching rtl/.

set -euo pipefail
RTL_DIR=$(realpath "${1:-$(dirname "$0")/../../rtl}")
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${RESET_USE_BUILD:-build/reset_use}

fail() {
    echo "reset_use: FAIL: $*"
    exit 1
}

mkdir -p "$BUILD"
rm -f "$BUILD"/*.json "$BUILD"/*.txt
command -v yosys >/dev/null || fail "yosys not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "ASAP7 libraries not found under $FLOW_HOME"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

sources=()
while read -r file; do
    [ -z "$file" ] && continue
    [[ $file == \#* ]] && continue
    path=$RTL_DIR/$(basename "$file")
    [ -f "$path" ] || fail "no such file: $path"
    sources+=("$path")
done < rtl/files.f

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

start=$SECONDS
if ! RESET_USE_BUILD=$BUILD RESET_USE_FILES="${sources[*]}" FLOW_HOME=$FLOW_HOME \
        yosys -q -l "$BUILD/yosys.log" -c tests/reset_use/netlist.tcl > /dev/null 2>&1; then
    grep -iE "error" "$BUILD/yosys.log" | head -n 20 || true
    fail "Yosys could not build the netlist, see $BUILD/yosys.log"
fi
echo "reset_use: netlist of $RTL_DIR in $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

status=0
python3 tests/reset_use/reset_use.py "$BUILD" tests/reset_use/allowed.toml > "$BUILD/report.txt" || status=$?
cat "$BUILD/report.txt"
echo "reset_use: $((SECONDS - start)) s in all"

[ "$status" -eq 0 ] || fail "see $BUILD/report.txt"
echo "reset_use: PASS"
