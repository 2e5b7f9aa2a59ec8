# outline
set die_aspect 1.5
set spine_utilization 0.55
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
set strap_pitch 2.88
set mesh {M8 {0.8 12.0} M9 {1.6 8.0}}
set mesh_cut_pitch 0.114
set stack_cut_pitch 0.08
set pad_size 16.0
set pad_pitch 50.0

# scan
set scan_chains 4
set scan_first_port 16
set scan_enable scan_en
set scan_exclude {}
set scan_band 5.4

# placement
set place_density 0.70
set recovery_margin 40
