Integration notes
=================

``iqt_top`` is a hard block of 238.788 x 245.160 um that holds four ``iqt_carrier``
partitions and ten SRAMs. It is fed only from C4 bumps over its own area, takes the
channelizer's samples on its west edge, drives the front-end filter from its east edge,
is configured over AXI4-Lite on its north edge and is tested through the TAP and the
scan ports on its south edge. These notes list what the SoC must provide around it and
what it can rely on. Ports, registers and protocols are in the interface specification.

Figures come from release run 11, a clean rebuild by ``make signoff`` from an empty build
folder at commit 69b1abd, unless they name another run. Its partition is byte for byte
that of release run 9, and from release run 10 on the top's clock cells stand on clock
slots that the floorplan keeps free (the design plan, section Clock). Figures that name
release run 1, 4 or 6 were not measured again on the newer runs: those of release runs 1
and 4 describe structures that did not change (scan chains, MBIST, bumps), and those of
release run 6 describe the top's earlier clock tree. Both levels pass sign-off in release
run 11, and all of the project's own checks pass.

Supply and bumps
----------------

The block has one supply, VDD and VSS, at the kit's corners (0.63 V at SS, 0.70 V at TT,
0.77 V at FF). Its only source is a 50 um C4 array of alternating VDD and VSS bumps, in a
checkerboard with VDD at the south-west corner. Each bump has a 16 um pad that lands on
the block's own M9 straps.

===========  ===========================================================================
Item         Value
===========  ===========================================================================
bumps        25, in 5 columns and 5 rows, 13 VDD and 12 VSS
centres      x at 20.267, 70.267, 120.267, 170.267 and 220.267 um and y at 20.268,
             70.268, 120.268, 170.268 and 220.268 um from the block's origin
net          VDD where column plus row (both counted from 0 at the south-west) is even,
             VSS where it is odd
grid         M9 and M8 straps of 2.0 um at 6.25 um under the bumps, M7 at 5.376 um
             stitched down onto the partitions' M6 straps
===========  ===========================================================================

The bump positions are the ones the top's sign-off run of release run 4 used as feed
points. The SoC's bump map must place a bump of the same net at each of these centres,
because the grid has no other entry.

The block draws 163.1 mW at FF on the virus workload in the top's sign-off run of release
run 11, and the IR report of the same run scales this to 195.4 mW at 1.2 times the dynamic
power. Sign-off counts each partition in the top's figure with the 31.18 mW of its own
sign-off run, and the SRAMs' power rests on their typical views and the 3 mW a macro of the
sign-off configuration, so the figure is an estimate.

Static drop in release run 11 is given below for each level and rail at FF (0.77 V).
Sign-off runs at the virus activity (1.0 x) and the IR report at 1.2 times it, where the 3%
budget is shared as 2.0% in the top and 1.0% in each partition. Every figure passes.

=======  ====  ======  ==================  =====  =========================================
Level    Rail  Run     Drop                Limit  Location
=======  ====  ======  ==================  =====  =========================================
top      VDD   1.0 x   0.932% (7.18 mV)    1.66%  (156.39, 222.05) um, ``u_basis.u_macro``
top      VDD   1.2 x   1.115% (8.59 mV)    2.0%   (156.39, 222.05) um, M4 pins of
                                                  ``u_basis.u_macro``
top      VSS   1.0 x   0.931% (7.17 mV)    1.66%  (145.26, 240.30) um, clock buffer
                                                  ``clk_core_sram483``
top      VSS   1.2 x   1.117% (8.60 mV)    2.0%   (145.26, 240.30) um on M1, the same buffer
carrier  VDD   1.0 x   0.416% (3.20 mV)    0.83%  (27.16, 44.01) um, clk_core tree buffer
                                                  ``clkbuf_2_1_0_clk_core``
carrier  VDD   1.2 x   0.499% (3.84 mV)    1.0%   (27.16, 44.01) um on M1, the same buffer
carrier  VSS   1.0 x   0.351% (2.70 mV)    0.83%  (91.26, 30.24) um, placement buffer
                                                  ``place1839``
carrier  VSS   1.2 x   0.421% (3.24 mV)    1.0%   (91.26, 30.24) um on M1, the same buffer
=======  ====  ======  ==================  =====  =========================================

The 1.0 x rows are sign-off's ir check and the 1.2 x rows the IR report's own check of the
same run. Both rest on the same feed points and power table, and at 1.2 times they agree
with sign-off's figure scaled by 1.2 (the IR record, section Two models of the
partition's feed).

Physical
--------

* The block routes signals on M1 to M7 and uses M8 and M9 for its grid, so the SoC
  routes nothing over it.
