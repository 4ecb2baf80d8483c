#!/bin/bash
# four-state reset check in Poppy: tools/sim/reset_x_check.sh [rtl FOLDER] [netlist FILE]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${RESET_X_DIR:-build/verify/reset_x}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

checks=("$@")
if [ $# -eq 0 ]; then
  checks=(rtl rtl netlist build/flow/synth/ebro_xpe.v)
fi

run_one() {
  local kind=$1
  local source=$2
  local name
  local options=()
  name=$kind-$(echo "$source" | tr '/.' '__')
  mkdir -p "$out/$name"

  if [ "$kind" = rtl ]; then
    {
      echo "$source/xpe_pkg.sv"
      ls "$source"/*.sv | grep -v '/xpe_pkg.sv$'
      ls tb/models/*.v
    } > "$out/$name/files.f"
  else
    # the kit has Verilog models of its RVT cells only, and the LVT and SLVT cells have the same functions.
    # tap, fill and decap cells have no pins and are left out
    sed -e '/^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* .*();$/d' -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' \
      "$source" > "$out/$name/netlist.v"
    {
      echo "$out/$name/netlist.v"
      ls "$stdcell"/asap7sc7p5t_*_RVT_*.v
      echo tb/models/fakeram_256x128.v
      echo tb/models/fakeregfile_64x64.v
    } > "$out/$name/files.f"
    options=(-nospecify)
  fi
  echo scripts/reset_x_tb.sv >> "$out/$name/files.f"

  local start
  start=$(date +%s.%N)
  timeout 600 poppy sim -f "$out/$name/files.f" --top reset_x_tb --seed 1 --threads 1 --timescale 1ns/1ps \
    --cache "$out/cache" "${options[@]}" > "$out/$name/run.log" 2>&1
  local status=$?
  local verdict=FAIL
  if [ $status -eq 0 ] && grep -q '^RESET X PASS' "$out/$name/run.log"; then
    verdict=PASS
  fi
  printf '%-8s %-40s %s  exit %d  %.1f s\n' "$kind" "$source" "$verdict" "$status" \
    "$(echo "$(date +%s.%N) - $start" | bc)"
  grep -E '^(UNKNOWN|[0-9]+ checks)' "$out/$name/run.log"
  [ $verdict = PASS ]
}

failed=0
while [ ${#checks[@]} -ge 2 ]; do
  run_one "${checks[0]}" "${checks[1]}" || failed=1
  checks=("${checks[@]:2}")
done
exit $failed
