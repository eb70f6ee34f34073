Top link registers, private gates and the partition edges
=========================================================

Top run 27 left two sign-off classes open at the top, and the flat-timing script failed
on a third. All three came from where cells ended up, not from the constraints.

* Setup on ``cor_ready`` (-35.8 ps at SS). Global placement had put ``u_corlink.cor_valid``,
  ``ready_seen``, ``pending``, ``offered`` and ``transferred`` at x = 73 to 77 um, 160 um
  west of the link's pins on the east edge, next to the engine logic that reads them.
  ``cor_ready`` crossed the band through two repeaters, and the hold repair then added two
  buffers to a path with no room left for them.
* Flat setup (-101.4 ps at SS, ``in_q[3][4]`` to ``u_carrier3/sample_q[4]``). The input
  register stood in its fence in the vertical channel, but the inverter behind it (the
  scan flop has only QN) stood at (7.5, 224.3) um, the north-west corner of the band. Its
  path went 250 um out and back through three long-wire buffers, and arrived at the
  partition pin with a 189 ps slew.
* Data slew (401 ps on 20 repeater inputs). With M7 as its top layer, the global router
  gave M7 over the partitions no capacity, so the south row's crossings went round the
  partitions (record ``top_route``, section M7 over the partitions).

The first two have one cause. Global placement runs with the fences lifted and the
channels blocked (record ``top_place``), and the fences are set again afterwards, which
moves their registers but not the gates that only those registers drive or load. A gate
between a channel register and a partition pin cannot be placed in a blocked channel, so
global placement put it in the band.

Changes
-------

* Each carrier input fence also holds the gates that only its registers load, two levels
  deep, and the inverters and buffers that only they drive. The floorplan script traces
  these cones on the netlist (25 registers and 26 gates a fence).
* The link's registers, with the gates that only they load (four levels) or drive (two
  levels), 557 cells in all, start at the east end of the band (a 12 um strip) after
  global placement. This region is SUGGESTED: it moves its members and is then dropped,
  since a fence there keeps other cells out (top run 31, below).
* The global router's stack ends at M8 with no capacity, so that M7 over the partitions
  has its full capacity (record ``top_route``).
* M7 is blocked in a 0.6 um strip inside each partition's west and east edge while the
  routers run, and the blockages are taken out before the database is written.

Trials
------

=======  ==================================================  ===========  ================================
Run      Change                                              Stage        Result
=======  ==================================================  ===========  ================================
top 29   link registers fenced (266), M8 stack, M7 blocked   global       -59.1 ps after the tree at
         0.2 um across each side edge, for both routers      route        ``cor_valid`` (its gates still
                                                             (stopped)    160 um west); global route
                                                                          still in overflow iterations
                                                                          (66) after 40 minutes
top 30   as 29, with the gates that the link's registers     clock tree   -13.5 ps after the tree, at the
         load (427 cells)                                    (stopped)    solver's ``part[41]``
top 31   every fence with its private gates on both sides,   global       30 overflow iterations, no
         no edge blockage                                    route        overflow; -2,046 ps after the
                                                                          repairs, on ``cor_taps``
top 32   link region SUGGESTED; blockage across the edges    detailed     7 iterations; -18.1 ps after
         for the detailed router only                        route        the repairs (solver); one M6
                                                                          short at (129.41, 62.34) um
top 33   blockage a 0.6 um strip inside each side edge,      detailed     7 iterations; no violation after
         for both routers                                    route        the detailed route
=======  ==================================================  ===========  ================================

In top run 31 the link's fence held only its 557 members on 14.7% of its area, while the
12 um column west of it filled to 70.4% (40.8% in top run 27). The global router's detours
through that column gave the ``cor_taps`` outputs nets of 89 and 98 fF, and the outputs
missed by 2 ns. A fence in OpenROAD's legalizer is exclusive, so the region was changed to
one that only places its members. Top run 29 carried the same fence, which explains its
slow global route: top run 33 has the blockages in the global route as well and took 7
iterations.

In top run 32 the 0.2 um strip across the edge only moved the short from the M7 track at
x = 129.424 um (top run 25) to the next free one, at 129.616 um. A routing cell is 0.57 um,
and the cell at each side edge lies almost wholly over the partition, so the global router
planned the step from M7 down to M6 in it. The strip now lies inside the edge and is wider
than a routing cell.

=================================  ==============  ==============  ==============
Figure                             top run 27      top run 32      top run 33
=================================  ==============  ==============  ==============
``cor_valid`` placed at x (um)     76.0            226.7           226.7
inverter behind ``in_q[3][4]``     (7.5, 224.3)    (121.6, 58.9)   (121.6, 58.9)
M7 demand, global route            15,373          60,393          59,343
wire length, global route (um)     437,789         404,034         403,986
overflow iterations                15              7               7
shorts after detailed route        0               1               0
=================================  ==============  ==============  ==============

Release runs and top run 34
---------------------------

Release run 1 (commit 4891a5a) still had the 0.2 um strips for the detailed router only.
Its route kept the short at ``u_carrier3``, and sign-off's own router check found a second
one at (118.326, 154.384) um: a via in the 1.08 um margin between ``u_carrier0``'s M6
obstruction and its east edge, touching the obstruction's end. The flow's detailed router
had not flagged it. Release run 2 (commit ceca94c), with the strips inside the edges, routes
with no violation, and its sign-off passes routing, data slew and ``cor_ready``'s setup.

The strips are now placed from the partition's M6 obstruction: from each side edge to
0.6 um inside the obstruction, [117.726, 119.406] um at ``u_carrier0``'s east edge. Top
run 34 took top run 33's clock tree through routing, ECO and finishing with them. Its
detailed route and ECO reroute end with no violation, and sign-off's routing check passes
(6 of 6, ``signoff run --only routing``). No M7 supply strap lies within the strips.
