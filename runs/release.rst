Release runs
============

A release run is the clean rebuild that the release needs: a fresh clone of the
repository, an empty build folder, and one command,

::

   make -j2 signoff THREADS=6 JOBS=8

which synthesizes both levels, takes them to GDS through the ECO stage, writes the views,
runs the sign-off command on each level with ``--record`` and then the project's own checks
(``scripts/signoff.sh``). Every line of the make output was stamped with the wall-clock time,
and the stage times below come from those stamps. The flow ran at six threads and sign-off
at eight jobs. ``-j2`` only lets the top's synthesis run beside the partition's flow.

Release run 1 (commit 4891a5a)
------------------------------

Started at 22:57:30 and ended at 01:19:57 (2 h 22 min), with ``make`` exiting 2 because
five steps failed.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition synthesis to clock tree       4 min       synthesis 52 s
partition global route and repair       4.0 min
partition detailed route                15.1 min
partition ECO (whole reroute)           17.0 min
partition finish and views              1.1 min
top synthesis                           1 min       beside the partition's flow
top floorplan to clock tree             13.8 min    placement 2.2 min
top global route and repair             4.1 min     7 overflow iterations, no overflow
top detailed route                      22.7 min    1 short (u_carrier3, M6)
top ECO (whole reroute)                 23.4 min    898 cells added; the short stayed
top finish and views                    2.0 min
sign-off, ``iqt_carrier``               8.5 min
sign-off, ``iqt_top``                   20.2 min
own checks                              10.2 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   13 passed, 5 failed

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +11.1 ps, hold +15.1 ps, IR 0.378%
sign-off, ``iqt_top``                   FAIL      routing: 2 M6 shorts against partition
                                                  obstructions; slack: setup -1.4 ps at SS, hold
                                                  -6.4 ps at FF (44 endpoints); electrical: slew
                                                  327 ps against 320 on one pin
feed points, both levels                PASS      written again from the final databases
clock density, partition                PASS      5 against 5.20
clock density, top                      FAIL      16 against 8.98 at (66.1, 202.1) um
SLVT share, both levels                 PASS      0%
floorplan check, partition              FAIL      utilization 60.4% against 54% (-2/+6)
floorplan check, top                    FAIL      channel contents: ``_50875_``, the reset gate of
                                                  ``in_valid[1]`` behind a hold buffer (a fault of
                                                  the check, below)
scan shift, both levels                 PASS      4 chains of 849, 849, 849, 846; 5 chains of
                                                  5,166, 5,166, 5,166, 5,152, 425
flat timing                             FAIL      setup -1.4 ps at SS, hold -17.4 ps at SS and
                                                  -6.4 ps at FF
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.421%, VSS 0.541% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.111%, VSS 1.013% (limit 2%); sums 1.53%
                                                  and 1.55%
======================================  ========  ===============================================

The partition's netlist and DEF are byte for byte those of carrier run 13, and its sign-off
figures are the same. The top differs from the stage-by-stage runs in the ways that its
commit does: cor_ready now meets setup (its registers and gates stand beside the link's
pins), data slew fell from 401 ps on 20 pins to 327 ps on one, and flat setup went from
-101.4 ps to -1.4 ps. The two shorts come from the edge blockage of this commit, a 0.2 um
strip across each side edge for the detailed router only: one is the short of top run 32
at ``u_carrier3``, and the other lies at x = 118.326 um, where ``u_carrier0``'s M6
obstruction ends 1.08 um short of its east edge. The flow's detailed router did not flag
the second one.

The corrected floorplan check (record ``floorplan_check``) passes on this run's top database
(7 of 7). It was run by hand after the release run, on the same database.

Release run 2 (commit ceca94c)
------------------------------

Release run 2 differs from run 1 only in the partition edges: the M7 strip lies 0.6 um
inside each partition side edge and stands while both routers run (record ``top_link``).
It started at 23:56:02 and ended at 02:09:46 (2 h 14 min), beside release run 1's top for
its first hour, and ``make`` exited 2 because five steps failed.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition synthesis to clock tree       7.6 min     beside release run 1's top
partition global route and repair       6.1 min
partition detailed route                16.0 min
partition ECO (whole reroute)           18.0 min
partition finish and views              1.4 min
top floorplan to clock tree             11.2 min
top global route and repair             3.9 min     7 overflow iterations, no overflow
top detailed route                      15.2 min    no violation
top ECO (whole reroute)                 17.1 min    900 cells added, no violation
top finish and views                    1.9 min
sign-off, ``iqt_carrier``               7.6 min
sign-off, ``iqt_top``                   18.2 min
own checks                              9.5 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   13 passed, 5 failed

