# Keeps every net of the slice's SPEF with its connections and capacitances, and takes out each
# resistor that reaches one of the slice's input ports, so that those ports are listed but no wire
# joins them to their loads. The resistors left are numbered again from 1. A port is an input when
# the net's connections list it with direction I.
/^\*D_NET/ { in_net = 1; in_res = 0; dropped = 0; split("", input) }
in_net && $1 == "*P" && $3 == "I" { input[$2] = 1 }
in_net && $1 == "*RES" { in_res = 1; kept = 0; print; next }
in_net && $1 == "*END" {
    if (dropped) changed++
    in_net = 0; in_res = 0
}
in_res && $1 ~ /^[0-9]+$/ {
    if (($2 in input) || ($3 in input)) { dropped++; next }
    if ($1 != ++kept) sub(/^[0-9]+/, kept)
}
{ print }
END {
    if (changed == 0) { print "slice_spef_inputs_unjoined: no net was changed" > "/dev/stderr"; exit 1 }
    print "slice_spef_inputs_unjoined: " changed " nets with the slice's input ports unjoined" > "/dev/stderr"
}
