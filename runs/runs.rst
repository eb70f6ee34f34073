Run table
=========

One row for each trial of the flow. Timing is at SS (setup) and FF (hold) with estimated
parasitics, and with ideal clocks except after the tree. Overflow is the global placer's
congestion estimate (share of tiles over capacity), since global routing has not run. Area
is the design area that OpenROAD reports after placement, partitions and SRAMs included.

=========================  ===============  ========  ==========  =========  ========  =====  ==========
Run                        Stage reached    WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)
=========================  ===============  ========  ==========  =========  ========  =====  ==========
carrier 1, raw ports       placement        -95.8     -6.31       -9.4       n/a       n/a    n/a
carrier 2, scan_en free    placement        -1240.6   -2577.08    1.8        n/a       n/a    n/a
carrier 3, cfg 600 ps      placement        -105.8    -2.27       1.8        n/a       n/a    n/a
carrier 4, cfg 350 ps      placement        +21.2     0.00        -3.8       10.7%     n/a    4,824
carrier 5, first tree      clock tree       -72.7     -0.58       +5.0       n/a       n/a    n/a
top 1, tck flops           global place     n/a       n/a         n/a        n/a       n/a    n/a
top 2, facing SRAMs        global place     n/a       n/a         n/a        n/a       n/a    n/a
top 3, band fence          global place     n/a       n/a         n/a        n/a       n/a    n/a
top 4, blockages           global place     n/a       n/a         n/a        n/a       n/a    n/a
top 5, input fences        placement        -621.7    -301.98     -6.4       58.0%     n/a    44,938
top 6, new RTL, band 45%   placement        -425.1    -36.51      -8.3       53.9%     n/a    43,605
carrier 6, prefix adders   placement        +22.2     0.00        +1.8       n/a       n/a    4,815
top 7, engine selects      placement        -246.1    -15.81      -8.2       n/a       n/a    n/a
top 8, engine stages       placement        -11.8     -0.02       -8.4       54.1%     n/a    43,633
carrier 7, tree and hold   clock tree       -90.3     -0.84       +4.2       n/a       n/a    n/a
carrier 8, cloned gates    clock tree       +18.0     0.00        +9.3       n/a       n/a    n/a
carrier 9, fill            global route     -1.3      -0.00       0.0        0         n/a    n/a
carrier 10, SRAM pins      detailed route   n/a       n/a         n/a        0         stop   n/a
carrier 11, first GDS      sign-off         +12.8     0.00        -0.4       0         0      3,909
carrier 12, slew, ECO      sign-off         +20.3     0.00        +1.6       0         0      3,918
carrier 13, lattice tree   sign-off         +11.1     0.00        +15.1      0         0      4,163
top 9, routed views        global place     n/a       n/a         n/a        n/a       n/a    n/a
top 10, no routability     placement        -0.9      -0.00       -7.3       n/a       n/a    n/a
top 11, first GDS          sign-off         -37.3     -0.16       -43.4      0         0      6,387
top 12, region feeds       clock tree       -18.8     -0.02       +9.4       n/a       n/a    n/a
top 13, port groups        clock tree       -24.1     -0.03       +9.4       n/a       n/a    n/a
top 14, no pad swaps       clock tree       -23.0     -0.03       +9.4       n/a       n/a    n/a
top 15, port-register D    sign-off         -20.2     -0.02       -12.4      0         n/a    n/a
top 16, buffer gap 7 um    clock tree       -9.2      -0.01       +9.8       n/a       n/a    n/a
top 18, blockages, fences  global place     n/a       n/a         n/a        n/a       n/a    n/a
top 19, fences on edge     placement        n/a       n/a         n/a        n/a       n/a    n/a
top 20, fences late        placement        +7.9      0.00        -8.3       n/a       n/a    n/a
top 21, port logic, band   placement        +7.9      0.00        -8.3       n/a       n/a    n/a
top 22, IR trial, grid     sign-off, IR     n/a       n/a         n/a        0         0      n/a
top 23, scan lockups       sign-off slack   -41.7     -0.32       -53.5      n/a       n/a    n/a
top 24, integrated         sign-off         -4.9      -0.01       -21.6      0         0      6,124
top 25, M7 on partitions   detail route     n/a       n/a         n/a        0         2      n/a
top 26, run 25 and ECO     ECO (stopped)    n/a       n/a         n/a        0         1      n/a
top 27, ECO margins        sign-off         -35.8     -0.07       +1.7       0         0      6,174
top 28, hold keeps setup   sign-off slack   -35.8     -0.07       +1.7       0         0      n/a
top 29, link fence, M8     global route     -59.1     -0.10       +7.9       n/a       n/a    n/a
top 30, link gates         clock tree       -13.5     -0.02       +9.1       n/a       n/a    n/a
top 31, private gates      global route     -2046.4   -24.34      +3.7       0         n/a    n/a
top 32, suggested region   detailed route   -18.1     -0.06       +4.1       0         1      n/a
top 33, edge strips        detailed route   -25.4     -0.08       +1.4       0         0      n/a
release 1, top             sign-off         -1.4      -0.00       -6.4       0         2      6,115
release 2, top             sign-off         +0.7      0.00        -0.3       0         0      6,114
top 34, east-edge strips   routing check    n/a       n/a         n/a        0         0      n/a
top 35, two delay cells    sign-off         -4.2      -0.01       -2.3       0         0      n/a
top 36d, legal clock tree  global route     -15.1     -0.05       -11.4      0         n/a    n/a
top 36i, density repair    clock tree       -18.6     -0.04       +10.0      n/a       n/a    n/a
carrier 14, hold margins   sign-off         +29.0     0.00        +10.1      0         0      4,045
carrier 15, net names      sign-off         +27.7     0.00        +11.5      0         0      4,045
top 37, ECO on SPEF        sign-off slack   +3.9      0.00        -7.3       0         0      n/a
top 38, clock wires kept   ECO              +5.8      0.00        +0.5       0         0      n/a
top 39, net names, swaps   sign-off         +7.0      0.00        +8.6       0         0      n/a
release 3, top             sign-off         +4.0      0.00        +7.2       0         0      6,073
top 40, ECO slew margin    sign-off         +5.2      0.00        +7.8       0         0      6,073
top 41, fence buffers      sign-off         +14.0     0.00        +4.0       0         0      6,048
release 4, top             sign-off         +10.6     0.00        +3.9       0         0      6,058
top 42, pad offset 5 um    clock tree       -7.4      -0.01       +9.1       n/a       n/a    n/a
top 43a, counted squares   clock tree       -1.7      -0.00       +9.9       n/a       n/a    n/a
top 43b, four branches     clock tree       -13.8     -0.02       +9.9       n/a       n/a    n/a
top 43c, level 1 of 12     clock tree       -13.8     -0.02       +9.9       n/a       n/a    n/a
top 43f, spread, repair    clock tree       -26.4     -0.06       +9.6       n/a       n/a    n/a
top 43g, FIRM sites        tree (stopped)   n/a       n/a         n/a        n/a       n/a    n/a
top 43h, fence edges       clock tree       -33.4     -0.08       +9.9       n/a       n/a    n/a
top 43i, equal delay       clock tree       -17.8     -0.03       +9.7       n/a       n/a    n/a
top 43j, step 20 ps        clock tree       -20.8     -0.03       +9.7       n/a       n/a    n/a
top 43k, FIRM pads         clock tree       -24.3     -0.04       +9.7       n/a       n/a    n/a
top 43l, root pads         clock tree       -29.5     -0.05       +9.7       n/a       n/a    n/a
top 43m, pad reach 20 um   clock tree       -26.5     -0.04       +9.7       n/a       n/a    n/a
top 43n, site centres      clock tree       -15.8     -0.03       +9.7       n/a       n/a    n/a
top 43o, own regions       clock tree       -3.5      -0.01       +9.5       n/a       n/a    n/a
top 44, tree to sign-off   sign-off         -9.6      -0.01       +4.7       0         0      6,210
top 45, register on leaf   ECO              +11.9     0.00        +5.1       0         0      n/a
release 6, top             sign-off         -9.6      -0.01       +4.7       0         0      6,210
release 7, top             sign-off         +11.4     0.00        +6.1       0         0      6,212
top 46, crossing drivers   sign-off         +11.3     0.00        +3.9       0         0      6,211
release 8, top             sign-off         +11.3     0.00        +3.9       0         0      6,211
carrier 16, any-position   final (flow)     +25.2     0.00        +11.7      n/a       0      n/a
top 47a, square repair     tree (stopped)   -3.5      -0.01       +9.5       n/a       n/a    n/a
top 47b, clock columns     tree (stopped)   -3.5      -0.01       +9.5       n/a       n/a    n/a
top 47c, 5.6 um, 11 bins   clock tree       -23.0     -0.03       +9.7       n/a       n/a    n/a
top 48a, slots, mid rows   cts (stopped)    n/a       n/a         n/a        n/a       n/a    n/a
top 48b, slots 80 um away  clock tree       n/a       n/a         n/a        n/a       n/a    n/a
top 48c, penalty 5 um      clock tree       -20.7     -0.04       +1.7       n/a       n/a    n/a
top 48d, own regions       final (flow)     +10.4     0.00        +9.1       n/a       0      n/a
top 48e, pad regions       clock tree       -15.8     -0.03       +9.6       n/a       n/a    n/a
release 9, top             sign-off         +12.3     0.00        +5.4       0         0      6,198
release 10, top            sign-off         +3.4      0.00        -3.1       0         0      6,111
release 11, top            sign-off         +3.4      0.00        +5.5       0         0      6,111
=========================  ===============  ========  ==========  =========  ========  =====  ==========