The top's electrical check passes every item and fails only because the pending row for
data slew no longer has a miss under it. The one open class is hold: -0.3 ps at FF on two
endpoints, the scan input of ``u_engine.u_solver.his_word[61]`` and ``wd_in[47]`` of the
history SRAM (10% SRAM derate). Setup is +0.7 ps. Routing passes.

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +11.1 ps, hold +15.1 ps, IR 0.378%
sign-off, ``iqt_top``                   FAIL      hold -0.3 ps at FF (2 endpoints); the stale
                                                  pending row for data slew
clock density, partition                PASS      5 against 5.20
clock density, top                      FAIL      16 against 8.98 at (66.1, 202.1) um
SLVT share, both levels                 PASS      0%
floorplan check, partition              FAIL      utilization 60.4% against 54% (-2/+6)
floorplan check, top                    FAIL      channel contents, ``_50875_`` (the fault of the
                                                  check); the corrected check passes 7 of 7 on
                                                  this database, run by hand afterwards
scan shift, both levels                 PASS      as in release run 1
flat timing                             FAIL      setup passes; hold -3.3 ps at SS
                                                  (``u_carrier0/st_rdata[95]`` into the top's
                                                  register) and -0.3 ps at FF
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.421%, VSS 0.541% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.111%, VSS 1.013% (limit 2%); sums 1.53%
                                                  and 1.55% (limit 3%)
======================================  ========  ===============================================

The partition is again byte for byte carrier run 13. The top's stages up to the clock
tree read the same as top runs 32 and 33 (for example 7 overflow iterations, -25.4 ps and
+1.4 ps after the global route's repairs, as in top run 33), so the flow repeats at six
threads.

``make handoff`` then ran in release run 2's checkout on its build, in 1 min 22 s, and
wrote all 40 files of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one
SDC per mode, the grid script and the sign-off and timing reports, with the manifest::

   MANIFEST PASS 40 files of build/handoff at commit ceca94ce86c7 (not clean, 1 changed or untracked files)

The changed file is ``runs/signoff.csv``, which the release run's ``signoff run --record``
wrote. ``make handoff RELEASE=1`` refuses such a tree, and was not run, since the top is
not signed off.

A first attempt at commit 5bcb73f was stopped after 26 minutes, in the partition's ECO
stage, when top run 31 showed that its link fence broke the top (record ``top_link``).

Release run 3 (commit 3de616f)
------------------------------

Release run 3 is the first with the ECO on sign-off's parasitics, the threshold-swap
stage, the partition's new hold margins and the partition view's early derate in the
top's repairs (record ``signoff``, section ECO on sign-off's parasitics). It started at
05:26:15 and ended at 07:34:19 (2 h 8 min), and ``make`` exited 2 because three steps
failed. A first start at commit 1a090cf was stopped after 9 minutes, because its pending
list still held the rows that this run was to close.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition synthesis to clock tree       5.5 min     top synthesis beside it
partition global route and repair       3.8 min
partition detailed route                14.7 min    no violation
partition ECO (whole reroute)           17.2 min    24 cells added, 373 clock nets kept
partition threshold swaps               0.6 min     none needed
partition finish and views              1.4 min
top floorplan to clock tree             9.7 min
top global route and repair             3.8 min     500 hold buffers
top detailed route                      15.7 min    no violation
top ECO (whole reroute)                 17.0 min    335 cells added, 1,391 clock nets kept
top threshold swaps                     0.9 min     one cell R to L
top finish and views                    2.0 min
sign-off, ``iqt_carrier``               7.1 min
sign-off, ``iqt_top``                   18.6 min
own checks                              10.1 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   15 passed, 3 failed

The ECO stages read as sign-off does now. The partition's ECO saw setup +31.4 ps and hold
+9.7 ps, the top's +11.5 ps and -8.8 ps, and the flow's final reports give +27.7/+11.5 ps
and +4.0/+7.2 ps, which are sign-off's figures. The top's slack passes every item. Its one
failed class is data slew, on pins that the whole reroute lengthened::

   fail slew/func/SS: 3 pins over; worst _48184_/A 0.3344 ns (at most 0.32), place4421/Y 0.3234 ns (at most 0.32)
   fail slew/func/FF: 10 pins over; worst u_engine.u_statrd.u_gate_hold.u_icg_copy127/SE 0.3274 ns (at most 0.32)

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +27.7 ps, hold +11.5 ps, IR 0.350%
sign-off, ``iqt_top``                   FAIL      data slew 334 ps against 320 on 3 pins at SS
                                                  and 327 ps on 10 scan-enable pins at FF; setup
                                                  +4.0 ps, hold +7.2 ps, IR 0.927%
