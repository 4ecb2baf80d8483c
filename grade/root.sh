#!/bin/sh
# makes the folder in which the grade's layout runs: the flow's scripts, each replaced by the grade's script
# of the same name where there is one, the flow's own settings as base_settings.tcl, the constraints, project
# scripts and tool files as they are, and the netlist of revision 1.1 as synthesized for 1.0.
# usage: grade/root.sh ROOT NETLIST
set -e
root=$1
netlist=$2
here=$(pwd)
mkdir -p "$root/flow" "$root/build/flow/synth"
for file in flow/*.tcl flow/*.mk; do
    ln -sfn "$here/$file" "$root/$file"
done
ln -sfn "$here/flow/settings.tcl" "$root/flow/base_settings.tcl"
for file in grade/flow/*.tcl; do
    ln -sfn "$here/$file" "$root/flow/$(basename "$file")"
done
for folder in constraints scripts tools tb; do
    ln -sfn "$here/$folder" "$root/$folder"
done
cmp -s "$netlist" "$root/build/flow/synth/ebro_xpe.v" || cp "$netlist" "$root/build/flow/synth/ebro_xpe.v"
rm -rf "$root/build/flow/synth/stages"
cp -r "$(dirname "$netlist")/stages" "$root/build/flow/synth/stages"
