Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got
only the requirements and the plan. They worked concrete cases through it and reported
faults with their failing cases. Each fault below was fixed in the plan, and the last
column names the test or run that covers it. Bench runs are named by their plusargs
(``test=virus``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR a write into the old word, so unwritten words read X, a
       rewritten statistics slot keeps old ones, and March C- fails on every word.
     - high
     - The project's own behavioural models behind the wrappers, same names and ports,
       plain overwrite, registered read, X after a cycle with ``ce_in`` low.
     - MBIST run ``test=mbist`` on RTL; ``test=virus`` reuses every statistics and history
       slot; MBIST on the partition's final netlist passes both macros from four starts
       (carrier run 12, ``scripts/netsim/run.sh``); the linked final netlists of both
       levels: all ten macros pass from four starts (top run 11)
   * - R2
     - With minimum windows the engine never idles, so a disable did not stop a
       projection and a basis write mixed new words into one being read. rst_cfg_n alone
       changed the map mid-window. A window read in core reset never got RVALID.
     - high
     - Configuration copy at start, busy, SLVERR on configuration and basis writes while
       enable or busy, SLVERR on windows while the core is in reset.
     - ``test=registers``, ``test=resets``
   * - R3
     - M7 is vertical, yet the first floorplan routed u_carrier0's buses east across
       u_carrier2 to an east strip and forced about 420 nets into a 10 um channel.
     - high
     - The top's logic in a band along the north edge; every partition pin but the
       samples on the north edge, so every crossing of a partition is vertical.
     - Top global route without overflow: none on any layer, M7 at 4.1% of its tracks
       (top run 11); floorplan check in CI
   * - R4
     - Partitions flush with the die edges faced the south row's pins to the boundary and
       left no room for the car0 and car1 input registers.
     - high
     - West margin for those registers; partition pins only on the west and north edges;
       clock trunk down the vertical channel.
     - Top placement (top run 10); scan flush at the top: all five chains shift through the linked final netlists (top run 11); floorplan check in CI
   * - R5
     - After a start the solver summed H slots of which H - 1 were stale, so a retune
       raised false pair flags, and cor_valid and irq went X after power-up.
     - medium
     - start clears all four partitions in one cycle; the top sums min(H, windows closed
       since start).
     - ``test=retune``; four-state Icarus run on the RTL and on the linked netlists:
       11 control outputs known after reset (top run 11)
   * - R6
     - cor_bank was taken from cor_live_bank at the offer, so an offer around the filter's
       switch wrote the bank that had just gone live.
     - medium
     - After a transfer into bank b, no new offer until cor_live_bank equals b.
     - ``test=link`` with a filter model that drops ready and switches after random delays
   * - R7
     - The points were in FFT bin order, so the edge check compared points 17 bins apart
       and the basis met a permuted vector.
     - medium
     - Points in frequency order with the bin map stated.
     - ``test=tones``: a tone in each subband against the model; a smooth response passes
       the edge check
   * - R8
     - MBIST could start while the engine ran, and trst_n left SRAMs half written.
     - medium
     - MBIST only while idle, else refused; enable blocked during MBIST and until the basis
       is rewritten; trst_n ends MBIST at the end of an operation.
     - ``test=mbist``
   * - R9
     - Synchronous reset could not reach registers behind a closed clock gate.
     - medium
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - Four-state Icarus run on the RTL and on the linked netlists: 11 control outputs known after reset (top run 11)
   * - R10
     - A valid gap after a window's last sample held its last bins and its update.
     - medium
     - A window closes when its last bin is accumulated; the specification says that a
       gap delays the close.
     - ``test=gap``
   * - R11
     - A clock-buffer mean taken over the whole die made any square with one buffer fail.
     - medium
     - The top's mean is taken over its own placeable area.
     - Clock-buffer density script on the final placement, squares at any position
       (review case K1): the partition passes (5 against 5.20) and the top misses (12
       against 8.20) in release run 9
   * - R12
     - The exchange counted six registers as five cycles.
     - low
     - The limit counts from the reorder read port; five registers, the own stream delayed
       equally.
     - RTL assertion on both delays, active in every bench run
   * - R13
     - The projection was budgeted at 20 cycles but reads 256 basis words.
     - low
     - Projection point by point behind the solver; the latency figure defined.
     - ``FIGURE update_latency_cycles`` in ``test=virus``, held to 1,500 by the limits:
       788 in the sign-off run of carrier run 12
   * - R14
     - With two carriers silent the edge check against their zero points suppressed every
       update.
     - low
     - A boundary with a flagged point on either side is left out of the edge check.
     - ``test=silent``
   * - R15
     - A map such as 1, 2, 3, 0 was accepted and left every pair unchecked.
     - low
     - A MAP write that is not an involution returns SLVERR.
     - ``test=registers``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After rst_core_n alone the link forgot its last bank, and a first offer to bank 0
       could overwrite the filter's live bank 0, or rewrite bank 1 while the filter
       switched to it.
     - medium
     - The first offer after reset goes to the bank opposite cor_live_bank, and the filter
       must switch within 256 cycles, less than the shortest time from a reset to an
       offer (a window and a job).
     - ``test=resets`` (reset with the filter on bank 0, and just after a transfer into
       bank 1 with a late switch)
   * - S2
     - An MBIST start and an enable write could both be accepted in the same cycle, on
       each side's old state.
     - medium
     - Both decided in clk_cfg; the enable write wins in the same cycle; engines start only
       from the grant; enable refused from the grant on.
     - ``test=mbist`` (same-cycle request)
   * - S3
     - rst_cfg_n alone both stopped the core (enable fell) and left it running, and a new
       start could copy reset values in the middle of a job.
     - medium
     - rst_cfg_n counts as a fall of enable; busy stays until the job and its offer end,
       and enable = 1 is refused until then.
     - ``test=resets`` (rst_cfg_n alone while running)
   * - S4
     - start did not clear S1 to S5, the own-stream delay or the multiplier stages, so a
       restart under live traffic accumulated old bins.
     - medium
     - start clears all of them in the same cycle, S2 and S3 in the top included.
     - ``test=retune`` (restart under continuous samples)
   * - S5
     - All ten SRAMs were rotated by 90 degrees, which a FinFET process cannot make.
     - high
     - SRAMs in R0, MY, MX or R180 only; partition SRAMs face each other across a channel
       at the south-east corner; top SRAMs stand upright in a taller band.
     - Floorplan check in CI (macro orientation)

Review of the revised plan
--------------------------

The plan was revised for the second review's cases (S5 moved every SRAM) and then
reviewed again by a reviewer who had no part in it and got only the requirements and the
revised plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The 350 ps east budget was read as including clock latency, which a balanced tree
       of 300 to 400 ps cannot meet.
     - high
     - None needed in the design: port budgets count from the mean clock arrival at the
       port registers, and the plan now says so and derives the remaining margin.
     - Sign-off timing of the ports with at_mean_arrival in the top's run: in top run 11
       no path of the east link is among the setup misses, which end at partition inputs
       and one statistics-read register
   * - V2
     - A registered cor_ready keeps cor_valid high for one cycle after the transfer, so
       a filter that holds ready takes the same taps twice.
     - medium
     - cor_ready enters the next state of cor_valid through one gate.
     - ``test=link`` (ready held high over several offers)
   * - V3
     - A window closing just before a start is reported after the top cleared its count,
       so the first jobs sum a window made with the old configuration.
     - medium
     - start clears the partition's and the top's win_done registers at the same edge as
       the engine.
     - ``test=retune`` (restart under continuous samples)
   * - V4
     - The reset synchronizer asserts asynchronously, so a held offer can be partly reset
       one cycle before its valid and taken corrupted.
     - medium
     - Both reset edges are synchronized.
     - ``test=resets`` (rst_core_n at each cycle offset of an offer)
   * - V5
     - rst_cfg_n during MBIST cleared basis_stale, and basis writes during MBIST could
       clear it while the march destroyed the basis.
     - medium
     - basis_stale resets to 1; window accesses return SLVERR while MBIST runs.
     - ``test=mbist``, ``test=resets``
   * - V6
     - The MBIST request toggle made a false edge on a TAP reset or a clk_cfg reset.
     - medium
     - Four-phase request level with acknowledge.
     - ``test=mbist`` (trst_n after a request), ``test=resets``
   * - V7
     - rst_core_n during MBIST left the engines waiting for a rising edge and MBIST
       running for ever.
     - medium
     - No grant in core reset; a core reset ends the run with neither done nor fail.
     - ``test=resets``
   * - V8
     - rst_cfg_n left the clk_core half of a window access pending, and its late data
       answered the next read with OKAY.
     - medium
     - A clk_cfg reset cancels the access and its late answer is dropped.
     - ``test=resets`` (rst_cfg_n during a basis read in a job)
   * - V9
     - The basis window was said to complete in a few cycles, but the projection holds
       the basis port for runs of up to 64 cycles.
     - low
     - The interface states that RVALID comes at most 76 clk_core cycles after the AR
       handshake.
     - ``test=registers`` (basis read during a job)
   * - V10
     - MBIST fail and done crossed to tck bit by bit, so a capture could see done with
       fail still 0.
     - medium
     - done follows the fail bits by 64 clk_cfg cycles.
     - ``test=mbist`` with a planted macro fault in the gate-level MBIST run: the history
       macro's read bit 62 cut open gives ``fail 0x200, u_history 256x64 failed``
       (``runs/netsim.rst``, placed netlists)
   * - V11
     - Partition origins at 10 and 124 um lie 16 nm off the M5 tracks and the copies meet
       the M7 straps differently.
     - low
     - Origins and steps on multiples of 0.192 um in x and 2.16 um in y, and a column
       step of whole M7 strap pitches.
     - The floorplan scripts place every macro on that grid since carrier run 10, whose
       SRAM pins lay off the M4 tracks (DRT-0255); ``scripts/power_sources.py`` fails
       when the copies see different M7 landings, and it found none on the top's floorplan
   * - V12
     - The interface contradicted itself on the same-cycle enable and MBIST case and had
       no outcome for a clearing write meeting a set.
     - low
     - Enable wins; a set wins over a clearing write; align_err is set on its rising edge.
     - ``test=registers``, ``test=mbist``
   * - V13
     - The band holds most of the top's clock sinks, so dense register groups can put
       leaf buffers over twice the mean.
     - medium
     - Every clock buffer and inverter on a clock slot that the floorplan keeps free,
       so a 10 um square at any position meets at most eight (the plan's Clock
       section).
     - Clock-buffer density script on the top's final placement: 8 against 8.11 at any
       position in release run 11 (top runs 48a to 48e)

Review of the closure changes
-----------------------------

During closure the plan changed its power grid, clock structure, floorplan and scan. The
changed sections were reviewed by a reviewer who had no part in the changes, from the
requirements, the plan and the kit's LEF (macro pins, track pitches and wire rules).
Their budgets were recomputed, and figures from the run records were taken only where a
case needed a measured value. The last column names the check or run that covers each
case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan holds a 10 um square to 2 x 2 lattice leaves, and gives each SRAM clock
       pin a leaf of its own. Both clock pins lie on the facing pin edges, 41.66 um
       (256x64) and 41.42 um (256x32) above the south edge, so an SRAM leaf can share a
       square with four lattice leaves. Five buffers pass only while twice the mean is
       at least 5, that is with at least 192 clock buffers and inverters over the
       7,656 um2 of core less the SRAMs. If the channel between the pin edges is under
       10 um, both SRAM leaves fit in one square, and six buffers need 230.
     - medium
     - The plan (Clock) now states the least buffer count that the rule needs with an
       SRAM leaf in a lattice square (192, and 230 with both SRAM leaves in one square).
       The tree has 199, so the rule holds only while the two SRAM leaves stand in
       different squares, which is left to the check on the final placement.
     - Clock-density script (``scripts/clock_density.py``) on the partition's final
       placement: 5 in the worst square against 5.20 with 199 buffers (carrier run 13,
       release run 4).
       The trial with 12 sinks a buffer stopped because the leaves alone put 5 in a
       square against 4.91, which the lattice alone cannot do
   * - C2
     - The carrier input registers (100 of the top's 236 port registers) are both
       west-edge port registers and registers that talk to a partition. The plan
       puts the first on leaves of their own within 50 ps of the mean, and the second
       at the partition's insertion delay. It does not say that the rest of the top,
       the link's port registers included, is balanced to the same point. Where it is
       not, the carrier input registers and the link's differ by the partition's
       insertion less the band's own subtree. In top run 11 ``in_q[1][11]`` arrived at
       622.6 ps against a mean of 743.6 ps, and 50 of the 236 were over the 50 ps limit.
     - medium
     - The plan's Clock section balances the top's whole clk_core tree, port registers
       included, to one latency, with each partition clock pin earlier by the middle of
       the partition's port-register range.
     - Top sign-off timing (port skew at SS), on the first top run with the new tree
   * - C3
     - The plan takes the port registers as those fed by an input or driving an output.
       ``start`` is used from its pin and clears the counters, the 768 accumulator bits
       and the valid bits in the same cycle, and ``rst_n`` reaches the synchronous reset
       of the registers, so by that definition most of the partition's registers are
       port registers. The range that the Liberty carries is then nearly the whole
       tree's, whose spread over all 3,393 clock pins was 61 to 120 ps in the tree
       trials on carrier run 7's placement. Its middle can sit up to half that from the
       exchange and statistics registers that meet the top, while sign-off holds only
       374 port registers to 50 ps of their mean (carrier run 13).
     - medium
     - None needed. The case does not arise on the built views: the view script's log
       of carrier run 13 takes its range over 374 port registers (133.5 to 198.9 ps at
       SS), the same count that sign-off holds, and the flat path that missed setup in
       top run 27 ends at ``sample_q[4]``, 160 ps behind the partition's clock pin,
       inside that range. Its miss came from a placed inverter (runs/flat_timing.rst).
     - Top sign-off hold at FF on the exchange inputs (``u_carrier0/xo_i[4]`` to S2 at
       -40.4 ps in top run 11); the flat-timing script (``make flat-timing``)
   * - C4
     - A boundary path such as the south row's ``xo_`` to S2 (a partition register, a
       crossing of about 95 um with one repeater) cannot be checked against the plan,
       which gives no split of the cycle between the levels. The partition's sign-off
       configuration cites the plan's Floorplan and Latency budgets sections for its
       port budgets (600 ps outside on ``xo_`` and ``xi_``, 400 ps on the samples,
       350 ps on the configuration, 300 ps on ``rst_n`` and ``start``), and neither
       section gives them.
     - low
     - The plan's Latency budgets section gives each partition port group's outside
       share, counted from the mean arrival at the port registers, with its reason.
     - Partition sign-off timing with its port budgets; the flat-timing script
       (``make flat-timing``), which times the boundary paths whole
   * - C5
     - The plan gives 10 um channels, but rows step by multiples of 2.16 um and the
       partition die is 84.240 um high (39 steps), so the horizontal channel is 8.64 or
       10.80 um, never 10. The vertical channel is 118.272 - 108.270 = 10.002 um.
     - low
     - None needed in the design, since both are within 12 um. The plan now gives the
       horizontal channel as 10.80 um and the vertical one as 10.002 um.
     - Floorplan check in CI (channel widths at most 12 um)
   * - C6
     - The grid table gives the top's M7 straps as 0.544 um at 5.376 um "(28 tracks)".
       The kit's M7 track pitch is 0.064 um, so 5.376 um is 84 tracks. 28 is the count
       of 0.192 um steps of the macro grid.
     - low
     - The plan's grid table now reads 84 tracks.
     - ``scripts/power_sources.py``, which fails when the copies see different M7
       landings
   * - C7
     - The fence of each carrier's input registers now holds the synchronous-reset gate
       of ``in_valid``, and the clock-tree stage's hold repair may put a buffer between
       that gate and the register's D pin. The floorplan check accepts a gate below the
       band only when it drives input-register D pins directly. In top run 33 the hold
       repair put ``hold7283`` behind ``_50875_`` (AND2x2 at 8.7, 30.8 um, in the
       ``car1_inputs`` fence), and the check then fails channel contents on the clock-tree
       and routed databases, although it passes on the placed one. Sign-off runs it on
       the final database.
     - medium
     - The check now follows a gate's loads through buffers to the input registers. It
       passes top runs 27 and 33 and still fails a band gate moved into the channel
       (record ``floorplan_check``).
     - Floorplan check (``scripts/check_floorplan.py``, channel contents), run by
       ``make signoff`` on the final database. On top run 33 it passes ``3_place`` and
       fails ``4_cts`` and ``5_2_route``
   * - C8
     - The link's private gates are traced on the synthesized netlist before global
       placement, so a buffer that timing-driven global placement inserts on a link net
       is never named. Global placement places the link's registers near the engine and
       buffers their nets there, and the region then moves only the registers and the
       traced gates. In top run 33 ``cor_ready`` passes ``wire778`` at x = 236.6 um,
       then ``place5648`` (BUFx3) at x = 164.0 um, 62 um west of the link's region,
       and comes back to ``_39464_`` at x = 226.4 um. That detour costs about 134 ps of
       the 204 ps from the port to ``cor_valid``'s D pin (SS, placement parasitics on the
       routed database, read for this review). The path still meets setup there.
     - medium
     - Fixed. After global placement each fence and the link's region take the buffers
       and inverters whose nets reach only their members, partition pins and ports
       within 20 um (plan, Floorplan). The same class had failed flat timing in release
       run 3: ``place4411`` on the output of the carrier input register ``in_q[3][3]``
       stood in the north-west corner, 306 um from ``u_carrier3``'s pin (setup -41.0 ps
       at SS).
     - Top sign-off timing at SS on ``cor_ready`` to ``u_corlink.cor_valid``, with the
       link's 650 ps port budget, and flat timing of release run 4

