Whakatane-IQT design plan
=========================

Whakatane-IQT estimates the frequency-selective IQ imbalance of one receive chain of a
5G mmWave radio and sends an 8-tap widely linear corrector to the front-end filter.
The chain carries four carriers. Each carrier has its own partition, which splits the
carrier into subbands with a streaming FFT, multiplies every bin by the bin of the
carrier mirrored across the LO, and accumulates that cross term and its own power over
a window. The top pairs the partitions through a crossbar, solves one image coefficient
per response point, checks the pairs against each other and projects the 64-point
response onto the corrector taps. One tracker sits in each receive chain of the SoC.

The block is built in ASAP7. clk_core runs at 1.0 GHz at the SS corner (0.63 V, 100 C),
and hold is also closed at FF.

Levels
------

========================  ==================  ===========================================  ==================
Level                     Module              SRAMs                                        Planned instances
========================  ==================  ===========================================  ==================
partition (four copies)   ``iqt_carrier``     cross 256x64 (fakeram_256x64),               25,000 each
                                              power 256x32 (fakeram7_256x32)
top                       ``iqt_top``         basis 256x64, history 256x64                 16,000 of its own
========================  ==================  ===========================================  ==================

The RTL is frozen at commit d78460a. Later changes to the layout, constraints and
tests leave it as it is, and an RTL change from here on goes through an ECO.

The partition is hardened once and placed four times, all in R0. Carrier ``c`` always
enters ``u_carrier{c}``. Both SRAM views are typical only, so every timing and power
figure that rests on them is an estimate.

The kit's simulation models of both macros OR each write into the old word. Every
simulation of the project therefore uses the project's own behavioural models of the two
macros (``sim/``), with the same module names and ports. A write overwrites the word,
read data is registered, and read data is X in the cycle after a cycle with ``ce_in`` low.

Size
----

SUBBANDS (``N``) was planned at 16 and may be set from 8 to 32 to come nearest the
planned 25,000 instances of a partition. The first synthesis of the partition gave 26,257
cells at ``N = 8``, 33,795 at ``N = 16`` and 51,674 at ``N = 32``, before taps, scan and
the clock tree, so ``N`` is 8. HISTORY is ``256 / N = 32`` windows, so both statistics
SRAMs stay 256 words deep, at address ``{slot[4:0], k[2:0]}``. The partition's RTL takes
any power of two from 8 to 32. The top's point map and statistics read are written for
``N = 8``.

Top's own logic
~~~~~~~~~~~~~~~

The top's own logic was planned at 16,000 placed instances, as one figure for the level
with no split by unit. The synthesized netlist of top run 11 holds 32,424 cells of its
own, 7,545 of them registers, and 43,488 cells are placed (taps apart). The table splits
the synthesized netlist by unit.

Registers are counted by the hierarchical name that every flop keeps in the flat netlist.
Each other cell is given to the unit of the nearest register, output port or macro input
that it drives, so the cells column adds up to the netlist's 32,424. As a cross-check,
the same synthesis script was run with the hierarchy kept (``--keep-hierarchy`` and no
``-flatten``). That gives 35,249 cells (the "alone" column), because no constant,
buffer or shared term crosses a unit's ports.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 10 46

   * - Unit
     - Cells
     - Alone
     - Registers
     - What it holds
   * - Projection (``u_project``)
     - 10,842
     - 11,294
     - 1,586
     - three 18 x 19 products kept as sum and carry rows (216 registers, 5,572 cells with
       their arrays), eight taps of I and Q accumulators in 21-bit halves (672), the
       pre-added basis words and the update's 128 tap bits
   * - Solver (``u_solver``)
     - 9,407
     - 9,471
     - 1,799
     - operand selects from the hold buffer, pair check, denominator and normalization,
       the reciprocal as three restoring-division units with the side chain that carries
       each bin's C and e (264), the 38 x 6 product in split sums, shift and saturate,
       history word and the edge queue (198)
   * - Statistics read (``u_statrd``)
     - 5,923
     - 7,205
     - 2,283
     - read sums of 4 carriers x 2 bins x 3 fields at 38 bits, split into low, mid and
       high stages (912), the hold buffer that the solver reads (912), the upper parts of
       each incoming term delayed to meet the later stages (300) and the read sequencer
   * - Partition ports (top level)
     - 819
     - 1,058
     - 516
     - carrier input registers (100), statistics read data (384), grant, valid,
       align_err and window close (18), and one copy each of the partitions' control and
       configuration registers (14)
   * - AXI slave (``u_axi``)
     - 1,650
     - 1,961
     - 399
     - configuration and status registers, the JOBS, UPDATES and FAILS counters (96),
       basis staging and the window's write data
   * - Crossbar (``u_xbar``)
     - 1,149
     - 1,291
     - 280
     - S2 and S3 of four 35-bit words and the map multiplexers
   * - Corrector link (``u_corlink``)
     - 667
     - 546
     - 264
     - the offer and the pending update, 128 tap bits each
   * - SRAM port (``u_sramport``)
     - 668
     - 834
     - 141
     - engine and window arbitration, basis write data and window read data
   * - MBIST (``u_mbist``)
     - 419
     - 600
     - 91
     - March C- engine of the two top SRAMs, the grant and settle logic, and the
       synchronizers to tck and clk_cfg
   * - Core interface (``u_coreif``)
     - 347
     - 360
     - 123
     - clk_core copy of the configuration, the window bridge and the event stretchers
   * - TAP (``u_tap``)
     - 282
     - 287
     - 59
     - state register, which synthesis re-encodes one-hot (16), instruction register and
       the 32-bit data register
   * - SRAM collars (``u_basis``, ``u_history``)
     - 245
     - 330
     - 0
     - the MBIST multiplexers in front of both macros
   * - Reset synchronizers
     - 6
     - 12
     - 4
     - two stages for each of ``rst_core_n`` and ``rst_cfg_n``
   * - Total
     - 32,424
     - 35,249
     - 7,545
     -