clock density, partition                PASS      5 against 5.20
clock density, top                      FAIL      15 against 9.09 at (30.1, 206.1) um
SLVT share, both levels                 PASS      0%
floorplan check, both levels            PASS      7 of 7 each; partition utilization 59.0%
scan shift, both levels                 PASS      4 chains of 849, 849, 849, 846; 5 chains of
                                                  5,166, 5,166, 5,166, 5,152, 425
flat timing                             FAIL      setup -41.0 ps at SS (``in_q[3][3]`` into
                                                  ``u_carrier3``); hold passes, +5.3 ps at SS
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.420%, VSS 0.538% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.109%, VSS 1.021% (limit 2%); sums 1.53%
                                                  and 1.56% (limit 3%)
======================================  ========  ===============================================

The partition's figures repeat carrier run 15 exactly. The flat setup miss is new: the
output of the top's ``in_q[3][3]`` register, in the channel beside ``u_carrier3``, runs
through three repeaters to ``place4411``, a buffer that the placement's repair put at
(2.0, 228.7) um in the north-west corner, and from there 306 um back to the partition's
pin. The input fences hold the registers and the gates private to them, but a buffer
that the placement adds to such a cone after the fences are set joins no fence (the same
class as review case C8, there on ``cor_ready``). Sign-off of the top, which times the
partition through its view, passes the path; why the view reads it so much better than
flat timing (the 44 fF route ends in a slow edge at the pin) was not traced.
The top's tree differs slightly from release run 2's (891 clock cells against 881), and
its worst square moved to (30.1, 206.1) um.

Release run 4 (commit a3090b4)
------------------------------

Release run 4 adds the fence buffers of global placement and the derate on the
partition's input checks in the top's repairs (record ``signoff``, section Top run 41),
and is the first clean rebuild with the ECO's slew margin and the slew driver swaps (top
run 40). It started at 09:58:04 and ended at 12:12:49 (2 h 15 min), and ``make`` exited
2 because one step failed.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition synthesis to clock tree       5.0 min     top synthesis beside it
partition global route and repair       4.3 min
partition detailed route                15.1 min    no violation
partition ECO (whole reroute)           16.8 min    24 cells added, 373 clock nets kept
partition threshold swaps               0.7 min     none needed
partition finish and views              1.5 min
top floorplan to clock tree             10.7 min    54 buffers joined their fences
top global route and repair             4.4 min     502 hold buffers
top detailed route                      15.4 min    no violation
top ECO (whole reroute)                 17.4 min    350 cells added, 1,391 clock nets kept
top threshold swaps                     1.1 min     none needed
top finish and views                    2.4 min
sign-off, ``iqt_carrier``               8.4 min
sign-off, ``iqt_top``                   21.0 min
own checks                              10.6 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT_TIMING PASS 3 modes at SS and FF: worst setup 10.6 ps, worst hold 3.9 ps, every loaded net annotated, no unconstrained endpoint
   CLOCK_DENSITY FAIL iqt_top: worst 10 um square at (30.1, 206.1)-(40.1, 216.1) um holds 15 clock buffers and inverters, limit 9.09 = 2 x mean 4.54 per square
   17 passed, 1 failed

The top's ECO saw setup +13.7 ps and hold -6.6 ps, and the swap stage then read
+10.6 ps and +3.9 ps, which are sign-off's figures. The worst data slew is 312.7 ps at SS
(``place5398/A``) and 305.4 ps at FF on the scan-enable pins that failed release run 3.

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +27.7 ps, hold +11.5 ps, IR 0.350%
sign-off, ``iqt_top``                   PASS      setup +10.6 ps, hold +3.9 ps, IR 0.927%
clock density, partition                PASS      5 against 5.20 (199 cells)
clock density, top                      FAIL      15 against 9.09 at (30.1, 206.1) um
SLVT share, both levels                 PASS      0%
floorplan check, both levels            PASS      7 of 7 each; partition utilization 59.0%
scan shift, both levels                 PASS      4 chains of 849, 849, 849, 846; 5 chains of
                                                  5,166, 5,166, 5,166, 5,152, 425
flat timing                             PASS      setup +10.6 ps, hold +3.9 ps; crossing paths
                                                  pass in every mode
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.420%, VSS 0.538% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.109%, VSS 1.020% (limit 2%); sums 1.53%
                                                  and 1.56% (limit 3%)
======================================  ========  ===============================================

The partition's figures repeat release run 3 exactly, since no input of its stages
changed in content. The top's tree has the same 891 clock cells and the same worst square
as release run 3.

``make handoff RELEASE=1`` then ran in the release run's checkout on its build, after
``runs/signoff.csv`` (written by ``--record``) was restored to the commit's copy, in
1 min 27 s::

   MANIFEST PASS 40 files of build/handoff at commit a3090b4cf623 (clean); wrote build/handoff/manifest.txt

