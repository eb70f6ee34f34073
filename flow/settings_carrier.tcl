# FLOORPLAN
set core_utilization 0.54
set aspect_ratio 1.3
set sram_channel_um 10.0
set macro_halo_um 2.0
set tap_distance_um 25
set west_pin_layer M4
set north_pin_layer M5
set supply_pin_layer M6

# SCAN
set scan_chains 4
set unscanned_clocks {}

# PLACEMENT
set place_density 0.62
set min_signal_layer M2
set max_signal_layer M5
set setup_margin_ps 20