The units outside the engine hold what their function needs. The crossbar's 280
registers are exactly S2 and S3, the link's 264 are two sets of taps with their flags,
and the top level's 516 are the port registers that the exchange and the statistics
read call for.

The engine's three units exceed the plan. Together they are 26,172 cells, which is 1.6
times the 16,000 planned for the whole top. We take the plan's function as the estimate
of each unit's registers:

* The statistics read needs 912 sums and a second copy for the double buffer, or 1,824
  registers. It has 2,283. Each 38-bit sum is split into three parts added in
  successive cycles, so that no carry chain spans a cycle. The rest are the upper parts
  of each incoming term delayed to meet their stage (300), and the carries and bin
  selects between the stages (96). The split sums take 2,922 cells.
* The projection needs 672 accumulator bits, the Q16 operands and the taps, about 900
  registers. It has 1,586. The rest are the product rows and their carry stages (about
  430) and the pre-add of the basis words (about 170). One complex MAC a cycle, made of
  three 18 x 19 products that are each reduced to a sum row and a carry row within a
  cycle, takes 5,572 cells in its arrays alone.
* The solver's plan is serial (one 38 x 6 product a cycle, one quotient bit a cycle), so
  its arithmetic is small. Its 9,407 cells are spread over the operand selects from the
  912-bit hold buffer (about 1,000 cells), three division units (937), the product
  (1,463) and the rounding shifter (795). The side chain carries each bin's C and e
  beside its division unit (264 registers), and the edge queue holds the points that
  the edge check compares (198).

What exceeds is arithmetic built to close at 1 GHz at SS, that is product arrays,
prefix adders and wide selects.

Placement adds the cells that the table does not show. In top run 11 they are:

==========================================  ======
Placed cells                                Count
==========================================  ======
cells kept from synthesis, gates apart      30,935
clock gates (24 in synthesis, copied)       533
hold buffers after the tree                 2,952
hold buffers after global route             3,641
repair buffers and repeaters                4,105
clock-tree buffers                          965
port buffers                                357
total                                       43,488
==========================================  ======

Placement drops 1,465 of the 1,467 buffers of synthesis, and the 24 clock gates become
533 copies, each at the centre of its group of registers. Every other synthesized cell
is kept.

The corrected plan for the top's own logic is therefore 32,500 cells after synthesis
and 44,000 placed instances, taps apart. The placed figure is the synthesized count
times 1.34, the growth measured in top run 11. Hold buffers are 15% of it. They follow
the hold misses between the top's tree and the partitions, so the placed figure is to
be measured again once the tree is balanced on the partitions' port registers.

Numbers
-------

All arithmetic is two's complement. Three operators are used throughout.

* ``rnd1(v) = (v + 1) >>> 1``: halve, rounding half up.
* ``rsr(v, s) = (v + 2^(s-1)) >>> s`` for ``s > 0``, ``v`` for ``s = 0`` and
  ``v << -s`` for ``s < 0``: shift right with rounding half up.
* ``satW(v)``: clamp ``v`` to ``[-2^(W-1), 2^(W-1) - 1]``.

``>>>`` is an arithmetic shift, so it rounds towards minus infinity.

Clocks, resets and modes
------------------------

=========  ===========================================  ==========  ========  ===============================
Clock      Source                                       func, bist  shift     Clocks
=========  ===========================================  ==========  ========  ===============================
clk_core   port                                         1.0 ns      10 ns     datapaths, partitions, MBIST engines
clk_cfg    port; clk_core's PLL divided by 2, rising    2.0 ns      10 ns     AXI4-Lite slave and registers
           edges aligned at the ports
tck        port, asynchronous                           40 ns       40 ns     TAP and its data registers
=========  ===========================================  ==========  ========  ===============================

* Uncertainty is 30 ps for setup (60 ps on clk_cfg) and 8 ps for hold. OCV is 5%, and
  10% on the SRAMs, whose views are typical only.
* clk_core and clk_cfg are timed together as related clocks. Every path between them is
  an ordinary single-cycle path of clk_core (launch on one clock, capture on the next
  edge of the other, 1 ns). tck is asynchronous to both and only synchronizers cross it.
* ``rst_core_n`` and ``rst_cfg_n`` may assert at any time at the ports. Each passes a
  two-stage synchronizer in its own domain on both edges, so that every register of the
  domain enters and leaves reset at the same clock edge. An asynchronous assertion would
  reach the synchronous-reset registers at an untimed moment and could reset some bits of
  a held offer one cycle before the others. All logic after the synchronizers uses
  synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
  clock-gate wrapper ORs its domain's synchronized reset into the enable, so that reset
  reaches every gated register. ``trst_n`` resets the TAP asynchronously.
* The partition receives ``rst_n`` and ``start``, synchronous to clk_core, each through one
  register stage in the top that is clocked at the partition's insertion delay.
* ``test_mode`` bypasses the reset synchronizers, so that the tester controls both resets
  directly.

Modes
~~~~~

func holds ``scan_en`` and ``test_mode`` at 0. shift holds both at 1, with clk_core and
clk_cfg at 10 ns. bist is the functional setting at speed with the collars' test path
selected. All three modes exist at both levels.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