* Pins are on the die edge, M4 on the west and east edges and M5 on the north and south
  edges.
* Every SRAM is placed in R0, MY, MX or R180, and the partition is placed four times in
  R0, never rotated.

Pins and budgets
----------------

Every input is driven as by BUFx2_ASAP7_75t_R and every output drives 10 fF. A budget is
the time used outside the block, counted from the mean clock arrival at the block's
registers on that port, so the SoC balances its own clock against the insertion delays
given under Clocks.

=====  ==========================================  ====================  =========  ==============================
Edge   Ports                                       Place (um)            Clock      Budget outside, func and bist
=====  ==========================================  ====================  =========  ==============================
west   ``car0_*``                                  y 122.5 to 156.2      clk_core   400 ps of inputs
west   ``car1_*``                                  y 27.4 to 61.1        clk_core   400 ps of inputs
west   ``car2_*``, ``car3_*``                      y 86.9 to 96.7        clk_core   400 ps of inputs
east   ``cor_valid``, ``cor_bank``,                y 183.4 to 242.1      clk_core   650 ps of inputs and outputs
       ``cor_ready``, ``cor_live_bank``,
       ``cor_taps``
north  ``s_axi_*``, ``irq``                        x 11.2 to 94.0        clk_cfg    900 ps of inputs and outputs
north  ``clk_core``, ``clk_cfg``, ``rst_core_n``,  x 122.4 to 126.4      none       resets one period of their own
       ``rst_cfg_n``                                                                clock, no hold check
south  ``tck``, ``tms``, ``tdi``, ``tdo``,         x 120.4 to 122.4      tck        25% of tck on each side, trst_n
       ``trst_n``                                                                   within 10 ns
south  ``test_mode``, ``scan_en``,                 x 122.9 to 128.4      shift      40% of the shift period
       ``scan_in[4:0]``, ``scan_out[4:0]``
=====  ==========================================  ====================  =========  ==============================

In the shift mode every port keeps 40% of its 10 ns clock on each side, the resets
included, since ``test_mode`` takes them past their synchronizers. ``tdo`` changes on the
falling edge of tck.

Clocks
------

=========  ========  =====================  ======================================================
Clock      Period    Relation               What the SoC provides
=========  ========  =====================  ======================================================
clk_core   1.0 ns    master                 the core clock, 10 ns in the shift mode
clk_cfg    2.0 ns    clk_core / 2           from clk_core's PLL, rising edges aligned at the
                                            block's pins, 10 ns in the shift mode
tck        40 ns     asynchronous           the test clock, at most 25 MHz, may stop
=========  ========  =====================  ======================================================

Every path between clk_core and clk_cfg is timed as a single-cycle path of clk_core, and
no synchronizer lies between them. The SoC must therefore keep their rising edges aligned
at the pins. A skew between the two pins adds to those paths, and sign-off allows only
the clocks' own uncertainty (30 ps on clk_core and 60 ps on clk_cfg for setup, 8 ps for
hold). tck crosses to the other clocks only through two-stage synchronizers.

Insertion delay from each clock pin to the block's own registers is given below as the mean
arrival with its range, in the func mode of the top's sign-off run of release run 11. The
means are sign-off's clocks figures, and the ranges come from its timing tables, which list
the clock arrival at every register.

=========  ==========  =========================  =========================  =========================
Clock      Registers   SS                         TT                         FF
=========  ==========  =========================  =========================  =========================
clk_core   7,078       388.3 ps (348.1 to 433.4)  288.8 ps (264.1 to 331.8)  232.1 ps (215.2 to 272.9)
clk_cfg    425         374.3 ps (360.6 to 395.4)  275.6 ps (264.3 to 292.3)  219.0 ps (209.2 to 233.4)
tck        87          198.1 ps (193.3 to 201.5)  154.2 ps (149.3 to 157.0)  129.1 ps (124.0 to 131.5)
=========  ==========  =========================  =========================  =========================

clk_cfg's registers are clocked 14.0 ps before clk_core's mean at SS and 13.1 ps before it
at FF. Sign-off's clocks check of the same run counts the port registers, from which the
budgets count, against these means. Their worst distance from the mean in the func mode is:

=========  ==============  ========  ========  ========  ======================================
Clock      Port registers  SS        TT        FF        Worst register
=========  ==============  ========  ========  ========  ======================================
clk_core   236             40.2 ps   24.6 ps   17.4 ps   ``in_valid[0]``
clk_cfg    110             12.0 ps   9.7 ps    8.2 ps    ``u_axi.s_axi_rdata[31]``
tck        22              4.8 ps    4.9 ps    5.1 ps    ``u_tap.state[11]``
=========  ==============  ========  ========  ========  ======================================

