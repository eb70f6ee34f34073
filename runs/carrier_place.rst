Partition placement
===================

The partition ``iqt_carrier`` was taken from the scan netlist through floorplan, timing-driven
global placement, scan stitching, electrical and setup repair and detailed placement
(``make place-carrier``). Timing is judged at SS with estimated parasitics, ideal clocks,
scan flops, clock gates, OCV derates and uncertainty in. Hold is reported at FF only, since
the tree is not built yet.

Floorplan
---------

The current RTL (``SUBBANDS = 8``) gives 28,496 instances after placement, against the
planned 25,000. Cells after the scan swap and both SRAMs take 4,660.6 um2, so at 54%
utilization and 1.3:1 the core is 105.894 x 81.540 um, and the die is 108.054 x 83.700 um
with a margin of four rows. This is 4% larger than the first estimate of 104 x 80 um.

* The power SRAM (R0) is flush with the south-east corner of the core and the cross SRAM
  (MY) stands 10 um to its west, so that both pin edges face the channel.
* The samples enter on the west edge (M4) between 30% and 70% of the height. Every other
  pin is on the north edge (M5), grouped from west to east as control and test, the sent
  stream, the received stream and the statistics port.
* M5 straps are doubled over the middle 30% of the width and over the SRAM columns, and M6
  straps are doubled over the 42 um SRAM band. The M6 straps are the block pins.

Trials
------

We needed four runs to reach the target.

1. The worst path started at ``cfg_shift[1]``. The port was not buffered, so the kit's
   BUFx2 driver saw 27.7 fF and the pin slew was 226 ps. We added ``buffer_ports``.
2. With ``scan_en`` held by case analysis, repair saw no slew on its 3,393 loads and left the
   net unbuffered (48 ns slew). Leaving it free in the flow made the SE pins 1 GHz endpoints,
   and repair built a chain of 30 buffers for a path that never switches at speed. The flow
   now reads the SDC with ``flow_test_free`` set, which frees ``scan_en`` and ``test_mode`` for
   the buffer tree and false-paths their setup. Sign-off still holds them by case analysis.
3. ``cfg_win_frames`` reaches ``u_ctrl.frame`` through a decrement and compare, with no
   register inside the partition, and missed by 106 ps against a 600 ps outside share.
   Because the configuration comes from one register bank in the band, its outside share
   was set to 350 ps.
4. The fourth run met timing.

::

   Startpoint: cfg_win_frames[2] (input port clocked by clk_core)
   Endpoint: u_ctrl.frame[4]$_SDFFE_PP0P_
                      600.0  600.0 v input external delay
                            1047.2   data arrival time
                            -105.8   slack (VIOLATED)

============  ==========  ==========  ==============  ===============
Run           WNS (ps)    TNS (ns)    hold FF (ps)    worst endpoint
============  ==========  ==========  ==============  ===============
1             -95.8       -6.31       -9.4            u_accum.term_cross_q[2]
2             -1240.6     -2577.1     1.8             u_accum.g_bin[2].stored_cross_q[11]/SE
3             -105.8      -2.27       1.8             u_ctrl.frame[4]
4             +21.2       0.00        -3.8            u_xcorr.own_q_received_i[62]
============  ==========  ==========  ==============  ===============

Runs 1 and 2 were on the RTL at ``SUBBANDS = 16`` (33,835 cells after synthesis), runs 3
and 4 at 8. Repair used a setup margin of 20 ps.

Result
------

=========================  ======================================================
Instances                  28,496 (3,393 scan flops, 4 chains of 849, 849, 849, 846)
Die                        108.054 x 83.700 um
Utilization                55.9% after repair (54.0% at the floorplan)
WNS, TNS at SS             +21.2 ps, 0 ps
Hold at FF                 -3.8 ps, ideal clocks
Global placement overflow  10.7% of tiles over the estimate, total 122.8
=========================  ======================================================

The worst hold path ends on ``u_stats.u_power.u_macro/wd_in[31]``, which needs 50 ps of hold
at every corner, so the SRAM inputs need hold buffers once the tree is built.

The placer put the FFT in the west half and the reorder buffer in the north-west without
guidance. The multiplier registers lie across the middle of the block. The accumulators
fill the south-middle and the SRAM channel instead of the area north of it, where the
design plan (section Floorplan) puts them. Timing is met, so no region guidance was added yet.

Pictures: ``build/iqt_carrier/3_place.png`` (layout) and ``build/iqt_carrier/3_place_groups.png``
(flops coloured by module: FFT, reorder, xcorr, accum, stats, ctrl, mbist).

Clock tree
----------

A first tree (``make cts-carrier``) was built from the placed partition with clock wires
estimated on M5. The SDC is read again after the tree with ``clock_tree_built`` set, so the
port budgets count from the tree's mean arrival. Setup and hold repair followed.

=========================  ==========================
Instances                  31,027
WNS, TNS at SS             -72.7 ps, -0.58 ns
Hold at FF                 +5.0 ps
=========================  ==========================

The worst paths now run from ``rst_n`` into the enables of the accumulator clock gates. A gate
sits near the root, so its clock arrives at 172 ps against a mean of about 365 ps at the
registers, and the gating check loses the difference:

::

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_accum.g_bin[7].u_gate.u_icg
    365.49 source latency u_accum.k_b[2]$_DFF_P_/CLK ^
   -172.00 target latency u_accum.g_bin[7].u_gate.u_icg/CLK ^

Either the gates are clocked later (placed beside their registers with the tree balanced
to them), or ``rst_n`` reaches the gates through a register of its own.

Not checked
-----------

* Global and detailed routing, DRC, clock tree and hold repair are not run yet.
* Only flops carry their module's name in the flat netlist, so the group picture shows
  flops and not the logic between them.
