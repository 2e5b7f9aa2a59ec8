# Keeps every net of the top's SPEF with its connections and capacitances, and takes out each
# resistor that reaches a slice instance's input pin, so that those pins are listed but no wire joins
# them to their driver. The resistors left are numbered again from 1. With -v only=u_slice0 the
# resistors to that slice's inputs alone are taken out.
# The slice instances are found by name in the name map; a pin is a slice input when the net's
# connections list it with direction I.
/^\*NAME_MAP/ { in_map = 1 }
/^\*PORTS/ || /^\*D_NET/ { in_map = 0 }
in_map && $2 ~ /^u_slice[0-9]+$/ && (only == "" || $2 == only) { slice[$1] = 1 }

/^\*D_NET/ { in_net = 1; in_res = 0; dropped = 0; split("", input) }
in_net && $1 == "*I" && $3 == "I" {
    split($2, part, ":")
    if (part[1] in slice) input[$2] = 1
}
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
    if (changed == 0) { print "top_spef_slice_inputs_unjoined: no net was changed" > "/dev/stderr"; exit 1 }
    print "top_spef_slice_inputs_unjoined: " changed " nets with the inputs of " (only == "" ? "every slice" : only) \
        " unjoined" > "/dev/stderr"
}
