Release notes, Whakatane-IQT 1.0
================================

Release 1.0 is the hard block ``iqt_top``, the four-carrier IQ imbalance tracker with its
four ``iqt_carrier`` partitions and ten SRAMs, built in ASAP7 for 1.0 GHz at SS. The
release is the hand-off folder that ``make handoff`` writes from one commit, with the
manifest that names every file, its make target, size and sha256, and that commit.

The release is not signed off. Release run 2, a clean rebuild by ``make signoff`` from a
fresh clone at commit ceca94c, gives SIGNOFF PASS on the partition and misses the top by
0.3 ps of hold at FF on two endpoints. Of the four exit criteria, the IR report and the
scan and MBIST simulations are met, and sign-off and the clock-buffer density are not.

Release
-------

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
release run            release run 2, commit ceca94c, 23:56 to 02:10 (``runs/release.rst``)
RTL                    frozen at d78460a (the design plan, section Levels)
hand-off               GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per
                       mode (func, shift, bist) and the grid script of each level, with
                       the IR and timing reports; ``make handoff RELEASE=1`` refuses a
                       tree that is not clean and has not been run for a release
=====================  ==============================================================

Exit criteria
-------------

1. Sign-off at both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ====================  ===================  ===========================
Target                          Bar                   ``iqt_carrier``      ``iqt_top``
==============================  ====================  ===================  ===========================
setup at SS, 1.0 GHz            slack >= 0            +11.1 ps             +0.7 ps
hold, every mode and corner     slack >= 0            +15.1 ps             -0.3 ps at FF, 2 endpoints
clock-pin slew, port skew       60 ps, 50 ps          pass                 pass
data slew, capacitance          Liberty and SDC       pass                 pass
static drop, virus at 1.0 x     0.83% and 1.66%       pass                 pass
routing, DRC and LVS            clean                 pass                 pass
throughput                      4 samples a cycle     4.000                4.000
update latency                  at most 1,500 cycles  788                  788
verdict                         SIGNOFF PASS          PASS                 FAIL (hold open; a stale
                                                                           pending row for slew)
==============================  ====================  ===================  ===========================

2. IR drop at the virus activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.2 times the virus activity and FF (0.77 V), fed only from the bumps (the top) and
from the top's M7 landings (the partition), each SRAM at 3 mW over its footprint:

=======  ====  =====  ========  =========================================================
Level    Rail  Share  Drop      Location
=======  ====  =====  ========  =========================================================
carrier  VDD   1.0%   0.421%    (27.16, 44.01) um on M1, ``clkbuf_2_1_0_clk_core``
carrier  VSS   1.0%   0.541%    (32.48, 13.50) um on M1, ``hold4255``
top      VDD   2.0%   1.111%    (156.39, 222.05) um, M4 pins of ``u_basis.u_macro``
top      VSS   2.0%   1.013%    (145.48, 242.46) um on M1, ``clk_core_sram480``
=======  ====  =====  ========  =========================================================

The sums over both levels are 1.53% on VDD and 1.55% on VSS against 3%. The grid scripts
are ``flow/pdn_carrier.tcl`` and ``flow/pdn_top.tcl``, and the maps and the breakdown by
layer are in the IR record. The SRAM power and views are estimates. The bench's virus run
does not yet report the idle cycles of the solver and projection between its first and
last job, which the release asks for, so that figure is missing.

3. Clock-buffer density
~~~~~~~~~~~~~~~~~~~~~~~

=======  ======================================  ==========  ======
Level    Worst 10 um square                      Limit       Result
=======  ======================================  ==========  ======
carrier  5 at (50.1, 1.1) um                     5.20        PASS
top      16 at (66.1, 202.1) um                  8.98        FAIL
=======  ======================================  ==========  ======

4. Scan shift and MBIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ============================================  ======
Simulation          Release run 2                                 Result
==================  ============================================  ======
scan, carrier       4 chains of 849, 849, 849 and 846             PASS
scan, top           5 chains of 5,166, 5,166, 5,166, 5,152, 425   PASS
MBIST, carrier      both macros from four starts                  PASS
MBIST, top          all ten macros from four starts, 124,319      PASS
                    clk_core cycles
==================  ============================================  ======

What is signed off
------------------

``iqt_carrier``: SIGNOFF PASS in release run 2, with its own checks passing except the
final utilization (below).

What is open
------------

Each item stands in the sign-off pending list with its figure.

* the top's hold at FF, -0.3 ps on two endpoints after the ECO's whole reroute, which
  moves every net after the ECO's own repair;
* flat hold across the hierarchy, -3.3 ps at SS from ``u_carrier0/st_rdata[95]``;
* the top's clock-buffer density (criterion 3);
* the partition's final utilization, 60.4% against 54% +6;
* the top's own logic at 40,134 placed cells against the 16,000 first planned (the design
  plan, section Size);
* the idle cycles of the solver and projection in the virus run are not reported;
* SRAM views that are typical only, so every SRAM-based figure is an estimate.
