#!/bin/sh
# copies of a placed DEF with spare cells, each broken in one way, on which the spare check must fail
# usage: tests/cases/spares_broken.sh DEF
set -e
def=$1
test -f "$def"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the north band's spare flop nearest the middle of the core, and its cluster
cluster=$(awk '$1 == "-" && $2 ~ /^spare_[0-9]+_flop_0$/ { print $2, $7, $8 }' "$def" |
    awk '{ key = $3 * 1000000 - ($2 > 114000 ? $2 - 114000 : 114000 - $2); if (NR == 1 || key > best) { best = key; name = $1 } }
        END { split(name, part, "_"); print part[2] }')
test -n "$cluster"
echo "cluster $cluster broken"

# the cluster moved 60 um east or west
awk -v prefix="spare_${cluster}_" '$1 == "-" && index($2, prefix) == 1 && $5 == "FIXED" {
        $7 = ($7 > 114000) ? $7 - 60000 : $7 + 60000
    } { print }' "$def" > "$work/moved.def"

# the spare flop cut from its chain
sed "s/( spare_${cluster}_flop_0 SI )//" "$def" > "$work/cut.def"

# a logic input taken off its tie
sed "s/( spare_${cluster}_nand2_0 A )//" "$def" > "$work/untied.def"

failed=0
for case in moved:spare_reach cut:spare_flop_chains untied:spare_ties; do
    copy=${case%%:*}
    rule=${case#*:}
    if python3 scripts/check_spares.py "$work/$copy.def" > "$work/$copy.log" 2>&1; then
        echo "$copy: the check passed"
        failed=1
    elif grep -q "^FAIL  $rule " "$work/$copy.log"; then
        echo "$copy: $(grep "^FAIL  $rule " "$work/$copy.log")"
    else
        echo "$copy: failed without $rule"
        tail -3 "$work/$copy.log"
        failed=1
    fi
done
exit $failed
