#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh    four-state reset run of a netlist
# ============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: reset_xcheck.sh NETLIST WORK_DIR" >&2
  exit 2
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIM:?the simulator command}" "${CELL_MODELS:?the cell model file}"

for file in "$netlist" "$CELL_MODELS"; do
  if [ ! -r "$file" ]; then
    echo "reset_xcheck: FAIL, cannot read $file"
    exit 1
  fi
done
mkdir -p "$work"
log=$work/reset_xcheck.log

# ---------------------------------------------------------------- run
# SRAM_MODEL names the SRAM macro's model if not the 256x64 one
$SIM ${SIM_NETLIST_FLAGS:-} "$root/rtl/fayette_lin_pkg.sv" "$root/tests/reset_xcheck_tb.sv" \
  "$netlist" "${SRAM_MODEL:-$root/tb/fakeram_256x64.sv}" "${SIM_LIBRARY_FLAG:?}" "$CELL_MODELS" "${SIM_TOP_FLAG:?}" reset_xcheck_tb > "$log" 2>&1
status=$?

# ---------------------------------------------------------------- verdict
grep "^reset_xcheck:" "$log"
if [ $status -ne 0 ] || ! grep -q "^reset_xcheck: PASS" "$log"; then
  grep -q "^reset_xcheck: FAIL" "$log" || { tail -n 20 "$log"; echo "reset_xcheck: FAIL, the run ended with $status"; }
  exit 1
fi
