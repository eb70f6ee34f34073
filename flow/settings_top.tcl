# FLOORPLAN
set channel_um 10.0
set west_margin_um 10.0
set band_margin_um 10.0
set band_utilization 0.45
set sram_gap_um 4.0
set link_fence_um 12.0
set macro_halo_um 2.0
set tap_distance_um 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9
set m7_strap_pitch_um 5.376

# SCAN
set scan_chains 5
set unscanned_clocks {tck}

# PLACEMENT
# The partitions' abstracts leave only M7 over them, and the placer's congestion estimate
# then inflated the band's cells by 24% and diverged (GPL-0307). Global routing judges the
# channels instead.
set place_routability_driven 0
set place_density 0.55
set min_signal_layer M2
set max_signal_layer M7
set setup_margin_ps 20
set partition_repeater BUFx4_ASAP7_75t_R

# ROUTING
set min_clock_layer M4
# With M7 as its top layer, the global router copies the partitions' M6 obstruction onto
# M7 and leaves no M7 over them. Its stack therefore ends at M8, which gets no capacity.
# M7 is not derated, because the router already halves M7 over the partitions' M6.
set global_route_top_layer M8
set partition_master iqt_carrier
set partition_edge_blockage_um 0.6
set routing_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0 M8 1.0}
set route_setup_margin_ps 10
set hold_margin_ps 10
set route_hold_parasitics placement
# Flat timing of release run 2 read hold -3.3 ps at SS from u_carrier0/st_rdata[95], where
# sign-off of the top read +11.0 ps through the partition's view: the view's single arc
# delay is the late one. Taken at 0.90 early instead of 0.95, the view gave -3.5 ps.
set partition_early_derate 0.90
# The long configuration paths behind a partition input hold about 400 ps of logic and
# 160 ps of clock tree against a scalar setup of 256 ps, so flat timing adds about
# 0.05 x 560 = 28 ps, or 11% of the check.
set partition_check_derate 1.12
# With cells added, the ECO stage routes the whole top again (about 40 minutes), since
# the detailed router did not keep its old wires around new guides.
set eco_repair 1
# Sign-off of top run 24 read the solver's product path 4.9 ps short of setup, so the ECO
# repair keeps 10 ps of setup. Its hold repair keeps the level's 10 ps: at 14 ps and 20 ps
# it reached its 5% buffer limit (about 2,190 buffers) and stopped.
set eco_setup_margin_ps 10
# The repeaters at the south row's pins drive crossings of about 100 um, and sign-off read
# slews up to 459 ps on their inputs, so the ECO repairs slew on the extraction first.
set eco_repair_design 1
# Release run 3's reroute left the scan-enable net into the statistics read's gate copies
# (58 pins, a BUFx24 already in L) at 327 ps at FF against 320, so the ECO repairs slew
# with 20% to spare. Nets from the channel repeaters east of x 210 um detour up the
# partitions' east edge on M2 and M3 (about 130 um), where a reroute can add 100 ps, and
# the ECO sizes their drivers up rather than cutting them (eco.tcl).
set eco_slew_margin_pct 20
# Top run 44 ended 9.6 ps short of setup on an adder chain from the projection's basis
# register, all LVT already, whose launch and capture clocks part at the tree's eighth
# level. The ECO may move such a capture register to a leaf up to 10 um away.
set eco_skew_reach_um 10
# Shift mode times the reset ports into their synchronizers with no input delay, and the
# flow repairs func only, where both resets are asynchronous. Sign-off of top run 24 read
# shift hold -21.6 ps at FF there, so each first stage gets four buffers ahead of it.
set eco_delay_loads {{u_rstsync_core.stage1$_DFF_P_/D} 4 {u_rstsync_cfg.stage1$_DFF_P_/D} 4}
set eco_delay_cell BUFx2_ASAP7_75t_R
# Threshold swaps after the ECO work on its extraction, which reads as sign-off does, so
# they keep only a few ps. Release run 10 ended with hold at -3.1 ps, and swaps that
# stopped at 2 ps left the top at +2.5 ps.
set swap_setup_margin_ps 3
set swap_hold_margin_ps 5

# CLOCK TREE
# Clock buffers and inverters stand only on slots that the floorplan keeps free: 49 sites
# (2.646 um) apart on every 19th row (5.13 um). A 10 um square at any position then meets
# at most four slot columns and two slot rows, eight slots in all. The density limit is
# about 8.2 on the top's 800 clock cells but below 8 on the tree alone before its pads,
# so a slot whose block of 4 x 2 slots would hold more than 7 counts 5 um further away. A
# placeholder as wide as the widest clock cell (BUFx16f) holds each slot until a clock
# cell takes it.
set clock_slot_sites 49
set clock_slot_rows 19
set clock_slot_cell DECAPx10_ASAP7_75t_R
set clock_slot_target 7
set clock_slot_penalty_um 5
# Leaves stand on a 5 um lattice, where a 10 um square holds at most four of them.
set clock_leaf_pitch_um {clk_core 5.0 clk_cfg 10.0 tck 10.0}
# A clk_cfg leaf over the AXI slave's job table drove 60 registers on a BUFx16f at 60.5 ps
# of slew at TT. No leaf takes more than 40. At 30, two lattice tiles at the east end
# with 31 and 32 registers were split, and their four leaves stood in one square.
set clock_leaf_sinks 40
# Each driver is sized for about 28 ps at SS whatever its load (BUFx4 at 3 fF, BUFx8 at
# 7 fF, BUFx12 at 14 fF), so that a leaf of one register no longer runs 13 ps ahead of a
# leaf of fifteen and needs no pad.
set clock_buffer_loads_ff {BUFx4_ASAP7_75t_L 3 BUFx8_ASAP7_75t_L 7 BUFx12_ASAP7_75t_L 14 BUFx16f_ASAP7_75t_L 80}
set clock_tree_fanout 8
set clock_branch_fanout 2
set clock_group_span_um 40
set clock_segment_um 100
# The band holds 95% of the clock buffers on 68% of the placeable area, so a square there
# may hold only about 1.4 times the band's own mean. A clock cell therefore takes a slot
# up to 20 um from its point, and further only where every slot in reach is taken.
set clock_spread_um 20
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_sinks 12
set clock_gate_span_um 20
# A pad is one BUFx4 of about 30 ps at SS. A lag over 15 ps gets a pad, except that a lag
# under 22 ps is left where no slot at the target is in reach.
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_reach_um 20
set clock_pad_ps 30
set clock_balance_ps 15
set clock_optional_pad_ps 22
