# path classes of the top: name, then report_checks options with their objects
set path_classes {
    "ras in"            {-from {[get_ports {ras_valid ras_data*}]}}
    "ras_ready out"     {-to {[get_ports ras_ready]}}
    "shd_ready in"      {-from {[get_ports shd_ready]}}
    "shd out"           {-to {[get_ports {shd_valid shd_data*}]}}
    "mem_req_ready in"  {-from {[get_ports mem_req_ready]}}
    "mem_rsp in"        {-from {[get_ports {mem_rsp_valid mem_rsp_data*}]}}
    "mem out"           {-to {[get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_len* mem_req_data* mem_rsp_ready}]}}
    "axi in"            {-from {[get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]}}
    "axi out"           {-to {[get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]}}
    "reset in"          {-from {[get_ports {rst_n axi_rst_n}]}}
    "scan in"           {-from {[get_ports scan_in*]}}
    "scan out"          {-to {[get_ports scan_out*]}}
    "top to slice"      {-from {[all_registers -clock clk]} -to {[get_cells u_slice*]}}
    "slice to top"      {-from {[get_cells u_slice*]} -to {[all_registers -clock clk]}}
    "queue read"        {-from {[get_cells *queue*u_macro]}}
    "queue write"       {-to {[get_cells *queue*u_macro]}}
    "axi registers"     {-from {[all_registers -clock axi_clk]} -to {[all_registers -clock axi_clk]}}
    "axi to core"       {-from {[all_registers -clock axi_clk]} -to {[all_registers -clock clk]}}
    "core to axi"       {-from {[all_registers -clock clk]} -to {[all_registers -clock axi_clk]}}
    "whole level"       {}
}
