# Takes from the top's SPEF the parasitics of every net that a slice output drives, so that the
# wires from the slices' outputs to the top are not extracted while the slices' own parasitics stay
# complete. With -v misname=1 the nets stay, and their slice pins get names that match no pin.
# The slice instances are found by name in the name map; a net is taken when its connections list
# a slice instance's pin of direction O.
/^\*NAME_MAP/ { in_map = 1 }
/^\*PORTS/ || /^\*D_NET/ { in_map = 0 }
in_map && $2 ~ /^u_slice[0-9]+$/ { slice[$1] = 1 }

/^\*D_NET/ { held = $0 "\n"; in_net = 1; taken = 0; split("", output); next }
in_net {
    held = held $0 "\n"
    if ($1 == "*I" && $3 == "O") {
        split($2, part, ":")
        if (part[1] in slice) { taken = 1; output[$2] = part[1] ":misnamed_" part[2] }
    }
    if ($1 == "*END") {
        if (!taken) {
            printf "%s", held
        } else if (misname) {
            count = split(held, lines, "\n")
            for (line = 1; line < count; line++) {
                text = lines[line]
                for (pin in output) {
                    while ((at = index(" " text " ", " " pin " ")) > 0) {
                        text = substr(text, 1, at - 1) output[pin] substr(text, at + length(pin))
                    }
                }
                print text
            }
        }
        changed += taken
        in_net = 0
    }
    next
}
{ print }
END {
    if (changed == 0) { print "top_spef_slice_outputs_cut: no net was changed" > "/dev/stderr"; exit 1 }
    print "top_spef_slice_outputs_cut: " changed " nets " (misname ? "misnamed" : "left out") > "/dev/stderr"
}
