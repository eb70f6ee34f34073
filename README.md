# Whakatane-IQT

Whakatane-IQT is a four-carrier, frequency-selective IQ imbalance tracker for one receive
chain of a 5G mmWave radio, built in ASAP7 for 1.0 GHz at the SS corner. Each of four
partitions splits its carrier into 8 subbands with a streaming FFT, multiplies every bin by
the bin of the carrier mirrored across the LO and accumulates the cross term and its own
power over a window into two SRAMs. The top pairs the partitions through a crossbar,
solves 64 image coefficients, checks the mirror pairs and the carrier edges against each
other, and projects the response onto an 8-tap widely linear corrector for the front-end
filter. Ten SRAMs in all, four samples per cycle.

![Top level, release run 4](runs/pictures/iqt_top_layout.png)

The picture is the routed top of release run 4 without its power grid (`make pictures`):
the four partitions (dark) in a 2 x 2 array with 10 um channels, under the north band with
the top's own logic coloured by unit and its two SRAMs (light grey). The clock tree is
white, with its trunk down the vertical channel. The partition's own picture and the IR
maps of both levels are in `runs/pictures`.

## Status

Both levels sign off: `signoff run --record` gives `SIGNOFF PASS iqt_carrier` and
`SIGNOFF PASS iqt_top` in release run 4, a clean rebuild by `make -j2 signoff THREADS=6
JOBS=8` from a fresh clone at commit a3090b4 with an empty build folder (`runs/release.rst`,
2 h 15 min). Flat timing, the IR report, scan shift, MBIST and the four-state run pass on
the same databases. The design as a whole is **not signed off**, because the top's
clock-buffer density check fails (15 buffers in the worst 10 um square against a limit of
9.09), so one of the four exit criteria is unmet. It stands in `signoff/pending` with its
figure and cause. `make handoff RELEASE=1` built the hand-off views of release 1.0 from
that run at commit a3090b4 (`doc/release.rst`).

The figures below come from release run 4. The commits after a3090b4 change only
documents, run records and the pending list. Release runs 1 to 3 (commits 4891a5a, ceca94c
and 3de616f) are the same rebuild before the last fixes.

| Target | Specification | Measured (release run 4) |
|---|---|---|
| Throughput | 4 samples per cycle | 4.000 (bench `test=virus`) |
| Update latency | within 1,500 cycles of window close | 788 cycles worst case |
| Solver and projection idle in the virus run | never idle | 0 and 0 cycles (upper bound) |
| clk_core setup at SS, partition | 1.0 GHz, slack >= 0 | +27.7 ps, extracted, 5% OCV |
| Hold, partition | >= 0 in every mode and corner | +11.5 ps at FF |
| clk_core setup at SS, top | 1.0 GHz, slack >= 0 | +10.6 ps |
| Hold, top | >= 0 in every mode and corner | +3.9 ps at FF |
| Flat timing, both levels | slack >= 0 in every mode | setup +10.6 ps, hold +3.9 ps |
| Clock-pin slew at TT | at most 60 ps | partition 38.0 ps, top 34.5 ps |
| Skew at port registers | 50 ps | partition 23.7 ps, top 33.3 ps |
| Data slew | at most 320 ps | passes at both levels (top 312.7 ps) |
| Routing, DRC and LVS | clean, no class of error beyond a stock block's | pass at both levels |
| Partition size | about 25,000 placed instances | 29,487 cells and 1,388 taps (SUBBANDS = 8) |
| Top's own size | about 16,000 placed instances (plan corrected to 44,000) | 39,475 cells and 4,410 taps |
| Partition outline | rectangle 1.3:1 at 54%, 9,030 to 9,215 um2 | 9,120.7 um2, 1.293; 59.0% final |
| Top outline | at most 60,300 um2 | 58,541 um2 |
| Channels | at most 12 um; only repeaters, clock buffers, input registers | 10.0 and 10.8 um; contents pass |
| SRAM orientation | R0, MY, MX or R180 | R0 and MY |
| SLVT share | at most 25% per level | 0% at both levels |
| Static IR, 1.2 x virus at FF | 3% per rail over both levels (2.0% top, 1.0% partition) | VDD 1.109% + 0.420% = 1.53%; VSS 1.020% + 0.538% = 1.56% |
| Static IR, sign-off at 1.0 x | 0.83% partition, 1.66% top | pass at both levels (0.350%, 0.927%) |
| Clock-buffer density | under 2 x the level's mean in any 10 um square | partition 5 against 5.20; top 15 against 9.09 (open) |
| Scan shift on final netlists | every chain | 4 partition chains; 5 top chains of 5,166, 5,166, 5,166, 5,152 and 425 |
| MBIST on final netlists | all ten macros pass | pass from four starts on the linked netlists |
| Four-state after reset | no control output unknown | pass |
| Gate-level simulation, function, coverage, mutants | sign-off bars | pass at both levels |
| Power, virus at FF | | 161.7 mW (estimate: typical-only SRAM views) |

## Closed and open

Closed in this pass:

- sign-off of the top on a clean rebuild: release run 3 failed only on data slew after the
  ECO's whole reroute; the ECO now repairs slew with 10% to spare and the threshold-swap
  stage puts the driver of a pin over the limit in L (worst 312.7 ps against 320);
- flat setup across the hierarchy (-41.0 ps in release run 3, +10.6 ps now): after global
  placement each input fence takes the buffers that timing-driven placement added to its
  registers' nets (review case C8), and the top's repairs take the partition's setup
  checks at 1.12 late, since the view's scalar checks leave out the 5% derate on the
  partition's own paths (`runs/signoff.rst`, section Top run 41);
- the hand-off: `make handoff RELEASE=1` wrote all 40 files with a clean manifest at
  commit a3090b4 from release run 4's build.
- review case C1: the plan states the least clock-buffer count that the partition's
  density rule needs when an SRAM leaf shares a square with four lattice leaves.

Open, with figures in `signoff/pending`:

- the top's clock-buffer density (15 against 9.09): the band holds 95% of the top's clock
  buffers, and the worst square holds four leaves, three upper-level drivers, two tck
  buffers and six balance pads; the trials of top runs 12 to 17 and 36a to 36l either kept
  a square over the limit or broke the port-register skew (`runs/top_cts.rst`);
- the top's own logic at 39,475 placed cells against the 16,000 first planned; the plan
  gives the count by unit and corrects the estimate (`doc/plan.rst`, Size);
- scan lockups were tried and left out (`runs/top_scan.rst`); two partition mutants stay
  as survivors that no port shows (`runs/mutants.rst`);
- the top's hold margin is thin (+3.9 ps), and at SS the partitions' port registers still
  capture 44 to 140 ps before the top registers that launch into them (flat timing of
  release run 4), because the routed tree runs the band later and the partition pins
  earlier than the tree stage's estimate.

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
