# the layout tool's own commands for edits of a routed design, by neutral names

# an edit session, opened before the edits; each round then places the changed cells, clearing only
# the fillers in their way, and routes and extracts the changed nets
proc open_edits {} {
    follow_edits
}

proc route_edits {rules} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
