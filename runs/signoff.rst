Sign-off runs
=============

The first whole runs of ``signoff run`` on both levels, on carrier run 12 and top run 11.
Each was made with ``--record``, which wrote its figures to ``runs/signoff.csv``. The
verdict lines::

    SIGNOFF FAIL iqt_carrier (not signed off): 26 passed; failed: record; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

    SIGNOFF FAIL iqt_top (not signed off): 7 passed; failed: gatesim, structure, placement,
    macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained,
    exceptions, record; open: equiv, rtl, crossings, ir, slack, clocks, electrical, levels;
    not applicable: frozen, rebuilt, faults

Every check listed as failed failed only because its pending row no longer had anything
under it ("nothing fails under the pending row"), so the row was removed: those checks
pass. The open checks are the misses, each in ``signoff/pending`` with its figure.

========================  ================  ================  ================
Figure                    iqt_carrier       iqt_top           limit
========================  ================  ================  ================
setup slack               +20.3 ps          -37.3 ps          >= 0
hold slack                +1.6 ps           -43.4 ps          >= 0
clock-pin slew at TT      123.0 ps          60.5 ps           60 ps
port-register skew        49.5 ps           121.0 ps          50 ps
static IR drop            0.456%            2.08%             0.83%, 1.66%
power, virus at FF        30.0 mW           158.8 mW
placed cells              28,817            43,488
cell area                 3,918 um2         6,387 um2
DRC markers               0 (36 windows)    0 (120 windows)   0
wire length               129,165 um        387,438 um
========================  ================  ================  ================

The top's run counts 130,759 cells over both levels (``all_levels_cells``). Its level
check is open because the partition's run is not PASS. The figures rest on the SRAMs'
typical-only views and the configured 3 mW a macro, so the timing and power figures are
estimates.

Carrier run 13
--------------

The partition's tree of carrier run 13 (record ``carrier_cts``) closed its last open check.
The run was made with ``--record`` on the final database of carrier run 13, with the
partition's views written again by the current ``flow/views.tcl``::

    SIGNOFF PASS iqt_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

========================  ================  ================  ================
Figure                    carrier run 12    carrier run 13    limit
========================  ================  ================  ================
setup slack, SS           +20.3 ps          +11.1 ps          >= 0
hold slack, FF            +1.6 ps           +15.1 ps          >= 0
clock-pin slew at TT      123.0 ps          37.3 ps           60 ps
port-register skew, SS    49.5 ps           21.4 ps           50 ps
static IR drop, VDD       0.24%             0.348%            0.83%
static IR drop, VSS       0.456%            0.378%            0.83%
power, virus at FF        30.0 mW           31.6 mW
cell area                 3,918 um2         4,163 um2
die area                  9,120.7 um2       9,120.7 um2       9,030 to 9,215 um2
========================  ================  ================  ================

The IR figures are sign-off's own, at the virus activity, fed at the 620 landing points of
each net. The worst VSS point is ``clkbuf_leaf_9_clk_core`` at (14.31, 60.48) um.

Top run 24
----------

Top run 24 is the first top built on all of this pass's changes: the partition of carrier
run 13 and its views carrying the port registers' clock arrival, one copy of each
partition's control registers a partition, the channels blocked while the cells spread,
the tree balanced on the partition's port registers, the grid of the IR trial, the
crossing and equivalence entries, and the ECO repair back in the flow (190 cells). It
was made with ``--record``::

    SIGNOFF FAIL iqt_top (not signed off): 24 passed; failed: gatesim, clocks, levels;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Clocks and levels failed only on their stale pending rows: both pass on this run, levels
on the partition's PASS on the same GDS. The misses that stand:

* gatesim, 12 of 20 runs: at 1 ns of the final netlist's runs, before any reset, the
  link's random power-up ``cor_valid`` met the bench's filter model, which judged the
  offer and counted a transfer (``ERROR filter: cycle 1: offer to bank 0 while the live
  bank is 0``). The synthesized netlist's virus and link runs with seed 3 failed on the
  same extra transfer. The filter model now takes nothing before the first reset has
  reached the link; the bench passes on RTL with it, and no gate-level run of it has
  been made on this database.
