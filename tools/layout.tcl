# the layout tool's own commands that the flow calls by neutral names

# nets kept to a layer range, and to one length within a tolerance when one is given
proc keep_routes {nets layers {tolerance ""}} {
    set_net_routing -layers $layers $nets
    if {$tolerance ne ""} {
        set_net_routing -match_length $tolerance $nets
    }
}

# repairs leave the edges of nets into and over hardened blocks to their drivers, since no limit asks
# for sharper ones and buffering them all crowds the spine
proc keep_block_edges {} {
    set_signoff_parts -noise_cures 0
}
