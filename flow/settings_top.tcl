# FLOORPLAN
set channel_um 10.0
set west_margin_um 10.0
set band_margin_um 10.0
set band_utilization 0.45
set sram_gap_um 4.0
set macro_halo_um 2.0
set tap_distance_um 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# SCAN
set scan_chains 5
set unscanned_clocks {tck}

# PLACEMENT
set place_density 0.55
set min_signal_layer M2
set max_signal_layer M7
set setup_margin_ps 20
