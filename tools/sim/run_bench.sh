#!/bin/bash
set -u

# BENCH_ROOT names another source tree of the same layout, such as a patched copy
root=$(cd "${BENCH_ROOT:-$(dirname "$0")/../..}" && pwd) || exit 1
cd "$root" || exit 1
out=build/bench/poppy
jobs=${JOBS:-4}
period=${PERIOD_NS:-1}
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

runs=(
  "+test=workload"
  "+test=banks"
  "+test=stripes"
  "+test=scoreboard"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=nand_reset"
  "+test=csr"
  "+test=readret"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# package first, then units, models, reference model and bench
{
  echo rtl/xpe_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/xpe_pkg.sv$'
  ls tb/models/*.v
  echo model/xpe_ref_model.sv
  ls tb/*.sv
} > "$out/files.f"

run_one() {
  local plusargs=$1
  local name
  local seed
  local start
  local status
  local verdict
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top ebro_xpe_tb --seed "${seed:-1}" --threads 1 \
    --timescale 1ns/1ps --cache "$out/cache" $plusargs "+period_ns=$period" \
    > "$out/logs/$name.log" 2>&1
  status=$?
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$out/logs/$name.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL' "$out/logs/$name.log"; then
    verdict=PASS
  fi
  printf '%-24s %s  exit %d  %.1f s\n' "$plusargs" "$verdict" "$status" \
    "$(echo "$(date +%s.%N) - $start" | bc)"
}

# the cache is filled once, then runs go side by side
run_one "${runs[0]}" > "$out/summary.txt"
for plusargs in "${runs[@]:1}"; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  run_one "$plusargs" >> "$out/summary.txt" &
done
wait

cat "$out/summary.txt"
grep -h '^FIGURE' "$out"/logs/*.log
! grep -q ' FAIL ' "$out/summary.txt"