We found these cases sound:

* The frozen outline. 4,702.6 um2 at 54% asks for 8,708.5 um2, and 304 rows (82.080 um)
  by 1,965 sites (106.110 um) give 53.99% at 1.293:1, within the floorplan check's
  1.3 +/- 0.02.
* The lattice leaves alone. Three leaves in a row span at least 2 x 5.6 um less twice
  four sites, or 10.77 um, so a square holds at most 2 x 2 of them.
* The column step. 22 x 5.376 um = 118.272 um is 616 steps of 0.192 um, so every copy
  meets the M7 straps alike.
* M8 and M9. 2.0 um is the kit's widest M8 and M9 wire, the 1.125 um gap clears the
  1.0 um spacing of wide metal, and 50 um is exactly eight pitches of 6.25 um.
* The IR share. Sign-off at 1.0 times the activity holds the top to 2.0 / 1.2 = 1.66%
  and the partition to 1.0 / 1.2 = 0.83%. That is conservative, because leakage and
  the 3 mW SRAM figure do not grow with activity. Halving the M8 and M9 pitch halves
  the 16 mV that top run 11 read there, which leaves about 11 mV, or 1.4% of 0.77 V
  against the 2.0% share (an estimate until the IR report reads the new grid).
* The partition fed only at the landings. Along a 0.288 um M6 strap (about 1.3 ohm per
  um in the kit's RC) with a landing every 5.376 um, the added drop is about 0.15 mV
  per 100 mA of partition current, against 7.7 mV for the 1.0% share.
* The east link. 350 - 30 - 1.05 x (95 + 55) leaves 162 ps. The plan's "more than
  150 ps" needs the launch clock and the mean-arrival reference to share their path.
  Without that credit, 5% on each side of a 300 to 450 ps tree takes another 30 to
  45 ps, which still leaves 118 to 133 ps.
* The south row's crossings. The 213 north-edge pins of a partition meet about 1,200
  M7 tracks over the partition that the straps leave free (a strap pair takes about 22
  of every 84 tracks), provided that the pins spread over at least 19 um of the edge.
* The link's region after it is dropped. In top run 33, 556 of its 557 members (one
  was removed by repair) stand between x = 226.0 and 236.9 um after detailed routing, and
  the 12 um strip is 48.9% full against 48.1% for the strip west of it, so repair and
  legalization did not scatter them.