Figures against release run 3:

========================  ==============  ==============
Figure                    release run 3   release run 4
========================  ==============  ==============
top setup, SS             +4.0 ps         +10.6 ps
top hold, all modes       +7.2 ps         +3.9 ps
top data slew             334 ps          312.7 ps
flat setup                -41.0 ps        +10.6 ps
flat hold                 +5.3 ps         +3.9 ps
top cells (standard)      39,542          39,475
top clock density         15 (9.09)       15 (9.09)
========================  ==============  ==============

Release run 5 (commit e9893d5)
------------------------------

Release run 5 started at 14:17:54 with the density-held tree of top run 43n and was
stopped by hand in the partition's detailed routing at 14:32, when the review of the
changed plan (review case K2) showed that the tree filed two band drivers under the
margin's feed. Its build was deleted.

Release run 6 (commit 2685eb0)
------------------------------

Release run 6 is the first clean rebuild with the density-held tree (top run 43o). It
started at 14:33:11 and ended at 16:43:52 (2 h 11 min), and ``make`` exited 2.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition, synthesis to views           45.2 min    the same figures as release run 4
top floorplan to placement              5.8 min
top tree and cts stages                 3.2 min     804 clock cells, 24 pads
top global route and repair             4.2 min     1,734 hold buffers
top detailed route                      15.0 min    no violation
top ECO (whole reroute)                 15.8 min    423 cells added, 1,304 clock nets kept
top threshold swaps, finish, views      3.2 min     no swap left on the failing path
sign-off, ``iqt_carrier``               7.9 min
sign-off, ``iqt_top``                   19.2 min
own checks                              11.0 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.009634 ns (at least 0), u_engine.u_project.basis_word[1]$_DFF_P_/QN to u_engine.u_project.front_ab[16]$_DFF_P_/D; 1 of 16092 endpoints miss
   fail slew/func/SS: 1 pins over; worst place5408/A 0.3311 ns (at most 0.32)
   CLOCK_DENSITY PASS iqt_top: worst 10 um square at (120.1, 179.1)-(130.1, 189.1) um holds 8 clock buffers and inverters, limit 8.20 = 2 x mean 4.10 per square (804 cells, ...)
   FLAT_TIMING FAIL func/SS, bist/SS: setup slack -9.6 ps
   16 passed, 2 failed

Every figure of the top repeats top run 44, which ran the same flow with 4 threads instead
of 6, so the failing path and the slew pin were known an hour before the run ended (record
``signoff``, section Top runs 44 and 45).

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +27.7 ps, hold +11.5 ps
sign-off, ``iqt_top``                   FAIL      setup -9.6 ps on one path, slew 331.1 ps on one
                                                  pin; hold +4.7 ps
clock density, partition                PASS      5 against 5.20 (199 cells)
clock density, top                      PASS      8 against 8.20 at (120.1, 179.1) um (804 cells)
flat timing                             FAIL      setup -9.6 ps (the same path)
scan shift, MBIST, four-state           PASS      chains as in release run 4
IR at 1.2 x, partition                  PASS      VDD 0.420%, VSS 0.538%
IR at 1.2 x, top                        PASS      VDD 1.118%, VSS 1.067%; sums 1.54% and 1.61%
SLVT share and floorplan, both levels   PASS      0%; 7 of 7 each
======================================  ========  ===============================================

Release run 7 (commit 604f506)
------------------------------

Release run 7 adds the ECO's move of a capture register to another lattice leaf and the
ECO's slew margin of 20% (record ``signoff``, section Top runs 44 and 45). It started at
16:38:37 and ended at 18:49:48 (2 h 11 min), partly beside release run 6's own checks, and
``make`` exited 2.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition, synthesis to views           44.3 min    the same figures as release run 6
top floorplan to placement              6.5 min
top tree and cts stages                 3.2 min     804 clock cells
top global route and repair             4.5 min
top detailed route                      15.8 min    no violation
top ECO (whole reroute)                 16.8 min    ``front_ab[16]`` moved to
                                                    ``clk_core_leaf260``, 440 cells added
top threshold swaps, finish, views      3.0 min     no swap needed
sign-off, ``iqt_carrier``               7.3 min
sign-off, ``iqt_top``                   19.5 min
own checks                              10.3 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst place5408/A 0.3424 ns (at most 0.32)
   CLOCK_DENSITY PASS iqt_top: worst 10 um square at (120.1, 179.1)-(130.1, 189.1) um holds 8 clock buffers and inverters, limit 8.20 = 2 x mean 4.10 per square (804 cells, ...)
   FLAT_TIMING PASS 3 modes at SS and FF: worst setup 11.4 ps, worst hold 6.1 ps, every loaded net annotated, no unconstrained endpoint
   17 passed, 1 failed

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +27.7 ps, hold +11.5 ps, IR 0.350%
sign-off, ``iqt_top``                   FAIL      slew 342.4 ps on ``place5408/A``; setup +11.4 ps,
                                                  hold +6.1 ps, IR 0.934%, clock slew 32.0 ps,
                                                  port skew 32.7 ps