* slack: setup -4.9 ps at SS on 3 endpoints inside the solver
  (``mul_recip[1]`` to ``part[40]``); hold -1.7 ps at FF on 3 history SRAM write-data
  inputs; hold in shift mode -21.6 ps at FF from ``rst_core_n`` and -19.4 ps at SS from
  ``rst_cfg_n`` into their synchronizers, which the flow never times, since it repairs
  func only, where both resets are asynchronous.
* electrical: data slew up to 459 ps against 320 at SS on 27 pins, the inputs of the
  repeaters at the south row's pins.

========================  ================  ================  ================
Figure                    top run 11        top run 24        limit
========================  ================  ================  ================
setup slack, SS           -37.3 ps          -4.9 ps           >= 0
hold slack, FF (func)     -43.4 ps          -1.7 ps           >= 0
hold slack, shift         -120.8 ps flat    -21.6 ps          >= 0
port-register skew        121.0 ps          pass              50 ps
clock-pin slew at TT      60.5 ps           pass              60 ps
data slew, SS             551.8 ps          459.4 ps          320 ps
static IR drop, VDD       2.08%             0.931%            1.66%
static IR drop, VSS       2.05%             0.860%            1.66%
power, virus at FF        158.8 mW          164.9 mW
cell area                 6,387 um2         6,124 um2
die area                  58,541 um2        58,541 um2        at most 60,300
========================  ================  ================  ================

The IR worst points are ``u_basis.u_macro`` at (156.39, 222.05) um on VDD and
``clk_core_sram480`` at (145.48, 242.46) um on VSS.

Top run 27
----------

Top run 27 takes run 24's detailed route through the ECO stage as it now stands: a slew
repair on the extraction, four buffers ahead of each reset synchronizer's first stage
for shift mode, the hold repair at the level's 10 ps (878 cells) and a setup repair that
keeps 10 ps, then the whole reroute. The bench's filter model no longer judges the link
before its first reset. With ``--record``::

    SIGNOFF OPEN iqt_top (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation passes all 20 runs, hold passes in every mode and corner (+1.7 ps
at FF), shift hold at the reset synchronizers is met, and the solver's setup path is met.
Two checks stand:

* slack: setup -35.8 ps at SS on 9 endpoints, all from ``cor_ready`` into
  ``u_corlink.cor_valid`` and its neighbours. Sign-off counts the 650 ps input budget
  from the clock arrival at a port register (``-reference_pin`` on
  ``u_corlink.pending_taps[20]``, 442 ps), as the plan's port budgets say, while the
  flow's own constraints count it from the ideal clock edge. The flow therefore saw this
  path with over 400 ps to spare, and its hold repair put two buffers on ``cor_ready``
  (``hold10522``, ``hold10523``), whose hold is judged with no input delay. Top run 28
  kept 40 ps of setup in the ECO's hold repair and changed nothing (the same 870
  buffers, the same -35.8 ps), since the flow's setup slack on the path is far larger.
  The fix is in the constraints: the flow must count port budgets from the port
  registers' clock arrival, as sign-off does.
* electrical: data slew up to 401 ps against 320 at SS on 20 pins, the inputs of
  repeaters at the south row's pins, whose nets go round the partitions instead of over
  them on M7 (record ``top_route``, section M7 over the partitions).

========================  ================  ================  ================
Figure                    top run 24        top run 27        limit
========================  ================  ================  ================
setup slack, SS           -4.9 ps           -35.8 ps          >= 0
hold slack, all modes     -21.6 ps          +1.7 ps           >= 0
port-register skew, SS    pass              28.6 ps           50 ps
clock-pin slew at TT      pass              29.1 ps           60 ps
data slew, SS             459.4 ps          401.4 ps          320 ps
static IR drop, VDD       0.931%            0.931%            1.66%
static IR drop, VSS       0.860%            0.859%            1.66%
power, virus at FF        164.9 mW          165.0 mW
cell area                 6,124 um2         6,174 um2
gate-level runs           8 of 20           20 of 20
========================  ================  ================  ================

Release runs 1 and 2
--------------------

Both release runs are clean rebuilds by ``make signoff`` (record ``release``). The
partition passes in both with carrier run 13's figures. The top's verdicts:

::

   release run 1: SIGNOFF FAIL iqt_top (not signed off): 25 passed; failed: routing; open: slack, electrical
   release run 2: SIGNOFF FAIL iqt_top (not signed off): 26 passed; failed: electrical; open: slack

