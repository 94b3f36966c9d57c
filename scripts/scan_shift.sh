#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    shift run through every scan chain of a netlist
# ============================================================================
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_LIST WORK_DIR" >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIM:?the simulator command}" "${CELL_MODELS:?the cell model file}"

for file in "$netlist" "$chains" "$CELL_MODELS"; do
  if [ ! -r "$file" ]; then
    echo "scan_shift: FAIL, cannot read $file"
    exit 1
  fi
done
if ! grep -q "SDFH" "$netlist"; then
  echo "scan_shift: FAIL, $netlist has no scan flops"
  exit 1
fi
mkdir -p "$work"
log=$work/scan_shift.log

# ---------------------------------------------------------------- run
# SRAM_MODEL names the SRAM macro's model if not the 256x64 one
$SIM ${SIM_NETLIST_FLAGS:-} "$root/rtl/fayette_lin_pkg.sv" "$root/tests/scan_shift_tb.sv" \
  "$netlist" "${SRAM_MODEL:-$root/tb/fakeram_256x64.sv}" "${SIM_LIBRARY_FLAG:?}" "$CELL_MODELS" "${SIM_TOP_FLAG:?}" scan_shift_tb \
  "+chains=$chains" > "$log" 2>&1
status=$?

# ---------------------------------------------------------------- verdict
grep "^scan_shift:" "$log"
if [ $status -ne 0 ] || ! grep -q "^scan_shift: PASS" "$log"; then
  grep -q "^scan_shift: FAIL" "$log" || { tail -n 20 "$log"; echo "scan_shift: FAIL, the run ended with $status"; }
  exit 1
fi