clock density, partition                PASS      5 against 5.20 (199 cells)
clock density, top                      PASS      8 against 8.20 at (120.1, 179.1) um (804 cells)
flat timing                             PASS      setup +11.4 ps, hold +6.1 ps
scan shift, both levels                 PASS      4 chains of 849, 849, 849, 846; 5 chains of
                                                  5,166, 5,166, 5,166, 5,152, 425
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.420%, VSS 0.538% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.118%, VSS 1.066% (limit 2%); sums 1.54%
                                                  and 1.60% (limit 3%)
SLVT share and floorplan, both levels   PASS      0%; 7 of 7 each
======================================  ========  ===============================================

The ECO moved the register as in top run 45, and setup went from -9.6 ps to +11.4 ps. The
slew pin is the one of release run 6, and it rose from 331.1 to 342.4 ps. The wider margin
made the ECO add 17 more cells, and the whole reroute that followed changed the crossing's
wire; its route was not compared with release run 6's.

``make handoff RELEASE=1`` then ran in the release run's checkout on its build, after
``runs/signoff.csv`` was restored to the commit's copy, in 1 min 32 s::

   MANIFEST PASS 40 files of build/handoff at commit 604f506d6fc0 (clean); wrote build/handoff/manifest.txt
   # iqt_carrier sign-off verdict PASS, run on the handed-off files (1 compared)
   # iqt_top sign-off verdict FAIL, run on the handed-off files (6 compared)

Figures against release runs 4 and 6:

========================  ==============  ==============  ==============
Figure                    release run 4   release run 6   release run 7
========================  ==============  ==============  ==============
top setup, SS             +10.6 ps        -9.6 ps         +11.4 ps
top hold, all modes       +3.9 ps         +4.7 ps         +6.1 ps
top data slew             312.7 ps        331.1 ps        342.4 ps
top clock density         15 (9.09)       8 (8.20)        8 (8.20)
top clock cells, pads     891, 61         804, 24         804, 24
flat setup                +10.6 ps        -9.6 ps         +11.4 ps
top verdict               PASS            FAIL            FAIL (slew)
========================  ==============  ==============  ==============

Release run 8 (commit 7814c69)
------------------------------

Release run 8 adds the ECO's driver sizing for slew (record ``signoff``, section Top run
46) and drops the pending row of the slew pin. It started at 19:20:59 and ended at
21:28:52 (2 h 8 min), beside top run 46 and a CI dry run for its first 50 minutes, and
``make`` exited 0.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition, synthesis to views           44.4 min    the same databases as release run 7
top floorplan to placement              6.2 min
top tree and cts stages                 2.9 min     804 clock cells
top global route and repair             3.8 min
top detailed route                      14.0 min    no violation, the same database as
                                                    release run 7
top ECO (whole reroute)                 16.5 min    15 drivers sized up, 427 cells added
top threshold swaps, finish, views      3.2 min     no swap needed
sign-off, ``iqt_carrier``               7.5 min
sign-off, ``iqt_top``                   19.0 min
own checks                              10.5 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK_DENSITY PASS iqt_top: worst 10 um square at (120.1, 179.1)-(130.1, 189.1) um holds 8 clock buffers and inverters, limit 8.20 = 2 x mean 4.10 per square (804 cells, ...)
   FLAT_TIMING PASS 3 modes at SS and FF: worst setup 11.3 ps, worst hold 3.9 ps, every loaded net annotated, no unconstrained endpoint
   18 passed, 0 failed

======================================  ========  ===============================================
Check                                   Result    Figure
======================================  ========  ===============================================
sign-off, ``iqt_carrier``               PASS      setup +27.7 ps, hold +11.5 ps, IR 0.350%,
                                                  data slew 310.9 ps
sign-off, ``iqt_top``                   PASS      setup +11.3 ps, hold +3.9 ps, IR 0.934%, data
                                                  slew 316.0 ps, clock slew 32.4 ps, port skew
                                                  26.0 ps (33.9 ps in shift)
clock density, partition                PASS      5 against 5.20 (199 cells)
clock density, top                      PASS      8 against 8.20 at (120.1, 179.1) um (804 cells)
flat timing                             PASS      setup +11.3 ps, hold +3.9 ps
scan shift, both levels                 PASS      4 chains of 849, 849, 849, 846; 5 chains of
                                                  5,166, 5,166, 5,166, 5,152, 425