Carrier run 16 and top runs 47a to 47c are the trials of squares at any position
(``carrier_cts`` and ``top_cts``, sections of that name). Carrier run 16 gives the flow's
own final timing, and top runs 47a and 47b the figures of the CTS database that their
stage read, since both stopped there. Top runs 48a to 48d put the top's clock cells on
slots that the floorplan keeps free (``top_cts``, section Clock slots), from the
floorplan on release run 9's partition views. Run 48a stopped in the cts stage with no
free slot for a pad, and the repair figures of run 48b were overwritten before they were
read. Run 48e, with pads in their own region, is the flow's tree from commit 47883c6 on.

From carrier run 11 on, timing, DRC and area are sign-off's figures on the final database
(extracted parasitics, cell area without fill); carrier runs 8 and 9 are the flow's own
estimates. Top run 15 ran only sign-off's clocks and slack groups, so DRC and area were
not judged; its hold miss is in shift mode, and func hold at FF is +5.1 ps. Top runs 12
to 16 are the clock-tree trials in ``top_cts``. Top run 22 is an IR trial of the top's grid (record ``ir``): sign-off ran only its
power, ir, grid, macros, routing, drc and lvs checks, and the flow's own timing report
matches top run 11. Carrier run 10 stopped in detailed routing on SRAM pins off the M4 tracks, and
top run 9 stopped in global placement (GPL-0307); both are in the records
``carrier_route`` and ``top_place``.
Top runs 24 and 27 are whole runs from synthesis on the partition of carrier run 13, and
top run 27 takes run 24's detailed route through the ECO stage with its slew repair,
setup margin and the delay cells ahead of the reset synchronizers (records
``signoff`` and ``top_route``). Top runs 25 and 26 tried the router stack ending at M8, and top run 28 the ECO's hold
repair keeping 40 ps of setup, which changed nothing (record ``signoff``).
Top runs 29 to 33 are trials of the link's placement and the partition edges (record
``top_link``), from the floorplan on the partition of carrier run 13, and give the flow's
own figures at the last stage that they finished (top run 29 at the clock tree).
The release runs (record ``release``) are clean rebuilds by ``make signoff`` of both
levels; their partition rows would repeat carrier run 13 (release runs 1 and 2) and carrier
run 15 (release run 3) exactly and are left out. Top
run 34 took top run 33's clock tree through the routing, ECO and finishing stages with the
strips placed from the partition's obstruction, and sign-off ran only its routing check on
it. Top run 35 took release run 2's route through the ECO stage with two delay cells
(record ``signoff``, section Release runs 1 and 2).
Top runs 36a to 36l are the clock-buffer density trials in ``top_cts``, on release run
2's placement, and top run 42 is one more, on release run 4's placement. Top run 36d was taken to global routing. Top run 36i is the only trial that
passes the density check, and it breaks the port-register skew. The flow keeps release run
2's tree.
Top runs 43a to 43o hold the tree to the density check's own count, on release run 4's
placement (record ``top_cts``, last section). Top runs 43n and 43o pass the check at the
tree stage (8 against 8.27 and 8.20), and 43o is the flow's tree from commit 2685eb0 on.
Top run 43g stopped in the stage's legalization check.
Top run 44 took top run 43o's tree to sign-off (record ``signoff``, section Top runs 44
and 45), and top run 45 ran the ECO that moves a capture register to another leaf on top
run 44's route; its figures are the flow's own, read from the SPEF after the ECO.
Top run 46 ran the ECO that sizes the crossings' drivers, and the stages after it, on
release run 7's detailed route, with sign-off on its build (record ``signoff``, section Top
run 46).
Carrier runs 14 and 15 and top runs 37 to 39 took release run 2's detailed routes through
the ECO stage on sign-off's parasitics (record ``signoff``, section ECO on sign-off's
parasitics); carrier run 14 started at the tree's repair with the new hold margins. Their
figures are sign-off's, except top run 38, whose figures are the flow's own, read from
the same SPEF. Top run 39's sign-off ran its slack, electrical, clocks, routing, DRC and
LVS checks only. Top run 40 took release run 3's detailed route through the stages from
the ECO on with the slew change, and both levels passed sign-off on its build. Top run 41
reran the top from global placement with the fence buffers and the partition check
derate on top run 40's partition; sign-off ran without ``--record`` and failed only the
record.
Top run 23 reran the top from the scan stitching with the lockup latches (record
``top_scan``). Its row gives the flow's own final report, which reads the same as top run
11's, and sign-off ran only its crossings, equiv and rtl checks on it.

