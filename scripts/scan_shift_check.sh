#!/bin/bash
# scan shift through every chain: scripts/scan_shift_check.sh [placed DEF or netlist]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
input=${1:-build/flow/place/ebro_xpe.def}
out=${SCAN_CHECK_DIR:-build/verify/scan}
threads=${THREADS:-4}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# netlist of the placed design
if [[ $input == *.def ]]; then
  cat > "$out/write_netlist.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $input
write_verilog $out/placed.v
EOF
  openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  input=$out/placed.v
fi

# tap, fill and decap cells have no pins and no model
grep -v -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^(]*\(\);' "$input" > "$out/netlist.v"

# clock gates of other sizes and thresholds behave as the modelled one
for cell in $(grep -o -E '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$out/netlist.v" | sort -u | grep -v 'ICGx1_ASAP7_75t_R$'); do
  echo "module $cell (output GCLK, input ENA, input SE, input CLK);"
  echo "  ICGx1_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  echo "endmodule"
done > "$out/clock_gates.v"

# chains traced through the netlist
python3 scripts/scan_chains.py "$out/netlist.v" "$out/chains.txt" "$out/chains.svh"

# cell models from the slow-corner Liberty, clock gates from the testbench's model
libraries=()
for vt in L R SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=(-p "read_liberty -ignore_miss_func $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)")
  done
done
yosys -q "${libraries[@]}" -p "write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# shift simulation
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-UNOPTFLAT \
  --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" -o scan_shift -j "$threads" \
  scripts/scan_shift_tb.sv "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/scan_shift" +verilator+rand+reset+2 | tee "$out/shift.log"
grep -q '^SCAN SHIFT PASS' "$out/shift.log"
