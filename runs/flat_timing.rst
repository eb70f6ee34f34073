Flat timing across the hierarchy
================================

Sign-off times the top against the partition's Liberty view, so paths that run inside a
partition are cut at its pins and the real clock skew between the top and the partitions
is never seen. ``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in OpenSTA on
the flat design instead. Each session links ``iqt_top`` with all four ``u_carrierN``
resolved to the partition's own gates, reads the top's SPEF and the partition's SPEF once
for each copy (``read_spef -path u_carrierN``), and reads ``constraints/iqt_top.sdc`` with
``SIGNOFF_MODE`` set and ``clock_tree_built`` at 1, so that the port budgets count from the
tree's mean arrival. Clocks are propagated, the analysis is on-chip variation, and
recovery, removal and clock-gating checks are on.

There is one session for each mode (func, shift, bist) and corner (SS, FF), six in all,
each with one thread and one corner of the Liberty that ``flow/libs.tcl`` lists. Up to
four run at once. Setup and hold are both judged in every session.

Usage::

    python3 scripts/flat_timing.py [--build build] [--out build/flat_timing] [--jobs 4]
        [--top-netlist F] [--partition-netlist F] [--top-spef F] [--partition-spef F]
        [--sdc F] [--paths 20] [--timeout 3600]

The defaults are ``build/iqt_top/6_final.v``, ``build/iqt_carrier/6_final.v`` and the two
``6_final.spef``. In a SPEF path ``{CORNER}`` becomes ``SS`` or ``FF``, so sign-off's
extraction is read with ``--top-spef build/signoff/NAME/parasitics/{CORNER}.spef``. ASAP7
has one set of extraction rules, so one SPEF serves both corners by default. A make
target::

    .PHONY: flat-timing
    flat-timing:
    	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(BUILD)/flat_timing --jobs 4

Each session leaves ``sta.log``, the ten worst paths (``setup.rpt``, ``hold.rpt``), the
worst crossing paths (``crossing_setup.rpt``, ``crossing_hold.rpt``), every crossing
endpoint with its slack and clock latencies (``crossing.tsv``), and the lists behind the
annotation and constraint counts. ``skew.tsv`` collects the skew groups of all sessions.

Verdict
-------

The last line is ``FLAT_TIMING PASS`` or ``FLAT_TIMING FAIL`` with the reasons. A run
fails on:

* negative setup or hold slack in any session, or no timed path at all;
* a loaded net without parasitics, or a partially annotated driver;
* an unconstrained endpoint, or a register clock pin that no clock reaches, in any mode;
* no path across a partition boundary;
* a missing tool, netlist, SPEF or SDC, a SPEF of the wrong design, any message while
  the Liberty, netlists, SPEF or SDC are read, a connected instance without a Liberty
  view, a crash, a missing result line or a time-out.

Three things are accepted and counted apart. Taps and fill have no Liberty view and stay
black boxes, as long as nothing connects to them. A driver whose net has no load (the
unused ``s_axi_*prot`` ports) needs no parasitics. A partition output that the top leaves
open (``win_done`` of ``u_carrier1`` to ``u_carrier3``) makes the SPEF reader warn
(STA-1655), and the warning is accepted only when that pin has no net outside.

``check_setup`` lists an endpoint that only ``set_max_delay`` bounds as unconstrained. The
two reset synchronizer inputs are such endpoints in func and bist, so an endpoint with a
finite slack counts as constrained, and one held by a constant is left out.

The clock skew of a crossing path is the capture latency less the launch latency, both
from the path's own check (late launch and early capture for setup, the reverse for
hold). The runner prints the worst crossing paths of each session and a skew table for
func, grouped by direction (``top>u_carrier0``, ``u_carrier0>top`` and so on).

Differences from sign-off
-------------------------

* The SEQ views are read from a run-time copy in which the ICG's enabled clock arc has no
  ``when`` condition. OpenSTA passes no rising edge through an ICG whose SE is held at 1,
  so with the kit's views shift mode left 18,386 endpoints unconstrained. With the copy
  it leaves none. Sign-off reads its views the same way.
* In the flat session the SDC's mean clock arrival is taken over every register,
  partitions included, and in ``sta`` the helper cannot leave the SRAM clock pins out.
  Sign-off of the top takes the top's own registers. Port paths therefore count from
  another reference register (``u_carrier0/u_accum.g_bin[4].stored_cross_i[15]`` on the
  placed netlists), and sign-off remains the judge of port budgets.
