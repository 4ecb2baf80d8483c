#!/bin/sh
# makes the folder of the base layout with spare cells: the grade's folder (grade/root.sh), with the grade's
# settings as grade_settings.tcl and the spare configuration's scripts standing in for those of the same name.
# usage: spares/root.sh ROOT NETLIST
set -e
root=$1
grade/root.sh "$@"
here=$(pwd)
ln -sfn "$here/grade/flow/settings.tcl" "$root/flow/grade_settings.tcl"
ln -sfn "$here/eco" "$root/eco"
ln -sfn "$here/tests" "$root/tests"
for file in spares/flow/*.tcl; do
    ln -sfn "$here/$file" "$root/flow/$(basename "$file")"
done