MBIST, linked netlists and partition    PASS      all ten macros from four starts
four-state, linked netlists             PASS
IR at 1.2 x, partition                  PASS      VDD 0.420%, VSS 0.538% (limit 1%)
IR at 1.2 x, top                        PASS      VDD 1.118%, VSS 1.066% (limit 2%); sums 1.54%
                                                  and 1.60% (limit 3%)
SLVT share and floorplan, both levels   PASS      0%; 7 of 7 each
======================================  ========  ===============================================

The partition's final database and the top's detailed route are byte for byte those of
release run 7, and the top's ECO, final database and netlist are byte for byte those of
top run 46, so the flow repeats at six threads. The hold margin fell from +6.1 to +3.9 ps,
on ``st_rdata[130]`` into ``u_engine.u_statrd.g_bin[1].low_stage[54]`` at FF, after the
whole reroute. The worst data slew, 316.0 ps at ``place5409/A``, is a crossing that was
under the ECO's margin before the reroute, so 4 ps is all that is left there.

``make handoff RELEASE=1`` then ran in the release run's checkout on its build, after
``runs/signoff.csv`` was restored to the commit's copy, in 1 min 31 s::

   MANIFEST PASS 40 files of build/handoff at commit 7814c698a660 (clean); wrote build/handoff/manifest.txt
   # iqt_carrier sign-off verdict PASS, run on the handed-off files (1 compared)
   # iqt_top sign-off verdict PASS, run on the handed-off files (6 compared)

The record that the run's ``--record`` wrote is committed as ``runs/signoff.csv``.

Commit b5d3bf1 moved the parse of the slew-violator report, which the ECO and the threshold
swaps both use, into ``flow/slew_violators.tcl``. Both stages were run again with it on
release run 8's detailed route at six threads, and wrote databases byte for byte those of
release run 8 (``5_3_eco.odb`` and ``5_4_swap.odb``). The stages after them were not run
again.

Figures against release runs 4 and 7:

========================  ==============  ==============  ==============
Figure                    release run 4   release run 7   release run 8
========================  ==============  ==============  ==============
top setup, SS             +10.6 ps        +11.4 ps        +11.3 ps
top hold, all modes       +3.9 ps         +6.1 ps         +3.9 ps
top data slew             312.7 ps        342.4 ps        316.0 ps
top clock density         15 (9.09)       8 (8.20)        8 (8.20)
flat setup                +10.6 ps        +11.4 ps        +11.3 ps
top verdict               PASS            FAIL (slew)     PASS
own checks                17 of 18        17 of 18        18 of 18
========================  ==============  ==============  ==============

Release run 9 (commit ecf08b2)
------------------------------

Release run 9 adds the density check at any position, the partition's stage that moves
clock cells out of full squares (``carrier_cts``, section Partition trial at 7fc76ca), the
IR report's feed squares that reach a grid node (``ir``, section Two models of the
partition's feed), and the pending row of the top's density. It started at 09:59:52 and
ended at 12:16:46 (2 h 17 min), beside a CI dry run for its first 13 minutes, and ``make``
exited 2 on the one failed own check.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition, synthesis to views           50.0 min    22 clock cells moved in 4_4_squares
top floorplan to placement              5.0 min
top tree and cts stages                 3.0 min     804 clock cells; 4_4 a copy
top global route and repair             4.3 min
top detailed route                      16.1 min    no violation
top ECO (whole reroute)                 17.4 min    13 drivers sized up, 287 cells added
top threshold swaps, finish, views      3.2 min     no swap needed
sign-off, ``iqt_carrier``               7.9 min
sign-off, ``iqt_top``                   19.2 min
own checks                              10.8 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iqt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK_DENSITY PASS iqt_carrier: worst 10 um square at any position (16.58, 66.28)-(26.58, 76.28) um holds 5 clock buffers and inverters, limit 5.20 = 2 x mean 2.60 per square (199 cells, ...)
   CLOCK_DENSITY FAIL iqt_top: worst 10 um square at any position (118.58, 208.57)-(128.58, 218.57) um holds 12 clock buffers and inverters, limit 8.20 = 2 x mean 4.10 per square (804 cells, ...); on 1 um steps from the core's corner the worst square (120.1, 179.1) um holds 8
   FLAT_TIMING PASS 3 modes at SS and FF: worst setup 12.3 ps, worst hold 5.4 ps, every loaded net annotated, no unconstrained endpoint
   IR_REPORT PASS iqt_carrier: worst static drop 3.84 mV (0.499% of 0.77 V) on VDD at 1.2x the virus activity and FF, limit 1%; VDD 3.84 mV; VSS 3.24 mV
   IR_REPORT PASS iqt_top: worst static drop 8.61 mV (1.118% of 0.77 V) on VDD at 1.2x the virus activity and FF, limit 2%; VDD 8.61 mV; VSS 8.21 mV
   17 passed, 1 failed

