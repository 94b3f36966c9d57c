#!/usr/bin/env bash
# ============================================================================
# power_ratios.sh    bench activity of a netlist, then power by run
# ============================================================================
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: power_ratios.sh DATABASE NETLIST WORK_DIR" >&2
  exit 2
fi
database=$1
netlist=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIM:?the simulator command}" "${PNR:?the place-and-route command}" "${CELL_MODELS:?the cell model file}"
: "${POWER_SDC:=$root/constraints/fayette_lin_func.sdc}"

fail() {
  echo "power_ratios: FAIL, $*"
  exit 1
}

for file in "$database" "$netlist" "$CELL_MODELS" "$POWER_SDC"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
models=$(cd "$(dirname "$CELL_MODELS")" && pwd)/$(basename "$CELL_MODELS")
# BENCH_ROOT holds the bench of a patched release, else the project's own.
# POWER_BENCH_ARGS may set the bench's clock period (+period_ns=...).
# SRAM_MODEL names the SRAM macro's model if not the 256x64 one.
bench=${BENCH_ROOT:-$root}
design=("$bench/rtl/fayette_lin_pkg.sv" "$bench/tb/fayette_lin_tb.sv" "$netlist"
        "${SRAM_MODEL:-$bench/tb/fakeram_256x64.sv}" "${SIM_LIBRARY_FLAG:?}" "$models")

# The bench reads its cases from the project's root
cd "$root"

# ---------------------------------------------------------------- activity
# A first run finds the window that the bench reports, and a second run
# dumps the netlist's nets over that window alone
for run in workload quarter_load idle; do
  case $run in
    idle) figures="idle_from_ns idle_to_ns" ;;
    *)    figures="steady_from_ns steady_to_ns" ;;
  esac

  $SIM ${SIM_NETLIST_FLAGS:-} "${design[@]}" "${SIM_TOP_FLAG:?}" fayette_lin_tb "+test=$run" ${POWER_BENCH_ARGS:-} > "$work/$run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/$run.log")" != "BENCH PASS" ]; then
    tail -n 10 "$work/$run.log"
    fail "the $run run of the bench did not pass on $netlist"
  fi
  read -r from_ns to_ns < <(awk -v from="${figures% *}" -v to="${figures#* }" \
    '$1 == "FIGURE" && $2 == from {f = $3} $1 == "FIGURE" && $2 == to {t = $3} END {print f, t}' "$work/$run.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the $run run printed no $figures"

  rm -f "$work/$run.vcd"
  $SIM ${SIM_NETLIST_FLAGS:-} "${design[@]}" "$bench/tests/power_window_tb.sv" "${SIM_TOP_FLAG:?}" power_window_tb \
    "+test=$run" ${POWER_BENCH_ARGS:-} "+vcd=$work/$run.vcd" "+from_ns=$from_ns" "+to_ns=$to_ns" > "$work/${run}_dump.log" 2>&1
  grep -q "^power_window: " "$work/${run}_dump.log" && [ -s "$work/$run.vcd" ] \
    || { tail -n 10 "$work/${run}_dump.log"; fail "no dump of the $run run"; }
  echo "power_ratios: $run window $from_ns to $to_ns ns, $(du -h "$work/$run.vcd" | cut -f1) of dump"
done

# ---------------------------------------------------------------- power
POWER_DB=$database POWER_SDC=$POWER_SDC POWER_VCD_DIR=$work POWER_SCOPE=power_window_tb/bench/dut \
  $PNR -exit -no_splash "$root/scripts/power_ratios.tcl" > "$work/power_ratios.log" 2>&1
status=$?
sed -n '/^power_ratios: /p;/^  /p;/^pass /p;/^FAIL /p' "$work/power_ratios.log"
exit $status