In release run 2 every electrical item passes, and the check fails only on the pending
row for data slew, which had nothing left under it and has since been removed. The slack
class holds one miss:

::

   fail hold/func/FF: -0.000331 ns (at least 0), u_engine.u_solver.w_i_keep[19]$_DFFE_PP_/QN to u_engine.u_solver.his_word[61]$_DFFE_PP_/SI; 2 of 16068 endpoints miss, by 0.000515 ns in all

The second endpoint is ``wd_in[47]`` of the history SRAM (-0.2 ps), whose hold carries the
10% derate of a typical-only view. The ECO's own repair keeps 10 ps of hold on its
extraction, but the whole reroute that follows moves each net's wires, and these two
ended a few ps under their repaired slack.

Top run 35 took release run 2's route through the ECO stage with one delay buffer ahead of
each of the two pins, with the strips of the current commit in the ECO's reroute. Those
two pins passed, but the whole reroute moved other paths by a few ps the other way:

::

   fail setup/func/SS: -0.004235 ns (at least 0), u_engine.u_project.front_a[10]$_DFF_P_/QN to u_engine.u_project.rows[95]$_DFF_P_/D; 3 of 16088 endpoints miss
   fail hold/func/FF: -0.00225 ns (at least 0), u_engine.u_solver.his_word[41]$_DFFE_PP_/QN to u_history.u_macro/wd_in[41]; 9 of 16068 endpoints miss
   fail slew/func/SS: 1 pins over; worst _48185_/A 0.329 ns (at most 0.32)

Naming pins does not close this class, so the two delay buffers were taken out of the
settings again. The cause is the order in the ECO stage: it repairs on the extraction of
the old route and then routes the whole top again, which moves every net. The stage needs
a second pass that extracts the new route and repairs what moved, within the same
session, with an incremental route for the few cells that it adds; the hold of the
history SRAM's write data, which carries the 10% derate, is where most of the misses
gather.

========================  ==============  ==============  ==============  ==============  ==============
Figure                    top run 27      release run 1   release run 2   top run 35      limit
========================  ==============  ==============  ==============  ==============  ==============
setup slack, SS           -35.8 ps        -1.4 ps         +0.7 ps         -4.2 ps         >= 0
hold slack, all modes     +1.7 ps         -6.4 ps         -0.3 ps         -2.3 ps         >= 0
data slew, SS             401.4 ps        327.3 ps        passes          329.0 ps        320 ps
router violations         0               2 shorts        0               0               0
power, virus at FF        165.0 mW        163.7 mW        163.7 mW
cell area                 6,174 um2       6,115 um2       6,114 um2
wire length               360,975 um      327,870 um      327,559 um
========================  ==============  ==============  ==============  ==============  ==============

ECO on sign-off's parasitics
----------------------------

Release run 2's flow reported setup +71.3 ps and hold +10.0 ps at the end of the ECO
stage, where sign-off read +0.7 ps and -0.3 ps. Both sessions time the same database with
the same constraints, so we timed release run 2's final top in a flow session three ways:

========================================  ==============  ==============
Parasitics in the flow session            Setup, SS       Hold, FF
========================================  ==============  ==============
extraction annotated in the same session  +71.3 ps        +10.0 ps
the SPEF of that extraction, per corner   +0.7 ps         -0.3 ps
sign-off                                  +0.7 ps         -0.3 ps
========================================  ==============  ==============

On the statistics read's ``mid_use[1]`` to ``mid_carry`` path the in-session annotation
gave the register output 1.6 fF against 2.3 fF from the SPEF, and 112.4 ps of slack
against 0.7 ps. Every repair of the ECO stage had worked on the first line. The stage now
reads a SPEF that ``flow/extract.tcl`` writes in a session of its own, for each corner,
and the constraints after it, since the port delays are set at the clock's mean arrival
when they are read. The finishing stage reports the same way, so its summary now gives
sign-off's figures.

The ECO runs below start from release run 2's detailed route (release run 2's partition
for the top, carrier run 13's placement and tree for the partition) and run the stages
from the ECO on, with six threads.

* Top run 37, the SPEF read back: the ECO saw setup +5.0 ps and hold -13.2 ps and added
  124 cells (892 in release run 2). After its whole reroute, hold read -7.3 ps at FF on 23
  endpoints, the history SRAM's ``wd_in`` among them, and sign-off agreed to the ps.