The worst register is named at SS. The clk_core and tck registers are clocked early and
the clk_cfg register late. At FF the worst clk_core register is
``u_engine.u_project.rows[30]``, clocked late. Sign-off's limit on clk_core is 50 ps in
the func and bist modes and 500 ps in the shift mode. The worst figure over all modes is
the 40.2 ps of ``in_valid[0]`` at SS, a carrier input register in the west margin.

The partitions hang on the same clk_core tree, each behind a trunk of its own, and
sign-off does not report their clock pins. The flow's clock-tree stage of release run 11,
on estimated parasitics, puts the four pins at 216.9 to 243.1 ps at SS and 130.1 to
147.7 ps at FF, so with the partition's insertion delay from its views they stand 14.0 ps
before to 12.3 ps after the registers' mean at SS and 4.4 to 22.1 ps after it at FF.
Flat timing with extracted parasitics reached all four partitions in release run 6, with
the top's earlier tree. Its clock arrivals at the partitions were not read on release run
11.

Behind its pin, the partition's sign-off run of release run 11, whose partition is that
of release run 9, gives a mean insertion of 214.6 ps at SS, 156.9 ps at TT and 125.7 ps at FF, and puts the port registers within
23.7 ps of the mean at SS. Its timing views, which the top's sign-off reads, put the port
registers at 130.2 to 198.4 ps at SS, 100.2 to 156.2 ps at TT and 83.3 to 132.9 ps at FF
on the rising edge. In release run 6 (217.9 ps at SS) the flat timing agreed with the
views, clocking the partition registers on its crossing paths at SS 147.6 to 156.7 ps
after the last top buffer on early paths and 174.2 to 176.1 ps after it on late ones,
with clock gates of ``u_carrier3`` earlier (from 125.0 ps), which the views leave out.
Why sign-off's clocks check reads later than the views has not been traced.

In release run 6 the top's SRAM clock pins appear only in sign-off's hold paths at FF,
where the basis SRAM's pin sees 291.0 ps, 32.3 ps after clk_core's mean. Those reports
give no time for the history SRAM's pin after the tree is built, and no SS figure for
either SRAM pin. Release run 11's reports were not read for these pins.

Resets
------

Each reset may assert at any time, alone or with the others. ``rst_core_n`` and
``rst_cfg_n`` each pass a two-stage synchronizer on both edges in their own domain, so
the SoC needs no synchronizer of its own. ``trst_n`` resets the TAP asynchronously.

=============  ===================  ==============================================================
Reset          Minimum low time     What it clears
=============  ===================  ==============================================================
rst_core_n     8 clk_core cycles    the partitions, the crossbar, the job engine, the MBIST
                                    engines and the corrector link. The clk_cfg registers keep
                                    their values and STATUS.core_reset reads 1. SRAM window
                                    accesses return SLVERR while it lasts.
rst_cfg_n      4 clk_cfg cycles     the AXI slave and every register, so CTRL.enable becomes 0.
                                    The core finishes its job and its offer as on a fall of
                                    enable. STATUS.basis_stale resets to 1.
trst_n         2 tck cycles         the TAP. A running MBIST ends at the end of its current SRAM
                                    operation with neither done nor fail.
=============  ===================  ==============================================================

No port accepts a transfer while the logic behind it is in reset. In the shift mode
``test_mode`` at 1 bypasses both synchronizers, so the tester drives the resets directly.

Carrier inputs
--------------

* The channelizer must assert the four carrier valids in the same cycles. The partitions
  run in lockstep, and a skew between the valids sets align_err in both partitions of
  each pair whose valids differ.
* Samples are 12-bit two's complement I and Q. A sample with valid low is ignored and the
  FFTs stall, so a gap in the samples delays the close of the current window.
* The first sample of a run comes at least 8 clk_core cycles after the clk_cfg cycle in
  which BVALID of the enable write is asserted.

Corrector link
--------------

The link offers one set of taps at a time. ``cor_valid``, ``cor_taps`` and ``cor_bank``
hold until a clk_core edge at which ``cor_ready`` is 1, and the offer is for bank
``cor_bank``, always the bank opposite ``cor_live_bank``. The filter must:

* take the taps at the edge where it drives ``cor_ready`` at 1, and take them once;
* complete the bank switch within 256 clk_core cycles of a transfer and then report the
  new bank on ``cor_live_bank``. The link makes no new offer until ``cor_live_bank``
  equals the bank of the last transfer, and its first offer after ``rst_core_n`` relies
  on this bound;
* drive ``cor_ready`` and ``cor_live_bank`` synchronous to clk_core within the 650 ps
  budget. ``cor_ready`` passes one gate into the ``cor_valid`` register and
  ``cor_live_bank`` goes straight into a register.