* The global router's stack. In top run 33 M8 has zero resources and zero demand, and M7
  keeps all 766,003 of its resources with 7.75% used. A route over a partition cannot turn
  there, since M6 below is the partition's, so every jog falls in the channels or the band,
  as the plan states.
* The M7 strips at the side edges. The partition's 213 M5 pins lie from 4.32 to
  105.05 um along its north edge and the 25 M4 sample pins need no M7, so no pin is
  under a strip. The first and last supply landings on M6 lie at least 2 um inside the
  edges. Each strip takes 9 or 10 of the 1,691 M7 tracks across a partition, against
  about 1,230 left after the straps for 213 crossings. Note that the abstract's M6
  obstruction ends at x = 107.19 um, 1.08 um short of the east edge, and the partition's
  layout holds no M1 to M6 shape in that margin, so the east strips guard against nothing.

We did not work out how far the top's IR run, which spreads a partition's current over
its landings, understates the drop above the multiplier rows. The +128.5 ps of shift
hold behind leaving out the lockup latches was read before the tree was balanced on the
partitions' port registers, so it must be read again on the flat netlists of the next
top run. The channel blockage during global placement and the global router's layers
were added to the plan after this review and were reviewed in cases C7 and C8 and the
last three cases found sound.

Review of the top's density tree
--------------------------------