* ``rst_core_n`` alone clears the partitions, the top's datapaths, the job engine, the
  MBIST engines and the corrector link. The clk_cfg registers keep their values. The
  clk_cfg side sees the core's reset state through one register (STATUS.core_reset).
  While that bit is 1, an AXI access to an SRAM window completes with SLVERR, and so does
  one that is in flight when the reset asserts. A release of ``rst_core_n`` with
  CTRL.enable at 1 counts as a start.
* ``rst_cfg_n`` alone resets the AXI slave and all registers, so CTRL.enable becomes 0.
  The core treats this exactly as a fall of enable: it finishes the job in progress on
  its own copy of the configuration, hands its result to the link, and clears busy once
  the link has no offer left. Because busy stays 1 until then, a write of enable = 1
  returns SLVERR until busy has cleared, so a new start never copies the reset values
  in the middle of a job.
* ``trst_n`` alone resets the TAP. A running MBIST ends at the end of its current SRAM
  operation, the collars are released and MBIST reports neither done nor fail.
* No port accepts a transfer while the logic behind it is in reset. The AXI slave holds
  AWREADY, WREADY and ARREADY low during ``rst_cfg_n``, the link holds ``cor_valid`` low
  during ``rst_core_n`` and the partitions ignore the carrier valids while in reset. The
  resets take effect two synchronizer stages after the pin, so AWREADY, WREADY and ARREADY
  can still be high at up to three clk_cfg edges, and ``cor_valid`` at up to four clk_core
  edges, after the pin asserts. A transfer at one of those edges is the last before the
  reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=============  ===================  =======================================================
Reset          Minimum low time     What it must cover
=============  ===================  =======================================================
rst_core_n     8 clk_core cycles    two synchronizer stages, the top's ``rst_n`` register
                                    to the partitions, and two edges of synchronous reset
                                    in every partition register
rst_cfg_n      4 clk_cfg cycles     two synchronizer stages and two edges of synchronous
                                    reset in the AXI slave and the MBIST arbiter
trst_n         2 tck cycles         the TAP state register and the request toggle, plus
                                    the abort synchronizer into clk_cfg (2 clk_cfg cycles)
=============  ===================  =======================================================

Each reset may also be held for any longer time. The bench applies each at exactly its
minimum length, alone and together with the others, from random start states and in each
cycle of a transfer between clocks.

Partition ``iqt_carrier``
-------------------------

Data flow
~~~~~~~~~

A sample enters the partition's input register, passes the FFT and the reorder buffer,
and leaves the reorder buffer twice: the own stream in natural bin order and the sent
stream in mirror order. The sent stream crosses the top to the mirror partition and the
received stream, which is the mirror's sent stream, meets the own stream at the
cross-correlator. The accumulator sums cross term and power per bin over the window and
writes both to the statistics SRAMs at window close.

The FFT and the reorder buffer advance only in cycles in which the registered input
valid is 1. Every stage after the reorder read port runs freely and carries a valid bit.
Because the FFT stalls without valid, the bins of a frame leave the reorder buffer only
while the next frame's samples arrive, and a gap in valid after a window's last sample
delays the close of that window by the length of the gap.

FFT (``carrier_fft``)
~~~~~~~~~~~~~~~~~~~~~

The FFT is a radix-2^2 single-path delay-feedback pipeline of ``L = log2 N = 3``
butterfly stages, one sample per valid cycle, with bit-reversed output. The definition
below is exact, and the reference model follows it bit for bit.

* Input: ``x = (i << 3, q << 3)``, 16 bits per component. The three guard bits keep
  every later value in range (see below).
* Stage ``s`` (``s = 0 .. L-1``) works on blocks of ``M = N >> s`` samples. For each
  block it holds the first ``M/2`` samples and pairs sample ``n`` with sample
  ``n + M/2``. It emits ``rnd1(a + b)`` for the ``M/2`` upper outputs first and then
  ``rnd1(a - b)`` for the ``M/2`` lower outputs, each component rounded on its own.
* Trivial rotation: after an even stage ``s`` whose pair exists (``s + 1 < L``), the
  outputs at positions ``u >= 3M/4`` of each block of ``M`` are multiplied by ``-j``,
  ``(re, im) -> (im, -re)``.
* Twiddle: after each odd stage ``s + 1`` that closes a pair with ``M = N >> s > 4``,
  output position ``u`` of each block of ``M`` is multiplied by ``W_M^(i1 * r)``, where
  ``i1 = u mod (M/4)`` and ``r = (0, 2, 1, 3)[u div (M/4)]``. For ``N = 8`` this is one
  twiddle multiplier after stage 1, with ``M = 8``, and stage 2 is a plain radix-2
  butterfly without rotation.
* Twiddle values: ``T(m, M) = (round(16384 cos(2 pi m / M)), round(-16384 sin(2 pi m / M)))``
  with ``round(x) = floor(x + 0.5)``. Every ``W_M`` needed is a power of ``W_32``, so the
  RTL holds the 32-entry table of ``T(m, 32)``.
* Complex multiply: ``re = rsr(ar tr - ai ti, 14)``, ``im = rsr(ar ti + ai tr, 14)``,
  pipelined three deep.
* Output: position ``u`` of a frame holds bin ``bitrev3(u)``, 16 bits per component.
  The result is ``X[k] = (8 / N) sum x[n] W_N^(nk)`` with rounding at every stage.

Range: the input magnitude is at most ``16384 sqrt(2) = 23170.5``. A butterfly output is
at most the larger input magnitude plus 0.5, and a rotation keeps the magnitude within
``2^-13`` plus 1, so no component can exceed 23,200 and no saturation is needed.

The latency from a sample in the FFT's input register to its output position is a
constant number of valid cycles, ``D_FFT``, given in the interface specification.

