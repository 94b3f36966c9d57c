#!/usr/bin/env bash
# ============================================================================
# bench_random_init.sh    bench runs from random register states
# ============================================================================
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: bench_random_init.sh WORK_DIR" >&2
  exit 2
fi
work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIM:?the simulator command}" "${SIM_RANDOM_INIT:?the random start options, @SEED@ for the seed}"
: "${CELL_MODELS:?the cell model file}" "${BENCH_SEEDS:?the seeds}"
design_json=${DESIGN_JSON:-$root/design.json}
jobs=${BENCH_JOBS:-1}

if [ ! -r "$CELL_MODELS" ]; then
  echo "bench-random-init: FAIL, cannot read $CELL_MODELS"
  exit 1
fi
mkdir -p "$work"

# ---------------------------------------------------------------- design.json
design_value() {
  python3 - "$design_json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "sources":
    print("\n".join(design["files"] + design["bench"]["files"]))
else:
    value = design["bench"][key]
    print("\n".join(value) if isinstance(value, list) else value)
EOF
}

top=$(design_value top) || { echo "bench-random-init: FAIL, no bench in $design_json"; exit 1; }
period=$(design_value period)
mapfile -t runs < <(design_value plusargs)
mapfile -t sources < <(design_value sources)
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench-random-init: FAIL, no bench runs in $design_json"
  exit 1
fi

# Macro models go ahead of the bench
sources=(${BENCH_MODELS:-} "${sources[@]}")

# ---------------------------------------------------------------- runs
run_name() {
  echo "$1" | tr -d '+' | tr ' ' ','
}

run_one() {
  local plusargs=$1 seed=$2 log
  log=$work/$(run_name "$plusargs").seed$seed.log
  # shellcheck disable=SC2086
  (cd "$root" && $SIM ${SIM_RTL_FLAGS:-} ${SIM_RANDOM_INIT//@SEED@/$seed} "${sources[@]}" \
     ${SIM_LIBRARY_FLAG:-} "$CELL_MODELS" ${SIM_TOP_FLAG:---top} "$top" $plusargs +period_ns=$period) \
     > "$log" 2>&1
  echo $? > "$log.status"
}

for plusargs in "${runs[@]}"; do
  for seed in $BENCH_SEEDS; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_one "$plusargs" "$seed" &
  done
done
wait

# ---------------------------------------------------------------- verdict
# As in the sign-off: exit 0, BENCH PASS on the last line, no BENCH FAIL
count=0
failed=0
for plusargs in "${runs[@]}"; do
  for seed in $BENCH_SEEDS; do
    name=$(run_name "$plusargs")
    log=$work/$name.seed$seed.log
    status=$(cat "$log.status" 2>/dev/null || echo none)
    count=$((count + 1))
    if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS  $name, seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL  $name, seed $seed, exit $status: $(grep -m 1 '^ERROR\|BENCH FAIL\|: error' "$log")"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "bench-random-init: FAIL, $failed of $count runs, logs in $work"
  exit 1
fi
echo "bench-random-init: PASS, $count runs"
