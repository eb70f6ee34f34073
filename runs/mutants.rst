Mutants on the top-level bench
==============================

We ran ``signoff run signoff/iqt_top.toml --only mutants`` on the RTL with the ten bench
runs. The draw is 30 mutants over all modules and 20 more in control logic. Both bars
passed on every run.

==============================  ===========  ====================================================
Run                             Result       Survivors
==============================  ===========  ====================================================
after the retune fix (f4ca94f)  2 of 2 pass  carrier_stats read_pending, top_tap Capture-DR
                                             next state, top_solver sh_expo load enable,
                                             carrier_mbist March direction
after the Pause-DR scan         2 of 2 pass  the same, and top_mbist done delay constant
                                             (63 read as 55)
==============================  ===========  ====================================================

Each survivor was read and answered as follows.

* ``top_tap`` Capture-DR next state, bit 1 stuck at 1: with TMS at 1 the TAP went to
  Pause-DR instead of Exit1-DR. Every bench scan had gone straight from Capture-DR to
  Shift-DR, and a scan through Pause-DR lands in Pause-DR either way. The bench now also
  makes an empty DR scan (Capture-DR, Exit1-DR, Update-DR), which leaves such a TAP in
  Shift-DR. A copy of the RTL with this mutant fails the mbist run.
* ``carrier_stats`` read_pending with ``read_en & !write_en`` stuck at 1 in one partition:
  that partition's st_rvalid stays high, but the engine takes a reply only when all four
  st_rvalid bits are high, so no top-level port can show it. The partition's unit test
  (tests/unit/carrier) checks st_rvalid in every cycle.
* ``carrier_mbist`` March element 4 running upwards: with fault-free SRAM models the
  direction of an element changes no result. The partition's unit test checks every
  March operation in order, address included. The top-level bench has no SRAM model with a
  coupling fault.
* ``top_solver`` sh_expo loaded in every cycle: the register's value is read only in the
  cycle after its token, so the extra loads are a power matter. The tool's proof did not
  decide within its time.
* ``top_mbist`` done delay of 55 instead of 63 clk_cfg cycles: the delay only orders done
  behind the fail bits. No port shows when the fail bits became final, so no bench can
  time the delay. It is left as a survivor.

The unit tests are not part of the sign-off draw, so these survivors stay listed.

Later runs
----------

The bench then gained a skewed-valid case in the gap run, a timed MBIST run (D_MBIST) and
Pause-IR scans. Top mutants rose to 29 of 30 and 19 of 20, partition mutants to 30 of 30
and 19 of 20, and coverage reached 97.5% of lines and 94.8% of branches.

* The MBIST timing check answers the March direction, the element end condition, the
  start address bit, the phase reset value and the done delay constant.
* The partition's ``carrier_ctrl`` mutant that drops ``own_valid`` from the first and last
  comparison survives. From the top ports, partners drift apart only through their valid
  patterns, which sets align_err through the valid comparison in the same cycle or earlier.
* The RTL had an assertion that the markers agree at S5, which restated the integration
  rule and fired on the deliberate skew, so the bench switched all assertions off for the
  skewed stretch. The assertion was removed, because align_err is the design's own check of
  that rule and the bench reads it (zero after the virus run, set under skew). The bench
  no longer switches assertions off, and all ten runs pass with every RTL assertion on.
* Survivor 97 of the run after the last engine change, ``top_solver`` token[1] stuck at 1
  as the load enable of ``own_cross_q``: the operand register is read only in the cycle
  after its token, so this too is a load enable whose extra loads nothing uses.
