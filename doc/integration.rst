Integration notes
=================

These notes list what the SoC must provide around ``iqt_top`` and what it can rely on.
Ports, registers and protocols are in the interface specification.

Clocks and resets
-----------------

* clk_cfg must come from clk_core's PLL, divided by 2, with rising edges aligned at the
  block's ports. Every path between the two clocks is timed as a single-cycle path of
  clk_core, so no synchronizer is placed between them.
* tck is asynchronous to both and may stop.
* Each reset must be held for at least its minimum length (rst_core_n 8 clk_core cycles,
  rst_cfg_n 4 clk_cfg cycles, trst_n 2 tck cycles). Any reset may be asserted alone at any
  time.

Carrier inputs
--------------

* The channelizer must assert the four carrier valids in the same cycles. The partitions
  run in lockstep and a skew between the valids sets align_err in every partition.
* A sample with valid low is ignored and the FFTs stall, so a gap in the samples delays
  the close of the current window.

Corrector link
--------------

* The front-end filter must complete a bank switch within 256 clk_core cycles of a
  transfer, and report it on ``cor_live_bank``. The first offer after a reset of the core
  goes to the bank opposite ``cor_live_bank`` and relies on this bound.
* The link's inputs and outputs use 650 ps of each cycle outside the block, because the
  filter sits beside the distant ADC.

Software
--------

* Write the whole basis before the first enable and again after every MBIST run, ending
  with the upper half of word 255, which clears STATUS.basis_stale.
* Configuration changes need enable at 0 and STATUS.busy at 0. A write of enable = 1
  while busy is still 1 returns SLVERR.
* The IDCODE manufacturer field is a placeholder and must be assigned at integration.

Physical
--------

* The block is fed only from a 50 um C4 array of alternating VDD and VSS bumps over the
  whole die, on M9. M8 and M9 carry the grid under the bumps.
* All SRAMs are placed in R0, MY, MX or R180. The partition is placed four times in R0.
* The top routes signals up to M7. M8 and M9 carry power only.
