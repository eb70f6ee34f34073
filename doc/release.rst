Release notes, Whakatane-IQT 1.0
================================

Release 1.0 is the hard block ``iqt_top``, the four-carrier IQ imbalance tracker with its
four ``iqt_carrier`` partitions and ten SRAMs, built in ASAP7 for 1.0 GHz at SS. The
release is the hand-off folder that ``make handoff`` writes from one commit, with the
manifest that names every file, its make target, size and sha256, and that commit.

Release run 7, a clean rebuild by ``make signoff`` from a fresh clone at commit 604f506,
gives SIGNOFF PASS on the partition. The top passes every sign-off item except one data
pin whose slew reads 342.4 ps against 320 ps, so it gives SIGNOFF FAIL on electrical.
Flat timing, the IR report, the clock-buffer density check at both levels and the scan,
MBIST and four-state simulations pass on its databases. The release is therefore not
signed off: of the four exit criteria, the IR report, the density check and the scan and
MBIST simulations are met, and sign-off at both levels is not.

Release
-------

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
release run            release run 7, commit 604f506, 16:38 to 18:5x (``runs/release.rst``)
RTL                    frozen at d78460a (the design plan, section Levels)
hand-off               GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per
                       mode (func, shift, bist) and the grid script of each level, with
                       the IR and timing reports; ``make handoff RELEASE=1`` wrote its 40
                       files from release run 7's build with a clean manifest at 604f506
=====================  ==============================================================

Exit criteria
-------------

1. Sign-off at both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ====================  ===================  ===========================
Target                          Bar                   ``iqt_carrier``      ``iqt_top``
==============================  ====================  ===================  ===========================
setup at SS, 1.0 GHz            slack >= 0            +27.7 ps             +11.4 ps
hold, every mode and corner     slack >= 0            +11.5 ps             +6.1 ps
clock-pin slew, port skew       60 ps, 50 ps          38.0 ps, 23.7 ps     32.0 ps, 32.7 ps
data slew, capacitance          Liberty and SDC       pass                 FAIL (342.4 ps, one pin)
static drop, virus at 1.0 x     0.83% and 1.66%       pass (0.350%)        pass (0.934%)
routing, DRC and LVS            clean                 pass                 pass
throughput                      4 samples a cycle     4.000                4.000
update latency                  at most 1,500 cycles  788                  788
flat timing, both netlists      slack >= 0            with the top         setup +11.4 ps, hold +6.1 ps
verdict                         SIGNOFF PASS          PASS                 FAIL (electrical)
==============================  ====================  ===================  ===========================

2. IR drop at the virus activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.2 times the virus activity and FF (0.77 V), fed only from the bumps (the top) and
from the top's M7 landings (the partition), each SRAM at 3 mW over its footprint:

=======  ====  =====  ========  =========================================================
Level    Rail  Share  Drop      Location
=======  ====  =====  ========  =========================================================
carrier  VDD   1.0%   0.420%    (27.16, 44.01) um on M1, ``clkbuf_2_1_0_clk_core``
carrier  VSS   1.0%   0.538%    (32.51, 13.50) um on M1, ``clkbuf_leaf_43_clk_core``
top      VDD   2.0%   1.118%    (156.39, 222.05) um, M4 pins of ``u_basis.u_macro``
top      VSS   2.0%   1.066%    (144.56, 242.46) um on M1, ``clk_core_sram484``
=======  ====  =====  ========  =========================================================

The sums over both levels are 1.54% on VDD and 1.60% on VSS against 3% (release run 7). The grid scripts
are ``flow/pdn_carrier.tcl`` and ``flow/pdn_top.tcl``, and the maps and the breakdown by
layer are in the IR record (release run 2, whose grid is the same). The SRAM power and
views are estimates. The virus run keeps the solver and the projection busy: between its
first and last job neither waits for a window (``solver_idle_cycles`` and
``projection_idle_cycles`` are 0, an upper bound; the design plan, section Job timing and
busy), and the IR report prints both figures.

3. Clock-buffer density
~~~~~~~~~~~~~~~~~~~~~~~

=======  ======================================  ==========  ======
Level    Worst 10 um square                      Limit       Result
=======  ======================================  ==========  ======
carrier  5 at (50.1, 1.1) um                     5.20        PASS
top      8 at (120.1, 179.1) um                  8.20        PASS
=======  ======================================  ==========  ======

The check takes squares stepped by 1 um from the core's corner. At any other position a
square holds up to 6 clock cells in the partition and 12 at the top (review case K1), and
the trees are not held to that reading.

4. Scan shift and MBIST on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ============================================  ======
Simulation          Release run 7                                 Result
==================  ============================================  ======
scan, carrier       4 chains of 849, 849, 849 and 846             PASS
scan, top           5 chains of 5,166, 5,166, 5,166, 5,152, 425   PASS
MBIST, carrier      both macros from four starts                  PASS
MBIST, top          all ten macros from four starts, 124,319      PASS
                    clk_core cycles
==================  ============================================  ======

What is signed off
------------------

``iqt_carrier``: SIGNOFF PASS in release run 7. ``iqt_top`` passes every sign-off item but
the slew of one data pin, and flat timing across both levels passes in every mode at SS
and FF (setup +11.4 ps, hold +6.1 ps). Every own check passes except the top's sign-off.
Release run 4 (commit a3090b4) signed off both levels with the older tree, whose top
failed the density check (15 against 9.09).

What is open
------------

Each item stands in the sign-off pending list with its figure.

* the slew at ``place5408/A`` (criterion 1), 342.4 ps against 320 ps at SS in every mode:
  a BUFx2 drives a 117 um crossing over ``u_carrier2``, which the ECO's slew repair and the
  threshold swaps do not reach;
* the top's own logic at 40,958 placed cells against the 16,000 first planned (the design
  plan, section Size);
* SRAM views that are typical only, so every SRAM-based figure is an estimate.