The partition's ``4_1_gates.odb`` to ``4_4_squares.odb`` and its ``6_final.odb`` are byte
for byte those of carrier run 16, so the trial repeats at six threads. The top's tree is
built as in release run 8, and its ``4_cts`` figures (-3.5 ps setup, +9.5 ps hold
estimated, 24 pads) are those of release run 8 within one instance. The moved clock
cells shifted the partition's insertion delay at SS from 217.9 to 214.6 ps, and the top
was rebuilt on the new views. Its hold margin rose from +3.9 to +5.4 ps and its worst
data slew fell from 316.0 to 295.2 ps (``place5405/A``). In the partition the worst VDD
drop at 1.0 times rose from 2.68 to 3.20 mV, at ``clkbuf_2_1_0_clk_core`` as before; the
cause was not traced.

A probe with the flow's OpenSTA at SS (a design-wide limit of 320 ps on the top's final
database with its SPEF and the partition's SS view, not committed) read the worst slew at
a partition input pin as 240.3 ps at ``u_carrier2/scan_in[0]``; on the rebuild at
7df0918 it read 223.0 ps there, release run 8's figure.

``make handoff RELEASE=1`` then ran in the release run's checkout on its build, after
``runs/signoff.csv`` was restored to the commit's copy, in 1 min 11 s (``handoff``). The
record that the run's ``--record`` wrote is committed as ``runs/signoff.csv``.

Commit 328c650 moved the clock-cell walk and the row table of ``clock_gates.py``,
``clock_spread.py`` and ``clock_squares.py`` into ``flow/clock_cells.py``. The three stages
were run again with it on the partition of a rebuild at 7df0918 and wrote their
databases byte for byte as before; release run 9's databases of those stages are byte
for byte the same as that rebuild's. The stages after them were not run again.

=========================  ==============  ==============  ==============
Figure                     release run 7   release run 8   release run 9
=========================  ==============  ==============  ==============
top setup, SS              +11.4 ps        +11.3 ps        +12.3 ps
top hold, all modes        +6.1 ps         +3.9 ps         +5.4 ps
top data slew              342.4 ps        316.0 ps        295.2 ps
partition setup (ps)       +27.7           +27.7           +25.2
partition hold (ps)        +11.5           +11.5           +11.7
density at any position,   not counted     6 and 12        5 and 12
partition and top
density on 1 um steps      5 and 8         5 and 8         5 and 8
flat setup                 +11.4 ps        +11.3 ps        +12.3 ps
top verdict                FAIL (slew)     PASS            PASS
own checks                 17 of 18        18 of 18        17 of 18
=========================  ==============  ==============  ==============

Release run 8's figures at any position come from a rebuild at 7df0918, whose final
databases are those of release run 8.

Release run 10 (commit 47883c6)
-------------------------------

Release run 10 is the first clean rebuild with the top's clock cells on slots
(``top_cts``, section Clock slots). It started at 14:39:06 and ended at 16:53:26
(2 h 14 min), and ``make`` exited 2 on two failed steps, the top's sign-off and flat
timing, both on one hold path. A first start at commit 39978a1 was stopped in the
partition's detailed route when the review of the slot tree (review cases S1 to S3)
changed the pads.

======================================  ==========  =====================================
Stage                                   Wall time   Note
======================================  ==========  =====================================
partition, synthesis to views           49.3 min    byte for byte release run 9's
top floorplan to placement              6.1 min     1,127 clock slots
top tree and cts stages                 2.2 min     795 clock cells, 21 pads
top global route and repair             3.9 min
top detailed route                      14.1 min
top ECO (whole reroute)                 16.5 min    117 cells added, 17 resized, 2
                                                    registers moved to another leaf
top threshold swaps, finish, views      3.1 min     no swap left on the hold path
sign-off, ``iqt_carrier``               7.2 min
sign-off, ``iqt_top``                   20.4 min
own checks                              11.6 min
======================================  ==========  =====================================

::

   SIGNOFF PASS iqt_carrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iqt_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail hold/func/FF: -0.003058 ns (at least 0), u_coreif.window[6]$_DFF_P_/QN to part_window[3][6]$_DFF_P_/D; 3 of 16072 endpoints miss, by 0.007017 ns in all
   CLOCK_DENSITY PASS iqt_top: worst 10 um square at any position (28.81, 194.00)-(38.81, 204.00) um holds 8 clock buffers and inverters, limit 8.11 = 2 x mean 4.05 per square (795 cells, ...)
   FLAT_TIMING FAIL func/FF, shift/FF, bist/FF: hold slack -3.1 ps
   16 passed, 2 failed

