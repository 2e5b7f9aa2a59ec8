# outline
set utilization 0.56
set outline {}
set die_aspect 1.5
set spine_width 36.0
set slice_channel 8.0
set row_margin 0.54
set height_step 2.16
set height_offset 1.08
set width_step 0.432
set width_offset 0.216

# macros
set macro_orientation MY
set macro_halo 2.0
set macro_channel 11.0
set macro_grid 0.432
set channel_density 30

# pins
set pin_layer M4
set pin_span 0.6
set clock_port clk
set clock_layer M5

# rows, taps and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 14
set signal_layers M2-M5
set clock_layers M4-M5

# grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88

# scan
set scan_chains 4
set scan_enable scan_en
set scan_exclude {}
set scan_band 5.4

# placement
set place_density 0.70
set recovery_margin 40

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_leaf_span 20
set hold_margin 10

# routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3}
# global routes read 20 to 45 ps slower than extraction on this kit, so 2% of the period is left to the router
set route_setup_floor -18.0
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# spares
set spare_pitch 20.0
set spare_min_cells 200
set spare_reach 20.0