The top's tree was changed after release run 4 so that it meets the clock-buffer
density rule (the plan's Clock section and the run record of the top's trees, top runs
43a to 43o). The changed plan and the stage scripts were reviewed by a reviewer who had
no part in the change, from the requirements, the plan and the databases of top run 43n
read with OpenDB and OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The tree is held to the check's squares, which step by 1 um from the core's
       corner, and not to a square at any position. A leaf may stand anywhere in its
       lattice point's 1 um bin, so leaves two lattice steps apart can be 9.0 to 11.0 um
       apart, and one square can hold 3 x 3 of them. In top run 43n the square from
       (128.63, 213.71) to (138.63, 223.71) um holds 13 clock buffers against the limit
       of 8.27, where the check reads 8. Release run 4 held 17 at any position against
       15 in the check.
     - high
     - The density check counts squares at any position. In the partition a stage
       after the tree moves cells out of every square over the target (22 moves of
       at most 4.5 um). At the top three attempts missed (the run record of the top's
       trees, section Squares at any position), because the band holds 94% of the
       clock cells on 68% of the placeable area. A fourth keeps clock slots free from
       the floorplan on (review cases S1 to S3).
     - Clock-buffer density script on the final placements of release run 11:
       partition 5 against 5.20, top 8 against 8.11 (12 against 8.20 in release run 9)
   * - K2
     - A band driver set on a spread site below the partitions' top edge is filed under
       another region's feed. ``clk_core_level3_0`` at (3.6, 174.0) um and
       ``level4_18`` at (3.8, 148.6) um joined the margin's subtree, and 184 band
       registers took their clock down the channel and about 114 um back up. The worst
       setup path (``u_solver.mul_recip[3]`` to ``u_solver.part[41]``, 26 um apart)
       launched at 496.0 ps against a capture at 426.4 ps with 5.4 ps of common path,
       -15.8 ps at SS.
     - high
     - A driver takes sites only in its own region (commit 2685eb0).
     - Top run 43o: setup -3.5 ps at the tree stage, and the density check at 8
       against 8.20
   * - K3
     - The FIRM rule covered only the cells that the tree builder creates. The TAP's
       inverter on tck (``_38660_``, INVx1 at (45.23, 213.44) um) is counted by the check
       but was left PLACED, and a move of 2 um to the north-east by any later
       legalization puts it in squares that already hold 8.
     - medium
     - Every counted repeater that stands on a legal site is made FIRM (commit 2685eb0).
     - Density check on the final placement of release run 6

