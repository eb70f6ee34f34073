# Whakatane-IQT

Whakatane-IQT is a four-carrier, frequency-selective IQ imbalance tracker for one receive
chain of a 5G mmWave radio, built in ASAP7 for 1.0 GHz at the SS corner. Each of four
partitions splits its carrier into 8 subbands with a streaming FFT, multiplies every bin by
the bin of the carrier mirrored across the LO and accumulates the cross term and its own
power over a window into two SRAMs. The top pairs the partitions through a crossbar,
solves 64 image coefficients, checks the mirror pairs and the carrier edges against each
other, and projects the response onto an 8-tap widely linear corrector for the front-end
filter. Ten SRAMs in all, four samples per cycle.

![Top level, release run 11](runs/pictures/iqt_top_layout.png)

The picture is the routed top of release run 11 without its power grid (`make pictures`):
the four partitions (dark) in a 2 x 2 array with 10 um channels, under the north band with
the top's own logic coloured by unit and its two SRAMs (light grey). The clock tree is
white, with its trunk down the vertical channel. The partition's own picture and the IR
maps of both levels are in `runs/pictures`.

## Status

Release 1.0 is **signed off**. Release run 11 is a clean rebuild by
`make -j2 signoff THREADS=6 JOBS=8` from a fresh clone at commit 69b1abd with an empty
build folder (`runs/release.rst`, 2 h 6 min). It gives `SIGNOFF PASS iqt_carrier` and
`SIGNOFF PASS iqt_top`, and all 18 of the project's own checks pass on its databases and
netlists: flat timing, IR at 1.2 times the virus activity, the clock-buffer density of
both levels at any position, scan shift, MBIST on all ten macros and four-state. So the
four exit criteria are met. `make handoff RELEASE=1` built the hand-off views from that
run (`doc/release.rst`). The sign-off pending list keeps one own item, the top's size
against its first estimate.

The figures below come from release run 11. The commits after 69b1abd change documents,
run records, pictures, the sign-off record (`runs/signoff.csv`, written by that run's
`--record`) and the pending list. Release runs 1 to 10 are earlier rebuilds; release run
10 (commit 47883c6) met the density rule at the top for the first time and missed hold
there by 3.1 ps, and release run 8 signed off while the density check counted only squares
stepped by 1 um, which the rule does not allow.

| Target | Specification | Measured (release run 11) |
|---|---|---|
| Throughput | 4 samples per cycle | 4.000 (bench `test=virus`) |
| Update latency | within 1,500 cycles of window close | 788 cycles worst case |
| Solver and projection idle in the virus run | never idle | 0 and 0 cycles (upper bound) |
| clk_core setup at SS, partition | 1.0 GHz, slack >= 0 | +25.2 ps, extracted, 5% OCV |
| Hold, partition | >= 0 in every mode and corner | +11.7 ps at FF |
| clk_core setup at SS, top | 1.0 GHz, slack >= 0 | +3.4 ps |
| Hold, top | >= 0 in every mode and corner | +5.5 ps at FF |
| Flat timing, both levels | slack >= 0 in every mode | setup +3.4 ps, hold +5.5 ps |
| Clock-pin slew at TT | at most 60 ps | partition 38.0 ps, top 28.8 ps |
| Skew at port registers | 50 ps (500 ps in shift) | partition 23.7 ps; top 40.2 ps (40.2 ps in shift) |
| Data slew | at most 320 ps | partition 313.5 ps, top 289.8 ps |
| Routing, DRC and LVS | clean, no class of error beyond a stock block's | pass at both levels |
| Partition size | about 25,000 placed instances | 29,473 cells and 1,388 taps (SUBBANDS = 8) |
| Top's own size | about 16,000 placed instances (plan corrected to 44,000) | 39,628 placed cells |
| Partition outline | rectangle 1.3:1 at 54%, 9,030 to 9,215 um2 | 9,120.7 um2, 1.293; 59.0% final |
| Top outline | at most 60,300 um2 | 58,541 um2 |
| Channels | at most 12 um; only repeaters, clock buffers, input registers | 10.0 and 10.8 um; contents pass |
| SRAM orientation | R0, MY, MX or R180 | R0 and MY |
| SLVT share | at most 25% per level | 0% at both levels |
| Static IR, 1.2 x virus at FF | 3% per rail over both levels (2.0% top, 1.0% partition) | VDD 1.115% + 0.499% = 1.61%; VSS 1.117% + 0.421% = 1.54% |
| Static IR, sign-off at 1.0 x | 0.83% partition, 1.66% top | pass at both levels (0.416%, 0.932%) |
| Clock-buffer density | under 2 x the level's mean in any 10 um square | partition 5 against 5.20; top 8 against 8.11 (squares at any position) |
| Scan shift on final netlists | every chain | 4 partition chains; 5 top chains of 5,166, 5,166, 5,166, 5,152 and 425 |
| MBIST on final netlists | all ten macros pass | pass from four starts on the linked netlists |
| Four-state after reset | no control output unknown | pass |
| Gate-level simulation, function, coverage, mutants | sign-off bars | pass at both levels |
| Power, virus at FF | | 163.1 mW (estimate: typical-only SRAM views) |