Reorder buffer (``carrier_reorder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two banks of ``N`` words of 32 bits in flip-flops. Frame ``f`` is written into bank
``f mod 2`` at address ``bitrev3(u)``. In the same valid cycles, the previous frame is
read from the other bank through two read ports:

* own port: bin ``k`` at read step ``k = 0 .. N-1``;
* sent port: bin ``(N - k) mod N`` at the same step.

The read ports are the FFT's output to the rest of the partition. A read step is valid
once a whole frame has been written since start.

Exchange
~~~~~~~~

The exchange word is 35 bits: valid, first (read step 0, bin 0 of a frame), last (the
frame closes its window; set on every bin of that frame), ``i[15:0]``, ``q[15:0]``.

A bin read in cycle ``t`` passes five registers and is multiplied in cycle ``t + 5``:

====  ===================================  ========
Reg   Place                                Level
====  ===================================  ========
S1    partition output register (``xo_``)  partition
S2    crossbar input register              top
S3    crossbar output register             top
S4    partition input register (``xi_``)   partition
S5    multiplier operand register          partition
====  ===================================  ========

The own stream passes exactly five registers too, and an assertion in the RTL holds both
delays. The limit is 6 cycles from the reorder read port to the multiplier, so one stage
is spare. All four partitions run in lockstep, since the channelizer asserts the four
carrier valids in the same cycles (an integration requirement) and every carrier input
passes one top register stage.

``start`` clears, in the same cycle and in all four partitions, the frame and window
counters, the accumulators, the FFT and reorder valid state, the valid bits of S1, S4,
S5, the own-stream delay, the multiplier pipeline and the ``win_done`` register. The
partition uses ``start`` from its pin without a further register, and the top clears S2,
S3, its own ``win_done`` register and the job engine with the same register output, so
all of them are cleared at the same edge. A restart under continuous traffic therefore
accumulates no bin from before the start, and a window that closes in the cycles around
the start is never counted by the new run.

Each partition compares the valid, first and last bits of the received word with its own
stream at S5. A mismatch sets ``align_err`` (``status[0]``), which start clears.

Cross-correlator (``carrier_xcorr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For own bin ``a = own(k)`` and received bin ``b = mirror(-k)``, without conjugate:

* ``cross_i = ar br - ai bi``, ``cross_q = ar bi + ai br``,
* ``power = ar ar + ai ai``.

Six 16x16 multipliers over three register stages. All three results fit in 32 bits,
because no component exceeds 23,200.

Accumulator (``carrier_accum``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term is first shifted: ``t = v >>> shift``, with ``shift`` = SHIFT (0 to 15). For
each bin ``k`` and each of cross I, cross Q and power there is a 32-bit register ``acc``:

* on the first frame of a window, ``acc = sat32(t)``;
* on any later frame, ``acc = sat32(acc + t)``.

A window is ``W`` frames (WINDOW). On its last frame (``last``), the value just computed
is written to the statistics SRAMs at ``{slot, k}`` in the same pipeline step, so bin
``k`` closes as its last term arrives and no sample is lost at the boundary. Consecutive
bins of one frame come at least one cycle apart and the same bin ``N`` valid cycles
apart, so the read, add and write of the accumulator register are pipelined without any
hazard.

Statistics (``carrier_stats``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========  ===================================================
SRAM       Macro       Word at ``{slot[4:0], k[2:0]}``
=========  ==========  ===================================================
cross      256x64      ``{cross_i[31:0], cross_q[31:0]}`` (I in bits 63:32)
power      256x32      ``power[31:0]``
=========  ==========  ===================================================

The slot of window ``w`` (counted from 0 at start) is ``w mod 32``. ``win_done`` pulses
for one cycle when bin ``N - 1`` of a window has been written, with ``win_slot`` holding
that window's slot.

The top reads both SRAMs at once through the statistics port. A window-close write always
wins the SRAM port. The partition drives ``st_gnt`` so that the top never issues a read
into a write cycle: ``st_gnt`` = 1 in cycle ``t`` means that a request driven in cycle
``t + 2`` will be served. The partition can promise this because every window-close write
is known more than three cycles ahead from the valid bits of its own-stream pipeline.
Read data follows three cycles after the request.

MBIST (``carrier_mbist``)
~~~~~~~~~~~~~~~~~~~~~~~~~

March C- over both macros in parallel at clk_core, with solid backgrounds (all zeros,
then all ones) on every bit:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``. The collars select the
engine's port while MBIST runs. ``mbist_start`` is a level: its rise starts a run, and
its fall ends a run that has not finished at the end of the current operation.
``mbist_done`` rises when the run completes and ``mbist_fail[1:0]`` (cross, power) then
holds one bit per macro. Both stay until ``mbist_start`` falls.

Control (``carrier_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame and window counters at the reorder read port, the first and last markers, the
marker check, and the static configuration ``cfg_win_frames[7:0]`` (W) and
``cfg_shift[3:0]`` from the top's clk_core copy.

Top ``iqt_top``
---------------

Crossbar (``top_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~

Four 35-bit words pass S2, a 4:1 multiplexer per destination and S3. ``map[j]`` selects
the source of destination ``j``. The reset map is 3, 2, 1, 0, so carrier ``c`` is paired
with ``3 - c``. The map must be an involution (``map[map[c]] = c``, a carrier mapped to
itself allowed), and a MAP write that is not one returns SLVERR.

Response points
~~~~~~~~~~~~~~~

The response has 64 points, 16 for each carrier, in frequency order from car0 (lowest) to
car3. Point ``j`` of carrier ``c`` is global point ``g = 16c + j`` and lies at ``(j - 8)``
sixteenths of the carrier's band from its centre. For ``N = 8`` it is bin
``k = floor((j - 8) / 2) mod 8``, so every bin gives two neighbouring points with the
same value: bin ``k`` with signed index ``s`` (``k`` for ``k < 4``, else ``k - 8``) gives
points ``j = 2s + 8`` and ``2s + 9``.

Statistics read (``top_statrd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job works on the newest closed window. Let ``n`` be the number of windows closed since
start and ``Hs = min(H, n)``, with H (HIST) from 1 to ``HISTORY - 2 = 30``. The job reads
slots ``newest, newest - 1, ... newest - Hs + 1`` (mod 32) of every bin pair
``(p, -p)`` for ``p = 0 .. 4``, from all four partitions at once. Pairs 0 and 4 hold one
bin each. For each pair, each slot is read at bin ``p`` and then at bin ``-p``, and the
values are summed into 38-bit registers per carrier and bin: ``C_c(b)`` (I and Q) and
``P_c(b)``. A job makes ``8 Hs`` reads.

At most two windows close during the reads of a job, because a window lasts at least 256
cycles and the read phase takes at most ``8 Hs + 2 x 8 <= 256`` cycles plus the hand-off
waits described below, well under 480. With H at most HISTORY - 2, a slot that the job has
still to read is therefore never overwritten.

Solver (``top_solver``)
~~~~~~~~~~~~~~~~~~~~~~~

For each carrier ``c``, bin ``b`` of the pair and ``m = map[c]``:

* ``D = P_c(b) + P_m(-b)`` (39 bits, never negative).
* If ``D = 0``, the point is flagged (zero denominator) and ``w = 0``.
* Otherwise ``e = floor(log2 D)``, ``mant = floor(D 2^(23 - e))`` (24 bits, in
  ``[2^23, 2^24)``), ``r = floor((2^47 - 1) / mant)`` (24 bits) and
  ``w_x = sat32(rsr(C_x r, e - 6))`` for ``x`` = i and q. ``w`` is thus ``C / D`` in
  Q30, through a pipelined reciprocal.
* Pair check: ``C_c(b)`` must equal ``C_m(-b)`` exactly, in both components.

Each bin is solved once, one bin every eight cycles. Both points of the bin
(``g = 16c + j`` for the two ``j`` of the bin) get the same ``w`` and flag, and each is written to the history SRAM at ``{slot[1:0], g[5:0]}`` as
``{w_i[31:0], w_q[31:0]}``, where the slot is the job number since start mod 4, counting
the first job after a start as job 0.

Edge check: for ``c = 0 .. 2``, ``|w_x(16c + 15) - w_x(16c + 16)|`` must not exceed
EDGE for ``x`` = i and q. A boundary with a flagged point on either side is left out.

Projection (``top_project``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``h[n] = sum_g B[n][g] w[g]`` for taps ``n = 0 .. 7``, point by point behind the solver.

* ``w18_x = sat18(rsr(w_x, 14))`` (Q16).
* Basis word ``{q[1:0], g[5:0]}``: bits 15:0 ``B[2q][g].i``, 31:16 ``B[2q][g].q``,
  47:32 ``B[2q+1][g].i``, 63:48 ``B[2q+1][g].q``, Q15.
* Four basis words per point, ``q`` the fast index: ``acc_i += Bi w18_i - Bq w18_q``,
  ``acc_q += Bi w18_q + Bq w18_i``, exact in 42 bits.
* Both points of a bin carry the same ``w``, so ``B[n][g0] w + B[n][g1] w`` equals
  ``(B[n][g0] + B[n][g1]) w`` exactly. The projection reads the bin's eight basis words
  (``{q, g0}`` and ``{q, g1}`` in turn), adds the two points' coefficients per tap and
  makes one complex MAC per cycle on the sums. This does the work of two complex MACs per
  cycle with half the multipliers, and keeps eight cycles per bin.
* Taps: ``t_x = sat8(rsr(acc_x, 24))``, tap ``n`` in ``cor_taps[16n +: 16]`` with I in the
  low byte.

A job whose pair check or edge check fails suppresses its update, so the filter keeps its
taps. It sets the sticky STATUS bit, increments FAILS and can raise ``irq``. A flagged
point alone does not suppress the update but sets STATUS.zero_den.

Job timing and busy
~~~~~~~~~~~~~~~~~~~

The engine starts a job as soon as the last one has ended and a window has closed since
that job started (or since start). The statistics read runs ahead of the solver by one
pair through a double buffer, and the projection takes four cycles per point, so a job
lasts about ``30 + 64 x 4 + 40 = 326`` cycles plus the pipeline stages that timing
closure added (the engine's unit test measures 319 cycles at H = 1 and 392 to 400 at
H = 30). A window that closes just after a job starts is first included in the next job,
so the worst case from a window's close to the first offer of an update that started
after it is about ``2 x 400 + 16 = 816`` cycles,
against the limit of 1,500. The bench reports this worst case over the virus run as
``FIGURE update_latency_cycles``.

In the virus run the windows close 256 cycles apart, and every job lasts longer than that
because its projection alone takes 64 x 4 cycles. A window has therefore always closed by
the end of a job, and neither the solver nor the projection waits between jobs. The bench
bounds any such wait from the ports. Job ``k + 1`` can only have waited if its newest window
is the one after job ``k``'s newest, and then for at most the spacing of the two closes less
256 cycles, since job ``k`` started after its own newest window closed. The sum of these upper bounds from the first to the last job is reported as
``FIGURE solver_idle_cycles`` and ``FIGURE projection_idle_cycles``. The ports show jobs
and not units, and the projection follows the solver inside a job, so the two figures are
equal. A close of job ``k + 1``'s window after the offer of job ``k`` bounds the wait from
below. The run fails without the figures when fewer than two jobs are offered, when an
offer matches no window, when JOBS counts more jobs than offers (a replaced update hides a
job), or when a lower bound exceeds its upper bound, which shows a job that started later
than the start rule allows.

The core takes a clk_core copy of MAP, WINDOW, SHIFT, HIST and EDGE at each start and runs
on it. busy rises at start and falls when enable is 0, no job runs and the link holds no
offer. Configuration and basis writes return SLVERR and change nothing while enable or
busy is 1. The rising edge of enable is a start.

Corrector link (``top_corlink``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link holds at most one offer and one pending update. A job that passes its checks
puts its taps into the pending register, replacing one that has not been offered yet.
The link offers the pending taps when it holds no offer and either no transfer has been
made since reset or ``cor_live_bank`` equals the bank of the last transfer. The offer goes
to ``cor_bank = !cor_live_bank`` (registered). Taps and bank are held until a clock edge
with ``cor_ready`` at 1. ``cor_ready`` enters the next state of ``cor_valid`` through one
gate and is not registered first, because a registered copy would hold ``cor_valid`` for
one cycle after the transfer and the filter would take the same taps twice.

After ``rst_core_n`` the link has forgotten its last bank, so its first offer also goes to
the bank opposite ``cor_live_bank``. This is safe because the filter completes a bank
switch within 256 clk_core cycles of a transfer (an integration requirement), and no
offer can follow a reset by fewer than ``256 + 326`` cycles (a window and a job).

Configuration and MBIST arbitration (``top_axi``, ``top_tap``, ``top_mbist``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both the enable write and the MBIST request are decided in one place, in clk_cfg. The
TAP raises a request level, which a synchronizer brings into clk_cfg. clk_cfg decides on
its rising edge and echoes the level back as an acknowledge, and the TAP drops the request
when it sees the acknowledge (a four-phase handshake). A TAP reset or a reset of clk_cfg
alone therefore never makes a request edge. A request is granted only while CTRL.enable,
busy, MBIST running and STATUS.core_reset are all 0. If an accepted AXI write of
enable = 1 completes in the same clk_cfg cycle, the enable write wins and the MBIST
request is refused; a refused enable write does not block the request. From the grant
onwards a write of enable = 1 returns SLVERR, and every SRAM window access returns SLVERR.
The MBIST engines in clk_core start from the grant only. A TAP reset, a core reset or a
reset of clk_cfg ends a running MBIST at the end of its current operation, with neither
done nor fail.

The fail bits are written into clk_cfg at once, and done follows 64 clk_cfg cycles later
(more than two tck periods). The TAP reads fail and done through separate synchronizers,
so the delay makes a capture with done at 1 see the final fail bits.

After MBIST the SRAM contents are lost. STATUS.basis_stale is set at the grant and resets
to 1, and it blocks enable until basis word 255 has been written again (a write to its
upper half). Software therefore writes the basis after every reset of clk_cfg and after
every MBIST run.

Latency budgets
---------------

Exchange
~~~~~~~~

Counted from the reorder read port: S1 to S5 are five registers, so the multiplier sees
the bin in cycle ``t + 5`` against a limit of ``t + 6``.

East link
~~~~~~~~~

The filter sits beside the distant ADC and takes 650 ps of each clk_core cycle, so the
link has 350 ps inside the block, less 30 ps of uncertainty and the 5% derate. Port
budgets count from the mean clock arrival at the port registers, so the link's clock
latency is balanced against the filter's at integration and is not part of the 350 ps.
All link outputs come straight from registers placed at the east end of the band.
``cor_live_bank`` goes straight into a register and ``cor_ready`` passes one gate into
the ``cor_valid`` register (see Corrector link). Clock to Q (about 95 ps at SS) and an
output buffer into 10 fF (about 55 ps) leave more than 150 ps of margin.

Partition ports
~~~~~~~~~~~~~~~

The partition is signed off alone with each port group's outside share of the 1 ns
cycle, counted from the mean clock arrival at its port registers, as every port budget
is. The top meets the rest, since its registers that talk to a partition are clocked at
the partition's insertion delay. Flat timing of both netlists checks each boundary path
whole.

==========================================  ========  ==========================================
Port group                                  Outside   Reason
==========================================  ========  ==========================================
``in_valid``, ``in_i``, ``in_q``            400 ps    the top's input register stands within
                                                      15 um of the west pins
``xo_*``, ``xi_*``, ``st_*``, ``win_*``,    600 ps    a route may cross a second partition and a
``status``, MBIST and scan ports                      channel on M7, about 100 um with repeaters
``cfg_*``                                   350 ps    not registered inside, driven by one
                                                      register bank in the band
``rst_n``, ``start``                        300 ps    the top's register stands over the north
                                                      pins, at most one partition away
==========================================  ========  ==========================================

In shift mode every port gets 40% of the 10 ns cycle.

Floorplan
---------

M7 is vertical in ASAP7, and over a partition the top has only M7 for signals, so every
route that crosses a partition runs north and south. East-west routes stay in the band,
the margins and the channels.

SRAM orientation
~~~~~~~~~~~~~~~~

ASAP7 is a FinFET process, in which the fins and gates of every device run in one
direction across the die. All ten SRAMs are therefore placed only in R0, MY, MX or R180,
never rotated by 90 degrees. The fakeram abstracts have all pins on their west edge
(M4), so R0 faces the pins west and MY faces them east.

Partition
~~~~~~~~~

* A rectangle of 1.3:1 at 54% utilization, first sized 104 x 80 um and resized from the
  first synthesis.
* The outline was frozen with the RTL. The cells after the scan swap and both SRAMs take
  4,702.6 um2, so 54% asks for 8,708.5 um2 of core. At 1.3:1 that is 81.85 um high,
  rounded up to 304 rows (82.080 um), and 106.110 um wide on the 0.054 um site grid.
  With the 1.08 um core margin the die is 108.270 x 84.240 um (9,120.7 um2). The
  floorplan script takes the core as these fixed dimensions, so that a later synthesis
  cannot move the outline under the top.
* Samples enter on the west edge (M4 pins) and every other pin is on the north edge
  (M5 pins). The east and south edges carry no pins.
* The FFT sits in the west half and the multipliers in the middle, away from the SRAMs.
* Both SRAMs lie flush with the south edge at the east end, the 256x64 in MY and the
  256x32 in R0 flush with the east edge, so that their pin edges face each other across
  a channel that holds the collars and the SRAM registers. The accumulators sit north of
  that channel.
* Signals use M1 to M5. M5 and M6 carry the straps, which are denser over the multiplier
  rows and the SRAMs, and the M6 straps are the block's supply pins.

Top
~~~

* Partition and SRAM origins are multiples of 2.16 um in y (rows of 0.27 um and the M4
  track pitch of 0.048 um) and 0.192 um in x (the M5 and M7 track pitches), so that
  every partition and SRAM pin lies on its parent's tracks. The step between columns is
  also a whole number of M7 strap pitches (22 x 5.376 um), so every copy meets the M7
  straps alike.
* The partitions form a 2 x 2 array: ``u_carrier0`` north-west, ``u_carrier1`` south-west,
  ``u_carrier2`` north-east and ``u_carrier3`` south-east, with channels of at least
  10 um (the limit is 12 um). Rows step by 2.16 um, so the horizontal channel comes out at
  10.80 um and the vertical one at 10.002 um.
* A 10 um margin on the west edge holds the input registers of car0 and car1. Those of
  car2 and car3 sit in the vertical channel beside their partitions.
* The top's own logic is a band along the north edge. From west to east it holds the AXI
  slave, the crossbar and statistics read, the solver and projection, and the corrector
  link at the east end. Both top SRAMs stand upright in the band, flush with the north
  edge, with their pins facing the logic. The band is as tall as an SRAM plus its
  routing margin.
* The TAP and MBIST controller sit in the band above the vertical channel, and the TAP's
  pins on the south edge reach it up that channel.
* The exchange streams and statistics buses of ``u_carrier1`` and ``u_carrier3`` cross
  ``u_carrier0`` and ``u_carrier2`` on M7.
* The crossbar, the statistics read and the registers that drive or capture a partition
  pin stand in the band. Every partition pin except the samples lies on the north edge,
  and a column's two partitions have their pins at the same x, so these registers sit at
  the band's south edge above the pins of their column. The north row's pins abut the
  band, and the south row's reach it over the north row on M7 in one cycle.
* Each north-edge pin of the south row has a repeater in the horizontal channel beside it,
  so that no driver sees the whole crossing of about 95 um alone.
* The corrector link's registers stand at the east end of the band beside their pins,
  with the gates that only they drive or load, so that the 350 ps left inside the block
  for ``cor_ready`` is not spent on a crossing of the band.
* Global placement runs with the channels and margins blocked, and the fences of the
  carrier input registers and the link's region are set afterwards. Each fence or region
  therefore also names the gates private to its registers (those that only its registers
  load, and the inverters and buffers that only they drive), since these would otherwise
  stay where global placement left them in the band. Timing-driven global placement adds
  buffers of its own, which no list made before it can name, so after it each fence also
  takes the buffers and inverters whose nets reach only its members, partition pins and
  ports within 20 um of it. The link's region only places its
  cells and is then dropped, because a fence is exclusive and would push the band's other
  cells out of the east end.
* The top's signals route on M2 to M7. Its global router works with a stack ending at M8
  at zero capacity, because with M7 as its top layer it carries the partitions' M6
  obstruction up onto M7 and leaves no M7 over the partitions. While the routers run, M7
  is blocked in a 0.6 um strip inside each partition's west and east edge, so that a net
  steps down from M7 to M6 in the channel and not into the partition's M6 obstruction.
* Channels and the west margin hold only repeaters, clock buffers and the carrier input
  registers (with the gates of their synchronous reset and the inverters behind them). The floorplan check fails on any
  other cell below the band. The top's clock-buffer density check takes its mean over the
  top's own placeable area (the band, margins and channels).

Clock
~~~~~

clk_core enters on the north edge above the vertical channel. A balanced trunk down the
channel feeds the four partition clock pins and the band. The top's registers that talk
to a partition are clocked at the partition's own insertion delay, taken as the middle of
the clock arrival range at the partition's port registers (the registers fed by an input
or driving an output), which the partition's Liberty carries for each corner as its
clock-tree path values. The top's whole clk_core tree, its port registers included, is
balanced to one latency, with each partition clock pin earlier by that middle value, so
the top's registers and the partitions' port registers share one arrival. clk_cfg is
balanced to the same arrival. Each region of the top has its own feed from the root, and
the balance alone holds the port registers within the 50 ps of port skew.

The density rule is tightest in the top's band, which holds about 95% of the top's clock
buffers on 68% of its placeable area. Twice the level's mean therefore allows a square
in the band only about 1.4 times the band's own mean, and no placement of the cells
after the logic is placed found room for that (three attempts, in the run record of the
top's trees). The floorplan therefore keeps clock slots free: a placeholder as wide as
the widest clock cell, 49 sites (2.646 um) apart on every 19th row (5.13 um), from the
first full row above the partitions' keep-outs. A 10 um square at any position meets at
most four slot columns and two slot rows, so with one clock cell to a slot it holds at
most eight. Over the top's 19,613 um2 of placeable area, eight pass while the top has at
least 785 clock buffers and inverters. The tree alone has about 775, and the balance's
pads bring the count to about 800, so the pass rests on at least 11 pads. The cts stage
stops where its fullest block of slots exceeds the limit.

Leaves are aimed at the lattice (5 um for clk_core, 10 um for clk_cfg and tck), one for
each tile's registers, port registers included, with at most 40 registers to a leaf.
Every clock cell, the pads and the TAP's tck inverter included, takes the nearest free
slot within 20 um in its own region (band, west margin, vertical or horizontal channel),
where a slot whose block of 4 x 2 slots would then hold more than seven counts 5 um
further away. Only where every slot in reach is taken does a cell look further, and then
in other regions. Near the clock roots the slots are used up, so a few upper-level
drivers and pads stand 20 to 35 um from their points. Every clock cell is FIRM, so the legalizer and the repairs keep it on its
slot, and the slots left after the balance go back to the placer. Drivers are sized for
about 28 ps at SS whatever their load, so the balance needs few pads. The tree is
balanced on placement estimates, so the ECO may move a register whose setup it cannot
mend in the logic to another lattice leaf within 10 um. Every leaf of a clock carries the
same ungated clock, so the move changes no function, and the clock-buffer count stays as
it was.

Inside the partition, every clock gate drives its registers directly. A gate with more
than 12 registers is cloned (ICGx8DC copies), and each copy stands at the centre of its
group. The ungated registers are grouped by the cell of a 5.6 x 5.67 um lattice, and each
group gets one leaf buffer (BUFx4 to BUFx24 by load), fixed within four sites of its cell
centre, so a 10 um square holds at most 2 x 2 leaves whatever the registers' density.
Each SRAM clock pin has a leaf of its own. An SRAM leaf can share a 10 um square with four
lattice leaves, so the density rule then holds only while twice the mean reaches 5, with
at least 192 clock buffers and inverters over the 7,656 um2 of core outside the SRAMs. The
two SRAM clock pins stand 10.2 um apart across the channel between the pin edges, so
their leaves can still meet in one square, where six buffers need at least 230. The tree
has 199 (release run 4), so the rule holds only while the two SRAM leaves stand in
different squares, and the density check is read on the final placement. The tree builder then balances the leaves and
gates, eight a buffer within 20 um, and only its upper-level buffers are moved apart for
the density rule (twice the level's mean). A last stage then finds every 10 um square at
any position that holds more than the rule allows, and moves the cell of that square
with the shortest move to the nearest free site where no square holds more, counting
squares 0.3 um larger than the rule's. The registers over the FFT delay line are
about 5.6 times the mean density, which is why the leaves follow the lattice and not the
registers' own clusters. The trials behind these choices are in the run record of the
partition's tree.

Power
~~~~~

A 50 um C4 array of alternating VDD and VSS bumps over the whole die is the only source.
M9 and M8 carry the grid under the bumps, and M7 stitches it down onto the partitions' M6
straps. The 3% static-drop budget at 1.2 times the virus activity and FF is shared 2.0%
to the top grid and 1.0% to each partition. The partition's own run is fed only at the
points where the top's M7 lands on its M6 straps.

=========  =============================================  =======================================
Layer      Partition                                      Top
=========  =============================================  =======================================
M1, M2     rails on every row                             rails on every row
M5         0.12 um at 5.4 um, doubled over the            0.12 um at 5.4 um
           multipliers and the SRAM columns
M6         0.288 um at 2.7 um (the block's supply pins)   0.288 um at 5.4 um
M7         none                                           0.544 um at 5.376 um (84 tracks)
M8, M9     none                                           2.0 um at 6.25 um
bumps      none                                           16 um pads at 50 um, VDD and VSS in a
                                                          checkerboard, 25 in all
=========  =============================================  =======================================

Each bump feeds its own net's M9 strap at the points under its pad. The partition's M6
pitch and the top's M7, M8 and M9 came from the first IR estimate on the placed
databases, where the partition read 1.14% and the top 7.26% on the earlier grid (run
record of the IR report). The breakdown of top run 11 by layer then put 16 of its 19 mV
in M8 and M9 between the bumps, so their pitch was halved to 6.25 um, eight pitches to a
bump. The partition's abstract gives its supply pins as the pieces of M6 where the top's
M7 lands, since the solver ties an instance's current to the middle of each pin shape,
and whole 106 um straps as pins charged the partition's own drop to the top.

Test
----

* Scan: an OpenDB script swaps flops for SDFH, whose only output is QN, so the chains
  invert, and stitches them by location. The partition has four chains on clk_core. The
  top has five: chains 0 to 3 on clk_core run through the top's own segment and then chain
  ``k`` of each partition in turn, and chain 4 is the clk_cfg domain. The TAP is not
  scanned. Clock gates take ``scan_en`` on their test enable.
* No lockup latch stands where a chain passes between the top's tree and a partition's.
  The chain entries into ``u_carrier0`` had +128.5 ps of shift hold at FF on the flat
  netlists of top run 11, since both ends hang on the balanced trunk. A latch at each entry
  was tried (top run 23) and left out, because with ``scan_en`` at 0 the path after it is
  still timed, in half a cycle, and missed func setup by up to 35.2 ps.
* MBIST: the TAP instruction MBIST starts the five engines (four partitions and the top),
  all ten macros in parallel, and reads back done and one fail bit per macro.