The partition's databases are byte for byte those of release run 9. At the top the
density check passes on the final placement for the first time at any position, with
the figure of the cts stage. The hold miss runs from ``u_coreif.window[6]`` through one
R inverter to the window registers of ``u_carrier3`` and ``u_carrier2``, clocked 76 ps
after the launch at FF. The swap stage took only the data path's gates and stopped with
``vt_swap: no swap left on the path to part_window[3][6]$_DFF_P_/D``. Commit 69b1abd lets
it take the launching register as well and keep 5 ps of hold. On this run's ECO
database it then swaps 6 cells L to R and reads hold +5.5 ps and setup +3.4 ps (in a
scratch folder, not taken further).

Other figures of the top: setup +3.4 ps at SS (``u_project.mac_first`` to
``acc_low[335]``), port skew 40.2 ps at SS (``in_valid[0]``, 40 ps before the clk_core
mean of 388.3 ps), clock slew 28.8 ps, data slew 289.8 ps, 39,628 placed cells, IR at 1.2
times 1.117% on VSS and 1.116% on VDD, 163.1 mW.

Idle cycles in the virus run
----------------------------

The release asks the virus run to show that the solver and the projection never wait for
a window between its first and last job. The bench now reports that wait as the upper
bound of the design plan (section Job timing and busy), summed over the run, and checks
it against a lower bound taken from the offers. Both were run at commit df6479a on the
RTL, with ``make bench THREADS=2`` and sign-off's bench group
(``signoff run signoff/iqt_top.toml -j 2 --only bench``). The virus run prints::

   [  47864.7 ns] virus: between job 0 and job 103 the engine waited for a window at least 0 and at most 0 cycles
   FIGURE solver_idle_cycles 0
   FIGURE projection_idle_cycles 0
   BENCH PASS

JOBS reads 104, as many as the offers matched to the model, so every job was offered and
consecutive offers are consecutive jobs. The newest window steps by one between 51 pairs
of jobs and by two between 52. A local print of each pair (not committed) showed that
job ``k + 1``'s window closed at least 70 cycles before job ``k``'s offer where it steps
by one, and at least 8 cycles before where it steps by two.

=================================  =====================  =====================
Bench                              Before (eaaaa54)       After (df6479a)
=================================  =====================  =====================
``samples_per_cycle``              4.000                  4.000
``update_latency_cycles``          788                    788
``solver_idle_cycles``             not reported           0
``projection_idle_cycles``         not reported           0
virus run                          47,857 cycles          47,865 cycles
sign-off's bench group             not run                15 of 15 items, 25 s
=================================  =====================  =====================

The virus run is 8 cycles longer because it reads JOBS at the end. In two passes the ten
runs took 6.3 s and 7.4 s under ``make bench``, and 5.3 s and 4.7 s of simulation in
sign-off (``rtl_simulation_s``), against the 40 s allowed. Sign-off's coverage group passes 28 of 28 items.

The figure was seen to fail on three local edits, none of them committed:

* The virus case was generated again with windows of 64 frames, twice the minimum, into
  a scratch folder by a local script that calls the functions of ``tests/gen_cases.py``,
  and the bench ran on it with ``+test=virus +cases=`` that folder. Every job then waits
  for its window, and the figures are positive. The run passes, because the
  specification does not forbid a wait::

     [  47514.7 ns] virus: between job 0 and job 77 the engine waited for a window at least 10265 and at most 19712 cycles
     FIGURE solver_idle_cycles 19712
     FIGURE projection_idle_cycles 19712

* With the filter's bank switch at 600 cycles (``delay_min`` and ``delay_max`` in the
  virus run), updates are replaced before they are offered and the figures are not
  printed::

     ERROR virus: cycle 48167: idle cycles not computed: JOBS is 104 against 68 offers, so a replaced update hides a job
     BENCH FAIL 1 checks failed

* With the shortest job set to 512 cycles in place of 256, on the case with long windows,
  the upper bound falls to 0 under the lower bound and the run fails::

     ERROR virus: cycle 47515: job 1 took window 1, which closed 186 cycles after the offer of job 0, and the start rule allows a wait of 0
     ERROR virus: cycle 47515: idle cycles not computed: 77 of 77 jobs waited longer than the start rule allows
     BENCH FAIL 5 checks failed

With windows of the minimum length the upper bound is 0 from the window spacing alone, so
in the virus run the design's part of the evidence is the lower bound, which is 0 for
every pair. The IR report's notes now repeat the two figures from the sign-off report
beside its power table (commit d85fe5d). That line was tried by calling its function on
this bench group's report, and not in a whole IR report, since this checkout holds no
databases. Mutants and the gate-level simulation were not run.