* Timing the path ``his_word[31]`` to ``wd_in[31]`` before and after the reroute showed
  the clock 40 to 60 ps later after it, with the same wire capacitance on the clock nets
  in both SPEFs. The tree names its nets after their drivers, and the SPEF read leaves a
  net that shares its name with an instance without parasitics (832 nets at the top, 148
  in the partition). The finishing stage renamed them before its own extraction, but the
  ECO's extraction ran before that. ``flow/net_names.tcl`` now renames them ahead of every
  extraction.
* Top run 38 kept the clock nets' wires and guides through the reroute, still on the
  unrenamed SPEF, and ended at hold +0.5 ps. The clock wires stay kept in the flow, so
  that the clock the repair worked on is the one that is routed.
* Top run 39, with the names fixed: the ECO saw setup +5.8 ps and hold +0.1 ps, added 141
  cells, and after the reroute read hold +8.6 ps (repaired to 10 ps) and setup -9.2 ps.
  The setup miss is new: ``st_rdata[192]`` into the statistics read's ``low_carry``,
  where a BUFx3 now drives 25.4 fF of rerouted wire.
* A threshold-swap stage (``flow/vt_swap.tcl``, database ``5_4_swap``) follows the ECO. It
  reads the routed database's own extraction and swaps R cells to L on the worst setup
  paths and L to R on the worst hold paths, undoing a swap that takes the other check
  below its floor. The kit's two flavours of a cell differ only in their implant, so no
  wire moves. On top run 39 three swaps gave::

     vt_swap: before, setup -9.2 ps, hold 8.6 ps
     vt_swap: 3 cells R to L, 0 cells L to R; setup 7.0 ps, hold 8.6 ps

Flat timing of release run 2 read hold -3.3 ps at SS from ``u_carrier0``'s
``st_rdata[95]`` register into the top's, where the top read +11.0 ps through the
partition's view. The view gives each output arc one delay, from the late path, so the
early derate of 0.95 leaves it 14 ps long. Taken at 0.90 early, the view gave -3.5 ps on
that path, and the top's global-route and ECO repairs now use 0.90 on the partition
instances (``partition_early_derate``). Sign-off and the views read the committed
constraints unchanged.

The partition's repairs kept 20 ps of hold because its earlier ECO had read hold 8 ps
better than sign-off. On the SPEF that gap is gone, so the tree and global-route repairs
keep 14 ps and the ECO 12 ps. Carrier run 14 took carrier run 13's placement and tree
through the stages from the tree's repair on with those margins, and carrier run 15 redid
its ECO with the renamed nets. Sign-off ran on carrier run 15 without ``--record``, and
every check passed but the record, whose cell area was release run 2's.

========================  ==============  ==============  ==============  ==============
Figure                    release run 2   carrier run 15  release run 2   top run 39
                          partition       partition       top
========================  ==============  ==============  ==============  ==============
setup slack, SS           +11.1 ps        +27.7 ps        +0.7 ps         +7.0 ps
hold slack, FF            +15.1 ps        +11.5 ps        -0.3 ps         +8.6 ps
hold buffers, tree stage  3,555           2,061           n/a             n/a
cells added by the ECO    176             24              892             141
utilization, final        60.4%           59.0%           n/a             n/a
========================  ==============  ==============  ==============  ==============

The top run 39 figures are the flow's own, which now match sign-off; sign-off's run on it
is below. Top run 39 was not rebuilt from the floorplan with the derate, so its global
route is release run 2's, and the partition under it is release run 2's.

Top run 40: slew after the reroute
----------------------------------

Release run 3's top failed sign-off only on data slew, on pins whose nets the ECO's whole
reroute had lengthened::

   fail slew/func/SS: 3 pins over; worst _48184_/A 0.3344 ns (at most 0.32), place4421/Y 0.3234 ns (at most 0.32)
   fail slew/func/FF: 10 pins over; worst u_engine.u_statrd.u_gate_hold.u_icg_copy127/SE 0.3274 ns (at most 0.32)