* ``iqt_top.sdc`` derates only ``fakeram_256x64`` by 10%, so in the flat run the
  partition's ``fakeram7_256x32`` gets 5%. Its paths are judged at 10% by the partition's
  own sign-off. Adding ``fakeram7_256x32`` to the top's SRAM derate, as in
  ``iqt_carrier.sdc``, would close this gap.
* In func, paths into scan inputs are timed too, since ``scan_en`` at 0 leaves the SI
  setup check in place. The partitions' scan links (``u_carrier1>u_carrier2`` and so on)
  show up as crossing paths.

Runs
----

No final netlist or SPEF exists yet, so we developed on placed netlists: the top from the
clock-tree trial's copy of ``3_place.v`` and the partition's ``3_place.v`` of 09:11. The
SPEFs are placement estimates written in a scratch folder with ``estimate_parasitics
-placement -spef_file``, only to exercise the reading path. The flat design has 153,038
leaf instances, 28,218 in each partition and 9,911 taps. We checked the stitching at the
boundary on one net: the top's part of ``u_carrier0/xi_valid`` carries 22.29 fF, the
partition's 0.195 fF, and the timer sees 22.48 fF of wire on the joined net.

The top has no clock tree, so the ``clk_core`` port drives about 9,000 pins on one net,
and every slack below is tens of nanoseconds negative. These runs show the checks, not the
design's timing.

=================================================  ======================================================  ====
Input                                              Reasons on the FAIL line                                Exit
=================================================  ======================================================  ====
placed netlists and their SPEFs                    setup and hold slack only (-29,266.9 and -24,833.0 ps)  1
partition SPEF missing                             ``partition SPEF .../no_such.spef not found``            1
partition's SPEF given as the top's                ``... is no SPEF of iqt_top``                            1
partition SPEF without 25 nets                     ``100 unannotated drivers``, then slack                  1
one clock gate cut from ``clk_core``               ``828 unconstrained endpoints``, 384 register clock      1
(netlist and SPEF written from the cut database)   pins that no clock reaches, then slack  
cut netlist with the uncut SPEF                    STA-1651, the gate's ``CLK`` is not on ``clk_core``     1
``sta`` not on ``PATH``                            ``sta is not on PATH``                                   1
``--timeout 5``                                    ``timed out after 5 s`` in all six sessions             1
early crash of ``sta`` (since fixed)               ``sta exited with status -11``                           1
=================================================  ======================================================  ====

The cut clock removes ``u_fft.g_stage[1].u_stage_gate.u_icg`` from ``clk_core`` in the
partition, so 96 registers in each copy lose their clock::

    FLAT constrained unconstrained=828 unclocked=384 held=0 max_delay_only=2
    FLAT_TIMING FAIL func/SS, func/FF, shift/SS, shift/FF, bist/SS, bist/FF: 828 unconstrained
    endpoints; func/SS, func/FF, shift/SS, shift/FF, bist/SS, bist/FF: 384 register clock pins
    that no clock reaches; func/SS, bist/SS: setup slack -29217.3 ps; ...

The same session on the intact netlist::

    FLAT netlist leaves=153038 partition_leaves=28218 physical_only=9911
    FLAT spef files=5 open_partition_pins=3
    FLAT annotation unannotated=0 partial=0 unloaded=6
    FLAT constrained unconstrained=0 unclocked=0 held=0 max_delay_only=2
    FLAT crossing check=setup paths=1626 worst_ps=-25838.8

Each of the 1,626 crossing endpoints is reported once per check. A session took 66 to 92 s
and at most 1.8 GB, and the six took 2 min 20 s to 2 min 55 s at four jobs. Reading the
SDC takes about half of a session, because the mean arrival times the whole design.

The crash in the table came from asking for a clock pin's arrival while path ends from
``find_timing_paths`` were still held, which freed their storage. The script now reads
every path end out before it asks for any arrival.

Not checked
-----------

* When this record was written no PASS had been seen on real data, because the top had no
  clock tree. The first PASS on final netlists and SPEF came in top run 41 and release
  run 4 (records ``signoff`` and ``release``), and every release run has read the final
  netlists with fill and decap and the flow's SPEF.
* The option for sign-off's ``parasitics/{CORNER}.spef`` has not been tried.
* The TT corner is not run.
* The stitching of parasitics across the partition pins was checked on one net only.
