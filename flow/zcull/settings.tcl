# outline
set die_aspect 1.5
set spine_utilization 0.58
set slice_channel 8.0
set slice_grid 0.048
set row_margin 0.54

# slices north-west, north-east, south-west and south-east, in instance name order
set slice_master zcull_slice
set slice_orientations {R0 MY MX R180}

# queue macros
set queue_master fakeregfile_128x64
set input_queue_pattern *input_queue*
set output_queue_pattern *output_queue*
set queue_gap 8.0
set queue_edge_gap 1.0
set macro_halo_x 2.0
set macro_halo_y 0.54

# pins
set edge_hor_layers {M4 M6}
set edge_ver_layers {M5 M7}
set clock_port clk
set clock_layer M7
set south_pin_pitch 0.2

# rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 14
set signal_layers M2-M7
set clock_layers M2-M7

# grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
# each queue macro's current is drawn at one point of its supply stripes, and reaches the mesh within
# the top's share of the drop only over M5 straps at half the slice's pitch
set strap_pitch 1.44
# a slice's current reaches its M5 straps through the stacks under M8, so over the slices M8 runs
# every 4 um a rail, which puts a stack of each rail within 2 um of any point of a strap; 1.0 um is
# the widest M8 that keeps the 1.0 um spacing of wide metal there, and 2.8 um the widest M9 at an
# 8 um pitch; each layer's first strap is centred a quarter pitch in, clear of the south pins
set mesh {M8 {1.0 4.0 1.0} M9 {2.8 8.0 2.0}}
# the spine keeps a stack every 8 um a rail, as M6 is its only horizontal layer over the input queue
set spine_stack_pitch 8.0
set mesh_cut_pitch 0.114
set stack_cut_pitch 0.08
# eight rows of cuts keep a stack's landing on M6 under M6's widest vertical extent of 0.64 um
set stack_rows 8
set pad_size 16.0
set pad_pitch 50.0

# scan
set scan_chains 4
set scan_first_port 16
set scan_enable scan_en
set test_enable test_mode
set scan_exclude {}
set scan_band 5.4

# placement
set place_density 0.70
set held_port_nets 1
set clock_ports {clk axi_clk}
set recovery_margin 40

# clock tree
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_delay_buffer BUFx2_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set tree_layers M6-M7
set tree_match 0.5
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_leaf_span 20
set axi_clock_port axi_clk
# At 5 ps a scan link from a core register to a register interface register, whose clock comes
# 24 ps later at FF, ended 0.4 ps short after routing and 1.5 ps short in sign-off (1.2 GHz build);
# 10 ps covers what routing and extraction take from the repair's figure.
set hold_margin 10
set reset_ports {rst_n clk axi_rst_n axi_clk}

# routing
set route_clock_layers M6-M7
# M6 is the only horizontal layer over the input queue, where the rasterizer's data enters the
# spine, so it keeps nearly all its tracks
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.05 M7 0.2}
set route_setup_floor -18.0
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# spares
set spare_pitch 24.0
set spare_min_cells 200
set spare_reach 24.0

# revision field
set field_instance u_registers.u_revision_field
set field_bits 4
set field_ports {axi_rdata[0] axi_rdata[1] axi_rdata[2] axi_rdata[3]}
set field_registers u_registers.axi_rdata
# end-to-end space of each layer, between a track's end and the pad at its unused end: M4 to M7 keep
# 0.048 um clear beyond a line end
set field_end_space {M2 0.031 M3 0.031 M4 0.048 M5 0.048 M6 0.048 M7 0.048}
# pads at the unused ends are drawn long enough for each layer's minimum area
set field_pad_length {M2 0.054 M3 0.054 M4 0.096 M5 0.096 M6 0.072 M7 0.072}
set field_via_enclosure 0.005
# the obstructions over a ladder leave this much room around its own shapes, which is the space to a
# wide shape on M4 to M7
set field_obstruction_space {M2 0.036 M3 0.036 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
# M5 wider than 0.025 um needs 0.072 um of space, and the straps are 0.12 um
set field_strap_clearance 0.072
set field_keepout 0.162