The ten pins at FF hang on one scan-enable net, 58 pins driven by a BUFx24 that is already
in L. The ECO's slew repair worked without margin on the route before its reroute. It now
keeps 10% (``eco_slew_margin_pct``), and the threshold-swap stage puts the driver of any
pin still over the limit in L. On a copy of release run 3's detailed route, top run 40
ran the stages from the ECO on::

   eco: before, setup 11.5 ps, hold -8.8 ps
   eco: 335 cells added, 2 resized
   vt_swap: before, setup 5.2 ps, hold 7.8 ps
   vt_swap: 0 pins over the slew limit after 1 driver swaps

Sign-off ran on top run 40 after the partition's own run on the same build::

   SIGNOFF PASS iqt_carrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

An earlier sign-off of top run 40 failed only levels and record, because the partition's
run was not yet in its build folder (so the partitions' power was left out of the top's
figure) and its checkout held the figures recorded before release run 3.

========================  ==============  ==============  ==============
Figure                    release run 3   top run 40      limit
========================  ==============  ==============  ==============
setup slack, SS           +4.0 ps         +5.2 ps         >= 0
hold slack, all modes     +7.2 ps         +7.8 ps         >= 0
data slew                 334 ps, 13      passes          320 ps
                          pins
flat setup, SS            -41.0 ps        -31.3 ps        >= 0
clock-buffer density      15 (9.09)       15 (9.09)       2 x mean
========================  ==============  ==============  ==============

Top run 40 is not a clean rebuild: it took release run 3's stages up to detailed routing,
with their stamps rewritten by hand, since the change touches only the ECO and later
stages. Its flat setup miss is the stray buffer of release run 3 (record ``release``),
which a change from the placement on has to fix.

Top run 41: fence buffers and the partition's input checks
-----------------------------------------------------------

Flat timing of release run 3 and top run 40 missed setup on two paths into
``u_carrier3``, both read well by the top's sign-off through the partition's view::

   worst crossing setup in func/SS: -31.3 ps, top to u_carrier3, in_q[3][3]$_DFF_P_/QN -> u_carrier3/sample_q[3]$_DFF_P_/D
   setup  -12.8  top  u_carrier3  480.0  355.0  -125.0  part_window[3][6]$_DFF_P_/QN  u_carrier3/u_ctrl.slot[4]$_SDFFE_PP0P_/D

Sign-off of top run 40 read +98.7 ps and +18.1 ps on the same two paths, at the
partition's pins. Two causes:

* ``place4411`` on the ``in_q[3][3]`` path is a buffer that timing-driven global placement
  added while the input fences were lifted, where the register then stood. The register
  moved into its fence in the vertical channel, and the buffer stayed in the north-west
  corner, 306 um from the partition's pin. The pin saw the slew of that wire, and the
  view's scalar setup on ``in_q[3]`` cannot follow an input slew.
* The view's setup on ``cfg_win_frames[6]`` is one scalar, 256.4 ps at SS, taken without
  the 5% derate on the partition's own path (416 ps of logic and 158 ps of clock tree
  behind the pin). Flat timing adds about 0.05 x (396 + 158) = 28 ps to it.