Tap ``n`` is in ``cor_taps[16n+15:16n]``, I in the low byte and Q in the high byte.

Configuration and software
--------------------------

* Write the whole basis before the first enable and again after every reset of clk_cfg
  and every MBIST run, ending with the upper half of word 255, which clears
  STATUS.basis_stale.
* Configuration changes need CTRL.enable and STATUS.busy at 0. A write of enable = 1
  while busy is still 1 returns SLVERR.
* ``irq`` is a level, the OR of the sticky STATUS bits under IRQ_MASK, on clk_cfg.
* The IDCODE manufacturer field is a placeholder and must be assigned at integration.

Test
----

TAP
~~~

IEEE 1149.1 with a 4-bit instruction register, capture value 0001. The 87 registers on
tck (the TAP and the tck side of the MBIST handshake) are not on a scan chain.

===========  =====  =============================================================
Instruction  Code   Data register
===========  =====  =============================================================
IDCODE       0001   32 bits, 0x11A70001 (manufacturer field to be assigned)
MBIST        1000   13 bits, capture {fail[9:0], done, running, refused}
BYPASS       1111   1 bit. Every other code also selects BYPASS.
===========  =====  =============================================================

MBIST
~~~~~

An Update-DR of MBIST with bit 0 at 1 requests a run. It is granted only while
CTRL.enable, STATUS.busy, MBIST running and STATUS.core_reset are all 0, else refused is
set. A run applies March C- to all ten macros at once at clk_core, and done rises 1,348
clk_cfg cycles after STATUS.mbist_running (2.7 us at 500 MHz). Fail bits 0 to 7 are the
cross and power macros of carriers 0 to 3 (cross at ``2c``), bit 8 is the basis and bit 9
the history. The SRAM contents are lost, so the basis is written again afterwards.

In release run 1 all ten macros passed on the linked final netlists of both levels, in
three MBIST runs from each of four starts (124,319 clk_core cycles), and both partition
macros passed on the partition's final netlist alone.

Scan
~~~~

The flops are SDFH cells, whose only output is QN, so a chain inverts at every flop.
``test_mode`` and ``scan_en`` are held at 1 while shifting, with clk_core and clk_cfg at
10 ns. Chains 0 to 3 run through the top's own segment and then chain ``k`` of each
partition in turn. Lengths from the scan record of release run 1:

=====  ========  ======  ===========  =================  ==================
Chain  Clock     Length  Top's flops  Each partition     Output inverted
=====  ========  ======  ===========  =================  ==================
0      clk_core  5,166   1,770        849                no
1      clk_core  5,166   1,770        849                no
2      clk_core  5,166   1,770        849                no
3      clk_core  5,152   1,768        846                no
4      clk_cfg   425     425          none               yes
=====  ========  ======  ===========  =================  ==================

A load takes 5,166 shift cycles, 51.7 us at 100 MHz. In release run 1 all five chains
shifted through the linked final netlists at their recorded lengths and inversions, with
random, all-zeros and all-ones patterns, and so did the partition's four chains through
its own netlist.

SRAM views
----------

The kit gives both SRAM macros (fakeram_256x64, fakeram7_256x32) a typical view only.
Sign-off times them with a 10% derate and counts 3 mW for each, so every timing, power and
drop figure that rests on an SRAM is an estimate. The SoC must time and power the block
again with characterized memory views before tape-out, and the kit's simulation models of
both macros must not be used, since they OR each write into the old word.

Open items
----------

Both levels pass sign-off in release run 11, and flat timing over both netlists passes in
every mode (setup +3.4 ps, hold +5.5 ps). These items are open:

* The top's margins are thin: setup +3.4 ps, hold +5.5 ps at FF and port skew 40.2 ps
  against 50 ps at the west inputs.
* The clock-buffer density rule passes at the top with 8 clock cells in a 10 um square
  against a limit of 8.11 (the partition 5 against 5.20). Eight pass only while the top
  has at least 785 clock cells, and it has 795.
* The partitions' views carry no slew limit on their input pins, so sign-off does not
  judge the top's transitions there. A probe with the flow's OpenSTA and a design-wide
  limit of 320 ps read 207.0 ps at worst on release run 11 at SS, at
  ``u_carrier2/scan_in[2]`` (240.3 ps on release run 9).
* The top's tree is balanced on placement estimates, which read the band's upper-level
  clock wires up to a third short.
* The top's own logic is 39,628 placed cells (taps, fill and decap aside) against 16,000
  planned (the design plan, section Size).
* The SRAM views are typical only, so every timing, power and drop figure that rests on
  an SRAM is an estimate.
