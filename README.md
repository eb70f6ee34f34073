# Whakatane-IQT

Whakatane-IQT is a four-carrier, frequency-selective IQ imbalance tracker for one receive
chain of a 5G mmWave radio, built in ASAP7 for 1.0 GHz at the SS corner. Each of four
partitions splits its carrier into 8 subbands with a streaming FFT, multiplies every bin by
the bin of the carrier mirrored across the LO and accumulates the cross term and its own
power over a window into two SRAMs. The top pairs the partitions through a crossbar,
solves 64 image coefficients, checks the mirror pairs and the carrier edges against each
other, and projects the response onto an 8-tap widely linear corrector for the front-end
filter. Ten SRAMs in all, four samples per cycle.

![Top level, release run 2](runs/pictures/iqt_top_layout.png)

The picture is the routed top of release run 2 without its power grid (`make pictures`):
the four partitions (dark) in a 2 x 2 array with 10 um channels, under the north band with
the top's own logic coloured by unit and its two SRAMs (light grey). The clock tree is
white, with its trunk down the vertical channel. The partition's own picture and the IR
maps of both levels are in `runs/pictures`.

## Status

The design is **not signed off**. The partition is: `signoff run --record` gives
`SIGNOFF PASS iqt_carrier` in both release runs. The top fails by 0.3 ps of hold at FF on
two endpoints, and its sign-off verdict is FAIL only because the pending row for data
slew, which now passes, was still in the list during the run. Every open item stands in
`signoff/pending` with its figure.

The figures come from release run 2, a clean rebuild by `make -j2 signoff THREADS=6
JOBS=8` from a fresh clone at commit ceca94c with an empty build folder (`runs/release.rst`,
2 h 14 min). The partition's netlist and DEF there are byte for byte those of carrier run
13. Release run 1 (commit 4891a5a) is the same rebuild before the last routing change, and
its top failed on two shorts at the partition edges.

The commits after ceca94c change the top's flow in one place that release run 2 has not
run: the M7 strips at the partition edges start from the partition's M6 obstruction (top
run 34 routes with no violation and passes sign-off's routing check). The floorplan check
also follows a reset gate through hold buffers now; it passes 7 of 7 on release run 2's
top, where the release run's own step had failed it. A delay buffer ahead of each of the
two pins that missed hold fixed them in top run 35, but the ECO's whole reroute then moved
other paths a few ps the other way (setup -4.2 ps, hold -2.3 ps), so it was taken out
again (`runs/signoff.rst`).

| Target | Specification | Measured (release run 2) |
|---|---|---|
| Throughput | 4 samples per cycle | 4.000 (bench `test=virus`) |
| Update latency | within 1,500 cycles of window close | 788 cycles worst case |
| clk_core setup at SS, partition | 1.0 GHz, slack >= 0 | +11.1 ps, extracted, 5% OCV |
| Hold, partition | >= 0 in every mode and corner | +15.1 ps at FF |
| clk_core setup at SS, top | 1.0 GHz, slack >= 0 | +0.7 ps |
| Hold, top | >= 0 in every mode and corner | -0.3 ps at FF on 2 endpoints (open) |
| Flat timing, both levels | slack >= 0 in every mode | setup passes; hold -3.3 ps at SS, -0.3 ps at FF (open) |
| Clock-pin slew at TT | at most 60 ps | passes at both levels |
| Skew at port registers | 50 ps | passes at both levels |
| Data slew at SS | at most 320 ps | passes at both levels |
| Routing, DRC and LVS | clean, no class of error beyond a stock block's | pass at both levels |
| Partition size | about 25,000 placed instances | 31,115 cells and 1,388 taps (SUBBANDS = 8) |
| Top's own size | about 16,000 placed instances (plan corrected to 44,000) | 40,134 cells and 4,410 taps |
| Partition outline | rectangle 1.3:1 at 54%, 9,030 to 9,215 um2 | 9,120.7 um2, 1.293; 55.3% placed, 60.4% final (open) |
| Top outline | at most 60,300 um2 | 58,541 um2 |
| Channels | at most 12 um; only repeaters, clock buffers, input registers | 10.0 and 10.8 um; contents pass (corrected check) |
| SRAM orientation | R0, MY, MX or R180 | R0 and MY |
| SLVT share | at most 25% per level | 0% at both levels |
| Static IR, 1.2 x virus at FF | 3% per rail over both levels (2.0% top, 1.0% partition) | VDD 1.111% + 0.421% = 1.53%; VSS 1.013% + 0.541% = 1.55% |
| Static IR, sign-off at 1.0 x | 0.83% partition, 1.66% top | pass at both levels |
| Clock-buffer density | under 2 x the level's mean in any 10 um square | partition 5 against 5.20; top 16 against 8.98 (open) |
| Scan shift on final netlists | every chain | 4 partition chains; 5 top chains of 5,166, 5,166, 5,166, 5,152 and 425 |
| MBIST on final netlists | all ten macros pass | pass from four starts on the linked netlists |
| Four-state after reset | no control output unknown | pass |
| Gate-level simulation, function, coverage, mutants | sign-off bars | pass at both levels |
| Power, virus at FF | | 163.7 mW (estimate: typical-only SRAM views) |

## Closed and open

Closed in this pass:

- setup on `cor_ready`: the link's registers and the gates private to them are placed
  beside the link's pins after global placement (`runs/top_link.rst`);
- data slew on the south row's repeaters: the global router's stack ends at M8 with no
  capacity, so the partition crossings run over the partitions on M7;
- the shorts at the partition edges: M7 is blocked in strips inside each side edge while
  the routers run;
- flat setup across the hierarchy: the carrier input fences hold the inverters behind
  their registers (-101.4 ps before, passing now);
- the clean rebuild by `make signoff` as one command, twice, with stage times in
  `runs/release.rst`;
- an independent review of the plan's closure changes (`doc/design_review.rst`, cases C1
  to C8), and the integration notes refreshed from release run 1.

Open, with figures in `signoff/pending`:

- top hold at FF, -0.3 ps on two endpoints after the ECO's whole reroute, which moves
  every net after the ECO's repair; the stage needs a second repair on the new route;
- flat hold, -3.3 ps at SS on `u_carrier0/st_rdata[95]` into the top;
- the top's clock-buffer density (16 against 8.98);
- the partition's final utilization (60.4% against 54% +6);
- the top's own logic at 40,134 placed cells against the 16,000 first planned; the plan
  gives the count by unit and corrects the estimate (`doc/plan.rst`, Size);
- scan lockups were tried and left out (`runs/top_scan.rst`); two partition mutants stay
  as survivors that no port shows (`runs/mutants.rst`);
- release 1.0 itself: `make handoff RELEASE=1` has not been run on a release run, since
  neither release run signs off the top.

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
