# path classes of the slice: name, then report_checks options with their objects
set path_classes {
    "state loop"        {-to {[get_cells {u_plane_update.result_state* u_plane_update.update_mask*}]}}
    "forward"           {-to {[get_cells u_plane_update.forward_*]}}
    "macro read"        {-from {[get_cells *u_macro]}}
    "macro write"       {-to {[get_cells *u_macro]}}
    "req in"            {-from {[get_ports {req_valid req_kind* req_tile* req_coverage* req_zmin* req_zmax* req_func* req_tag*}]}}
    "req_ready out"     {-to {[get_ports req_ready]}}
    "rsp out"           {-to {[get_ports rsp_*]}}
    "spill in"          {-from {[get_ports {spill_valid spill_addr*}]}}
    "spill out"         {-to {[get_ports spill_data*]}}
    "fill in"           {-from {[get_ports fill_*]}}
    "bin in"            {-from {[get_ports {bin_clear bin_clear_lo* bin_clear_hi* bin_cull_enable}]}}
    "bin_busy out"      {-to {[get_ports bin_busy]}}
    "rst_n in"          {-from {[get_ports rst_n]}}
    "scan in"           {-from {[get_ports scan_in*]}}
    "scan out"          {-to {[get_ports scan_out*]}}
    "whole level"       {}
}
