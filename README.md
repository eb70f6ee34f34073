# Whakatane-IQT

Whakatane-IQT is a four-carrier, frequency-selective IQ imbalance tracker for one receive
chain of a 5G mmWave radio, built in ASAP7 for 1.0 GHz at the SS corner. Each of four
partitions splits its carrier into 8 subbands with a streaming FFT, multiplies every bin by
the bin of the carrier mirrored across the LO and accumulates the cross term and its own
power over a window into two SRAMs. The top pairs the partitions through a crossbar,
solves 64 image coefficients, checks the mirror pairs and the carrier edges against each
other, and projects the response onto an 8-tap widely linear corrector for the front-end
filter. Ten SRAMs in all, four samples per cycle.

![Placed top level](doc/pictures/iqt_top_place.png)

The picture is the placed top (`make place-top`, commit given below): the four partitions
in a 2 x 2 array under the north band, which holds the top's own logic and its two SRAMs.

## Status

The design is **not signed off**. This is the trial-netlist stage: the specification,
reference model, full RTL, testbench and constraints are in, and both levels are placed on
their floorplans. Clock trees, routing, GDS and the full sign-off run are not done yet, so
no `signoff run` has given SIGNOFF PASS. Open items are listed in `signoff/pending`.

Figures below come from commit `1fbd994` (the RTL and flow of the last placements) and the
runs named in the table; the run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | bench `test=virus` |
| Update latency | within 1,500 cycles of window close | 788 cycles worst case | bench `test=virus` |
| clk_core setup at SS, partition | 1.0 GHz, WNS >= 0 | +22.2 ps, placed, ideal clocks | `make place-carrier` |
| clk_core setup at SS, top | 1.0 GHz, WNS >= 0 | -11.8 ps (3 endpoints), placed, ideal clocks | `make place-top` |
| Hold at FF | >= 0 | partition +1.8 ps, top -8.4 ps, ideal clocks, before hold repair | `make place-carrier`, `make place-top` |
| Partition size | about 25,000 placed instances | 28,218 (SUBBANDS = 8) | `make place-carrier` |
| Top's own size | about 16,000 placed instances | 40,170 (35,789 cells and 4,375 taps) | `make place-top` |
| Partition shape | rectangle 1.3:1 at 54% | 1.299, 54.0% at floorplan | `scripts/check_floorplan.py` |
| Channels | at most 12 um | 10 um | `scripts/check_floorplan.py` |
| SRAM orientation | R0, MY, MX or R180 | R0 and MY | `scripts/check_floorplan.py` |
| SLVT share | at most 25% per level | 0% (LVT and RVT only) | `scripts/slvt_share.py` |
| Static IR drop, 1.2 x virus at FF | 3% (2.0% top, 1.0% partition) | not measured, no routed grid | open |
| Clock-buffer density | under 2 x the level's mean in any 10 um square | not measured, no final tree | open |
| Scan shift on final netlists | every chain | partition placed netlist passes, 4 chains of 849, 849, 849, 846 | `scripts/scan_shift/run.sh` |
| MBIST on final netlists | all ten macros pass | RTL passes; netlists not yet | bench `test=mbist` |
| Function, coverage, mutants | sign-off bars | pass at both levels; coverage 97.5% lines, 94.8% branches | `signoff run --only lock,design,bench,coverage,mutants` |

## Closed and open

Closed at this stage:

- specification, interface, integration notes and three rounds of design review
  (`doc/design_review.rst`), each finding with its covering test or run;
- bit-exact reference model, RTL of both levels, ten bench runs passing, coverage and
  mutant bars passing at both levels, four-state reset check passing on the RTL;
- both levels placed on their floorplans with scan flops, clock gates, OCV and
  uncertainty in, within 50 ps of the period at SS (partition +22.2 ps, top -11.8 ps).

Open, with reasons in `signoff/pending`:

- clock trees, hold repair, routing, GDS, extraction and every check that needs them
  (timing with parasitics, IR drop, DRC, LVS, gate-level simulation, equivalence);
- the own IR report at 1.2 times the virus activity, the flat timing script and the
  clock-buffer density check on a final tree (the density check fails on every
  partition tree built so far);
- the top's own logic is 2.5 times its planned instance count, and some of its registers
  sit in the channels;
- the partition is 28,218 placed instances at SUBBANDS = 8, against 25,000 planned.

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff` (the machine's sign-off command, configured in `signoff/`), which is the only
  judge of sign-off;
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog;
- Python 3 with pytest (CI installs pytest), and the ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (model, unit tests, function and mutants at both levels, partition placement and its checks, early sign-off at both levels) |
| `make -f tests/bench.mk` | the ten bench runs on the RTL |
| `make place-carrier`, `make place-top` | the flow through placement, each stage rerun when its inputs' content changes |
| `make ci-place` | partition placement with the constraint, supply and floorplan checks |

`build/` holds every generated result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `carrier/` (partition), `top/`, `common/` (wrappers) |
| `sim/` | behavioural models of the two SRAM macros used by every simulation |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit tests, own checks' benches |
| `model/` | bit-exact Python reference model and its self-tests |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and view stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan, four-state reset, SLVT share, clock density, scan shift |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table and records |
