#!/bin/bash
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
number=$1
shift
threads=${THREADS:-4}
budget=${BUDGET_S:-1500}

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p build/mutants
out=$(realpath build)/mutants/$number
rm -rf "$out"
mkdir -p "$out/in/golden" "$out/in/mutant"

case $number in
  98)
    source_file=rtl/xpe_flush.sv
    line=81
    before="\& ((step == STEP_COPY) | (step == STEP_FINISH));"
    after="\& 1'b1;"
    top=xpe_flush
    clocks="['clk']"
    reset="{rst: 1}"
    constants="{scan_en: 0}"
    ;;
  *)
    echo "no proof set up for mutant $number"
    exit 1
    ;;
esac

# mutated copy, exactly one line changed
cp "$source_file" "$out/in/golden/"
sed "${line}s/$before/$after/" "$source_file" > "$out/in/mutant/$(basename "$source_file")"
changed=$(diff "$source_file" "$out/in/mutant/$(basename "$source_file")" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "mutant $number: $changed lines changed in $source_file, expected 1"
  exit 1
fi
diff "$source_file" "$out/in/mutant/$(basename "$source_file")" || true

sources=(rtl/xpe_pkg.sv rtl/xpe_clock_gate.sv)
lib_flags=()
for library in "$@"; do
  lib_flags+=(--lib "$library")
done

gatesyn ref --top "$top" "${lib_flags[@]}" -o "$out/in/ref.v" "${sources[@]}" "$out/in/golden/$(basename "$source_file")" \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# the mutated copy is synthesized as the project's synthesis does it, registers kept by name and polarity
cat > "$out/synth.tcl" <<EOF
set_thread_count $threads
foreach library {$*} {
    read_liberty \$library
}
read_rtl -top $top {${sources[*]} $out/in/mutant/$(basename "$source_file")}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -stages $out/in/stages
write_netlist $out/in/net.v
EOF
gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }

libraries=$(printf "'%s', " "$@")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: $clocks
reset: $reset
reset_cycles: 4
control_rule: off
constants: $constants
unset_registers: coupled
no_guess: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
EOF

status=0
(cd "$out" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
tail -1 "$out/eqcheck.log"
if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$out/eqcheck.log"; then
  echo "mutant $number: not proved (exit $status)"
  exit 1
fi
echo "mutant $number: proved equal to the RTL"