The reviewer found these sound: clock slew at every clock-network load pin, at most
55.4 ps at SS and 50.4 ps at TT on placement parasitics against 60 ps; port registers
within 21.1 ps of their clock's mean at SS and FF against 50 ps; the partition pins
within -7.2 to +13.0 ps of the register mean; the sized drivers at 22.0 to 33.8 ps a
stage at SS; no tree cell resized or moved between the tree and cts stages; and release
run 4's count of clock cells kept from the tree to the final database. Routed
parasitics, port skew at TT, the shift and bist modes and the later stages on a FIRM
tree were not reviewed.

Review of the top's clock slots
-------------------------------

The top's tree was changed again so that no 10 um square at any position holds more
clock cells than the rule allows: the floorplan keeps a lattice of clock slots free, and
every clock buffer and inverter stands on one (the plan's Clock section and the run
record of the top's trees, section Clock slots). The changed plan and stage scripts were
reviewed by a reviewer who had no part in the change, from the requirements, the plan
and the databases of top run 48d up to global routing, read with OpenDB.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Eight cells in a block of 4 x 2 slots pass only while the top has at least 785
       clock cells (twice the mean over 19,613 um2). The tree alone has 774, and 234 of
       its blocks hold eight, so the check fails on ``4_1_tree.odb`` (8 against 7.89)
       and passes on ``4_cts.odb`` only because the balance added 26 pads. With 10 pads
       or fewer the top fails, and no stage compared its fullest block with the limit.
     - high
     - The cts stage computes the limit on its final count and stops where a block
       exceeds it. The plan states that the pass rests on at least 11 pads. A tree that
       holds every block to seven whatever the pads was not built: with every cell held
       to seven, run 48b took clk_core to 744 ps.
     - Top run 48e with the balance step at 1000 ps (no pads): the stage stops with
       ``a block of slots holds 8 clock cells against the density limit of 7.89``
   * - S2
     - The plan put every cell within 20 um in its own region, but the tree looks up to
       320 um and then in any region where its reach is full, and pads had no region
       test. ``clock_pad06917`` stood in the vertical channel at (124.12, 173.47) um
       with its driver and load in the band, and four pads stood 20.7 to 31.0 um from
       their points.
     - low
     - Pads look in their own region first, as the tree's cells do, and the plan and
       settings say that a cell looks further only where every slot in reach is taken.
     - Top run 48e: 21 pads against 26, clk_core registers at 395.2 ps against 426.9
   * - S3
     - The ECO keeps the wires of nets typed CLOCK only. The 24 original clock-gate
       output nets and the TAP's inverted tck (``_08318_``) are typed SIGNAL, so the ECO
       routes them again, although its comment said the clock arrivals stay as the
       repair saw them. The density count is not affected.
     - low
     - The ECO's comment says so. The nets were not retyped, since the ECO's routing
       has been run only with them rerouted.
     - Not covered by a run

The reviewer found these sound: every clock cell of top run 48d stands within 0.027 um
of its slot, five slot columns span at least 10.530 um and three slot rows 10.26 um, so no
closed 10 um square meets more than 4 x 2 slots; breaking that would take an in-place
upsize of 21 sites (BUFx4 to BUFx24), which no stage makes; all 800 cells stand on
distinct legal sites, FIRM, and unchanged from the cts stage to global routing; no
placeholder is left after the cts stage; and fence membership is consistent. The later
stages were judged from their scripts only, and the timing cost of S2 and S3 was not
measured by the reviewer.
