Release notes, Whakatane-IQT 1.0
================================

Release 1.0 is the hard block ``iqt_top``, the four-carrier IQ imbalance tracker with its
four ``iqt_carrier`` partitions and ten SRAMs, built in ASAP7 for 1.0 GHz at SS. The
release is the hand-off folder that ``make handoff`` writes from one commit, with the
manifest that names every file, its make target, size and sha256, and that commit.

Release run 11, a clean rebuild by ``make signoff`` from a fresh clone at commit 69b1abd,
gives SIGNOFF PASS on the partition and on the top. Flat timing, the IR report, the
clock-buffer density check at both levels and the scan, MBIST and four-state simulations
pass on its databases and netlists. The four exit criteria are met, and release 1.0 is
**signed off**.

Release
-------

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
release run            release run 11, commit 69b1abd, 16:26 to 18:32 (``runs/release.rst``)
RTL                    frozen at d78460a (the design plan, section Levels)
hand-off               GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per
                       mode (func, shift, bist) and the grid script of each level, with
                       the IR and timing reports; ``make handoff RELEASE=1`` wrote its
                       40 files from release run 11's build with a clean manifest at
                       69b1abd, both sign-off verdicts PASS
=====================  ==============================================================

Exit criteria
-------------

1. Sign-off at both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ====================  ===================  ===========================
Target                          Bar                   ``iqt_carrier``      ``iqt_top``
==============================  ====================  ===================  ===========================
setup at SS, 1.0 GHz            slack >= 0            +25.2 ps             +3.4 ps
hold, every mode and corner     slack >= 0            +11.7 ps             +5.5 ps
clock-pin slew, port skew       60 ps, 50 ps          38.0 ps, 23.7 ps     28.8 ps, 40.2 ps
data slew, capacitance          Liberty and SDC       pass (313.5 ps)      pass (289.8 ps)
static drop, virus at 1.0 x     0.83% and 1.66%       pass (0.416%)        pass (0.932%)
routing, DRC and LVS            clean                 pass                 pass
throughput                      4 samples a cycle     4.000                4.000
update latency                  at most 1,500 cycles  788                  788
flat timing, both netlists      slack >= 0            with the top         setup +3.4 ps, hold +5.5 ps
verdict                         SIGNOFF PASS          PASS                 PASS
==============================  ====================  ===================  ===========================

2. IR drop at the virus activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.2 times the virus activity and FF (0.77 V), fed only from the bumps (the top) and
from the top's M7 landings (the partition), each SRAM at 3 mW over its footprint:

=======  ====  =====  ========  =========================================================
Level    Rail  Share  Drop      Location
=======  ====  =====  ========  =========================================================
carrier  VDD   1.0%   0.499%    (27.16, 44.01) um on M1, ``clkbuf_2_1_0_clk_core``
carrier  VSS   1.0%   0.421%    (91.26, 30.24) um on M1, ``place1839``
top      VDD   2.0%   1.115%    (156.39, 222.05) um, M4 pins of ``u_basis.u_macro``
top      VSS   2.0%   1.117%    (145.26, 240.30) um on M1, ``clk_core_sram483``
=======  ====  =====  ========  =========================================================

The sums over both levels are 1.61% on VDD and 1.54% on VSS against 3% (release run 11). The grid scripts
are ``flow/pdn_carrier.tcl`` and ``flow/pdn_top.tcl``, and the maps and the breakdown by
layer are in the IR record (release run 2, whose grid is the same). The SRAM power and
views are estimates. The virus run keeps the solver and the projection busy: between its
first and last job neither waits for a window (``solver_idle_cycles`` and
``projection_idle_cycles`` are 0, an upper bound; the design plan, section Job timing and
busy), and the IR report prints both figures.

3. Clock-buffer density
~~~~~~~~~~~~~~~~~~~~~~~

=======  ======================================  ==========  ======
Level    Worst 10 um square at any position      Limit       Result
=======  ======================================  ==========  ======
carrier  5 at (16.58, 66.28) um                  5.20        PASS
top      8 at (28.81, 194.00) um                 8.11        PASS
=======  ======================================  ==========  ======

The check counts squares at any position and prints the worst square stepped by 1 um
from the core's corner beside it (5 in the partition and 8 at the top). The top's clock
cells stand on slots that the floorplan keeps free, so no 10 um square can hold more than
eight (the design plan, section Clock). Eight pass while the top has at least 785 clock
cells, and it has 795 (the run record of the top's trees, section Clock slots).

4. Scan shift and MBIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ============================================  ======
Simulation          Release run 11                                Result
==================  ============================================  ======
scan, carrier       4 chains of 849, 849, 849 and 846             PASS
scan, top           5 chains of 5,166, 5,166, 5,166, 5,152, 425   PASS
MBIST, carrier      both macros from four starts                  PASS
MBIST, top          all ten macros from four starts, 124,319      PASS
                    clk_core cycles
==================  ============================================  ======

What is signed off
------------------

Both levels give SIGNOFF PASS in release run 11, flat timing across both levels passes in
every mode at SS and FF (setup +3.4 ps, hold +5.5 ps), and all 18 own checks pass. The
shift-mode port skew at the top is 40.2 ps against its limit of 500 ps.

What is open
------------

* the top's own logic at 39,628 placed cells against the 16,000 first planned (the design
  plan, section Size), which stands in the sign-off pending list;
* SRAM views that are typical only, so every SRAM-based figure is an estimate;
* thin margins at the top: setup +3.4 ps, hold +5.5 ps, port skew 40.2 ps against 50 ps;
* the density pass at the top rests on the balance's pads, since the tree alone has 774
  clock cells and eight in a square pass only from 785;
* the partitions' input pins, whose slew sign-off does not judge (207.0 ps at worst on
  release run 11 by a probe with the flow's OpenSTA at SS, not by an own check).
