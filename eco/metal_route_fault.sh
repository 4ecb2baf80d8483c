#!/bin/sh
# deliberate test bug: damages the DEF of a metal-only ECO in place, for the frozen check to catch
#   wire  the first vertical M5 wire of a net outside the changed nets moves 48 nm east
#   cell  a buffer is added on the first changed net, on the place of that net's first cell
# usage: eco/metal_route_fault.sh wire|cell DEF CHANGED_NETS
set -e
kind=$1
def=$2
nets=$3

first=$(grep -v '^ *#' "$nets" | head -1)
cell=$(awk -v net="$first" '/^NETS /{ nets = 1 } nets && $1 == "-" && $2 == net { print $4; exit }' "$def")
place=$(awk -v cell="$cell" '/^COMPONENTS /{ components = 1 }
    components && $1 == "-" && $2 == cell {
        match($0, /\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/)
        print substr($0, RSTART, RLENGTH)
        exit
    }' "$def")

awk -v kind="$kind" -v nets="$nets" -v first="$first" -v place="$place" '
BEGIN {
    while ((getline name < nets) > 0) {
        changed[name] = 1
    }
}
/^NETS / { section = "NETS" }
/^END NETS/ { section = "" }
section == "NETS" && /^    - / { net = $2 }

kind == "cell" && /^COMPONENTS / {
    print "COMPONENTS " $2 + 1 " ;"
    print "    - eco_fault_buffer BUFx2_ASAP7_75t_R + PLACED " place " ;"
    next
}
kind == "cell" && section == "NETS" && /^    - / && net == first {
    sub(/ \+ USE/, " ( eco_fault_buffer A ) + USE")
}

kind == "wire" && !moved && section == "NETS" && !(net in changed) && $1 == "NEW" && $2 == "M5" && $8 == "*" {
    $4 = $4 + 48
    $0 = "      " $0
    moved = net
}

{ print }

END {
    if (kind == "wire") {
        print "metal_route_fault: moved an M5 wire of " (moved ? moved : "no net") > "/dev/stderr"
        exit !moved
    }
    print "metal_route_fault: added eco_fault_buffer at " place " on " first > "/dev/stderr"
    exit place == ""
}' "$def" > "$def.fault"
mv "$def.fault" "$def"