After global placement each fence now takes the buffers and inverters whose nets reach
only its members, partition pins and ports within 20 um, at the mean of their pins (54 of
them on release run 3's global placement). The top's placement, global-route, ECO and
swap stages take the partition's setup checks at 1.12 late (``partition_check_derate``),
which moved the ``part_window[3][6]`` path from +18.1 ps to -7.5 ps on top run 40's
database. Sign-off and the views read the committed constraints unchanged.

Top run 41 ran the top from global placement on with commit a3090b4's flow, except the
20 um port rule (its fences took no port's buffer, 49 buffers in all), on top run 40's
partition::

   place_global: 49 buffers joined their registers' fences
   eco: before, setup 12.1 ps, hold -0.8 ps
   eco: 214 cells added, 0 resized
   vt_swap: 0 cells R to L, 0 cells L to R; setup 14.0 ps, hold 4.0 ps
   FLAT_TIMING PASS 3 modes at SS and FF: worst setup 14.0 ps, worst hold 4.0 ps, every loaded net annotated, no unconstrained endpoint
   SIGNOFF FAIL iqt_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off's only miss is the record, whose wire length was release run 3's; it ran without
``--record``.

==========================  ==============  ==============  ==============
Figure                      top run 40      top run 41      limit
==========================  ==============  ==============  ==============
setup slack, SS             +5.2 ps         +14.0 ps        >= 0
hold slack, all modes       +7.8 ps         +4.0 ps         >= 0
flat setup, SS              -31.3 ps        +14.0 ps        >= 0
flat setup, crossing paths  -31.3 ps        +36.2 ps        >= 0
flat hold                   +7.8 ps         +4.0 ps         >= 0
clock-buffer density        15 (9.09)       15 (9.09)       2 x mean
==========================  ==============  ==============  ==============

The flat skew between the top's registers and the partitions' is unchanged: at SS the
partitions' port registers capture 46 to 127 ps before the top registers that launch into
them, since the routed tree runs the band's registers later and the partition pins earlier
than the tree stage's estimate. Top run 41 is not a clean rebuild: its partition and the
top's synthesis and floorplan are copies of top run 40's, with their stamps rewritten.

Top runs 44 and 45: the density-held tree to sign-off, and one register on another leaf
-------------------------------------------------------------------------------------------

Top run 44 took the tree of commit 2685eb0 (top run 43o) from release run 4's placement
through routing, the ECO, the threshold swaps and sign-off, with 4 threads in a scratch
checkout whose earlier stamps were rewritten by hand. Its partition is release run 4's.
The density check passes on every stage's database from ``4_cts`` to ``6_final``, 8
against 8.20, since every counted cell is FIRM. Sign-off fails on one setup path and one
slew pin (``levels`` and ``record`` fail only because the partition's own sign-off was not
run in that build)::

   fail setup/func/SS: -0.009634 ns (at least 0), u_engine.u_project.basis_word[1]$_DFF_P_/QN to u_engine.u_project.front_ab[16]$_DFF_P_/D; 1 of 16092 endpoints miss
   fail slew/func/SS: 1 pins over; worst place5408/A 0.3311 ns (at most 0.32)
   FLAT_TIMING FAIL func/SS, bist/SS: setup slack -9.6 ps

The path is an adder chain of 21 LVT cells, so the threshold swaps had nothing left to
take. Its launch register hangs on a copy of the projection's basis gate and its capture
register on ``clk_core_leaf274``, and their clocks part at ``clk_core_level8_0``, the
second stage under the root. Routed, the launch side's ``level7_1`` and ``level6_2`` drive
21.5 and 20.1 fF (70.8 and 65.2 ps) against 14.2 fF on the tree stage's estimate, so the
launch clock arrives 67 ps after the capture clock at SS before the derate. The slew pin
is the end of a 117 um crossing over ``u_carrier2`` driven by a BUFx2 in L, which the ECO's
repair left at 288 ps or less and the reroute raised by 15%.

Every lattice leaf of clk_core carries the same ungated clock, so a register may move to
any of them without a change of function. The ECO now tries, for each path under its
setup margin into a register on a lattice leaf, every leaf within ``eco_skew_reach_um``
(10 um), scores each by the register's worst setup in and out less the hold buffers that
its inputs would then need, and keeps the best. The repairs follow and mend the hold.
Top run 45 ran that ECO (commit 604f506, slew margin still 10%) on top run 44's detailed
route::

   eco: u_engine.u_project.front_ab[16]$_DFF_P_ to clk_core_leaf260_net, setup -9.5 to 48.6 ps
   eco: 1 registers moved to another leaf
   vt_swap: before, setup 11.9 ps, hold 5.1 ps
   vt_swap: 1 pins over the slew limit after 0 driver swaps

==============================  ==============  ==============
Figure (flow, on the SPEF)      top run 44      top run 45
==============================  ==============  ==============
setup at SS                     -9.6 ps         +11.9 ps
hold at FF                      +4.7 ps         +5.1 ps
pins over the slew limit        1 (331 ps)      1
registers moved                 none            1
detailed-route violations       0               0
==============================  ==============  ==============

The figure of 48.6 ps is the ECO's own estimate before the reroute, on a leaf net whose
extraction no longer matched its pins. Top run 45 was not taken to sign-off, and the
shift mode, which the ECO does not time, was not read on it. The slew pin is left to the
ECO's slew margin, which commit 604f506 raises from 10% to 20%. Both changes are first
judged by release run 7.

Top run 46: the crossings' drivers sized in the ECO
---------------------------------------------------

Release run 7 failed sign-off on one data pin::

   fail slew/func/SS: 1 pins over; worst place5408/A 0.3424 ns (at most 0.32)

We read the net on release run 7's databases. Before the ECO, ``part_st_rdata[322]`` ran
from ``repeater2696476`` (a BUFx4 in the horizontal channel at y = 88.6 um, behind
``u_carrier3/st_rdata[34]``) to ``place5408`` in the band at y = 212 um, and read 288.4 ps
at its load. It does not cross ``u_carrier2`` on M7. Its route goes east on M2 to the
strip between the partition's M6 obstruction and the die edge (x = 237.3 um), up that strip
on M3 for 89 um, and back west through the band on M2 and M3, about 135 um of M2 and M3 in
all. Trying other drivers in place on that route gave the wire's own floor:

==================  ====================
Driver              slew at place5408/A
==================  ====================
BUFx4 (as placed)   288.4 ps
BUFx6f              265.9 ps
BUFx8               256.1 ps
BUFx12              245.9 ps
BUFx16f             240.4 ps
BUFx24              236.8 ps
==================  ====================

The ECO's ``repair_design`` (20% margin, so 256 ps) found 19 slew violations and cut ten
of these crossings with a BUFx2 in L placed 6 um after the repeater, at y = 94.8 um. It times
the nets that it creates without wires, so the new BUFx2 looked fine, but after the reroute
it drove the same detour alone: 342.4 ps at ``place5408/A`` and 301.4 ps at
``place5363/A``. The same probe also read the partition pins, which the partition's views
leave without a slew limit: ``u_carrier2/scan_in[0]`` and ``scan_in[1]`` read 386.1 and
373.9 ps after the reroute, driven by channel repeaters over about 210 um of M3 to M5.

The ECO (commit 95fdc60) now sets the design-wide limit to the margin, takes each net over
it whose driver is a buffer or an inverter, and sizes that driver in place to the
smallest drive of its threshold flavour that brings the net, its input net and any
partition pin under the margin, or else to the strongest. Those nets are then kept from
``repair_design``, which still works on the logic-driven ones. Top run 46 ran that ECO and
the stages after it on release run 7's detailed route, at six threads in a scratch
checkout, with release run 7's partition::

   eco: repeater2696476 BUFx4_ASAP7_75t_R to BUFx10_ASAP7_75t_R, 249.6 ps on part_st_rdata[322]
   eco: repeater246231 BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, 254.0 ps on scan_chain[5]
   eco: 17 drivers sized for slew, 2 nets still over 256 ps
   vt_swap: before, setup 11.3 ps, hold 6.6 ps
   vt_swap: 0 pins over the slew limit after 0 driver swaps
   PASS  electrical   19 of 19 items passed, 205 s
   electrical slew/func/SS 0 pins over; worst place5409/A 0.316 ns (at most 0.32)

The two nets left over the margin are the scan-enable nets into the statistics read's gate
copies, already driven by BUFx24 (297.3 and 281.7 ps before the reroute).
``repair_design`` then inserted 5 buffers on 4 logic-driven nets, against 18 on 19 nets
in release run 7.

==============================  ==============  ==============  ========
Figure (sign-off)               release run 7   top run 46      limit
==============================  ==============  ==============  ========
setup at SS                     +11.4 ps        +11.3 ps        >= 0
hold, all modes                 +6.1 ps         +3.9 ps         >= 0
worst data slew                 342.4 ps        316.0 ps        320 ps
worst partition input pin       386.1 ps        under 320 ps    (none)
clock-pin slew at TT            32.0 ps         32.4 ps         60 ps
clock-buffer density            8 (8.20)        8 (8.20)        2 x mean
cells added by the ECO          440             427
==============================  ==============  ==============  ========

Sign-off on top run 46's build passed every judged item but ``levels`` and ``record``,
which fail because that build held no sign-off run of its own partition and no record of
its own. The partition pins' figures come from the flow's OpenSTA with a design-wide limit
of 320 ps, not from sign-off, which does not judge them. The new worst pin,
``place5409/A`` (``part_st_rdata[321]``, still behind a BUFx4), was at 256 ps or less
before the reroute and reads 316.0 ps after it, so the margin that the whole reroute leaves
is about 4 ps. Top run 46 is not a clean rebuild; release run 8 judges the change.