## Closed and open

Closed in this pass:

- **the clock-buffer density at the top**: the floorplan keeps clock slots free, 49 sites
  apart on every 19th row, and every clock buffer and inverter of the top stands on one,
  so a 10 um square at any position meets at most eight slots. The top reads 8 against
  8.11 on the final placement (`runs/top_cts.rst`, section Clock slots; the plan's Clock
  section). A review of the slot tree (`doc/design_review.rst`, cases S1 to S3) led to
  pads kept to their own region and a cts stage that stops where a block of slots
  exceeds the limit;
- the hold miss that the slot tree's first clean rebuild (release run 10) left at the
  top, -3.1 ps at FF into the partitions' window registers: the threshold swaps after the
  ECO now take the launching register of a hold path as well;
- the partition's statistics port: the interface specification states that a read is
  not answered while `rst_n` is 0 in any cycle from two before its request to two after
  it.

Open:

- the top's own logic at 39,628 placed cells against the 16,000 first planned, which
  stands in `signoff/pending`; the plan gives the count by unit and corrects the estimate
  (`doc/plan.rst`, Size);
- scan lockups were tried and left out (`runs/top_scan.rst`); two partition mutants stay
  as survivors that no port shows (`runs/mutants.rst`).

Weaknesses found and not mended:

- the density pass at the top rests on the balance's pads: the tree alone has 774 clock
  cells and its fullest blocks hold eight, which pass only while the top has at least
  785, and the top has 795 (the cts stage stops below that);
- the top's margins are thin: setup +3.4 ps at SS, hold +5.5 ps at FF, and port skew
  40.2 ps against 50 ps at the west inputs (`in_valid[0]`), which the flow's estimate at
  the cts stage put at 14.6 ps; the tree is balanced on placement estimates;
- the ECO keeps the wires of nets typed CLOCK only, so the original clock-gate outputs
  and the TAP's inverted tck are routed again (review case S3);
- sign-off does not judge the slew at the partitions' input pins, whose views carry no
  limit; a probe with the flow's OpenSTA and a design-wide limit of 320 ps (not committed)
  read 207.0 ps at worst on release run 11 at SS (`u_carrier2/scan_in[2]`; 240.3 ps on
  release run 9), and no own check reads them;
- in the partition the worst VDD drop at 1.0 times rose from 2.68 to 3.20 mV when its
  clock cells were moved for the density rule (release run 9); the cause was not traced.

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff` (the machine's sign-off command, configured in `signoff/`), which is the only
  judge of sign-off;
- Yosys with read_slang, OpenROAD and OpenSTA, KLayout (GDS streaming with the flow
  scripts' `def2stream.py` and `generate_klayout_tech.py` from `$FLOW_HOME/util`),
  Verilator, Icarus Verilog;
- Python 3 with pytest (CI installs pytest), and the ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (model, unit tests, function, coverage and mutants at both levels, partition placement and its checks, early sign-off at both levels) |
| `make -f tests/bench.mk` | the ten bench runs on the RTL |
| `make final-carrier views-carrier` | the partition from synthesis to GDS and its views; each stage reruns when its inputs' content changes |
| `make final-top views-top` | the top on the partition's views, to GDS |
| `make signoff` | both levels to GDS, `signoff run --record` on each, and the project's own checks (`scripts/signoff.sh`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC a mode, the grid script and the timing and IR reports of each level, under `build/handoff`, with a manifest of each file, its make target and the commit |
| `make flat-timing` | both final netlists and SPEF timed flat in every mode at SS and FF |
| `make pictures` | the layout pictures of the routed levels in `runs/pictures` |

`build/` holds every generated result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `carrier/` (partition), `top/`, `common/` (wrappers) |
| `sim/` | behavioural models of the two SRAM macros used by every simulation |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit tests, own checks' benches |
| `model/` | bit-exact Python reference model and its self-tests |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, finishing and view stages |
| `signoff/` | sign-off configurations, locked limits, bump and landing feed points, the pending list |
| `scripts/` | own checks: floorplan, four-state reset, SLVT share, clock density, scan shift, MBIST and four-state on netlists, flat timing, IR report |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table and records |