Cell counts: ``iqt_carrier`` had 33,835 cells after synthesis at ``SUBBANDS = 16`` (carrier
runs 1 and 2) and has 28,496 placed at 8, against 25,000 planned. The choice of ``N`` is
recorded in ``synth_subbands``. ``iqt_top`` has 34,114 cells of its own after synthesis and 44,939 placed
(43,419 and 57,955 on the RTL of top run 5), against 16,000 planned. Top run 8 (commit
1fbd994 and later) has 32,430 cells after synthesis and 40,170 placed instances, 4,375 of
them taps. DRC is not counted before routing.

Carrier run 7 built the tree on the current RTL (``make cts-carrier``). Hold repair added
2,100 buffers (30,842 instances), and the clock-buffer density check fails on it: its
worst 10 um square holds 48 clock buffers and inverters against a limit of 13.2, over the
accumulators' clock gates. The tree's structure is the next work.

Top runs 18 to 21 are placement trials that keep the crossbar, the statistics read and
the partition control registers in the band. Run 18 stopped in global placement
(``GPL-0304``) and run 19 in legalization (``DPL-0017``); run 20 placed but left 315 slew
misses on the moved input registers' scan nets. Run 21 is the placement of record, and on
a global route estimate without repair it reads -15.2 ps at SS against -117.3 ps for run
11's placement (record ``top_place``, section Port logic in the band).

Details: the partition in ``carrier_place``, the top in ``top_place``, and the floorplan check
with its failing inputs in ``floorplan_check``.
