Trial synthesis and the choice of SUBBANDS
==========================================

The partition was synthesized with the flow's own script (flow/synth.tcl, yosys with
read_slang, LVT and RVT libraries at SS, the ICG mapping of the clock-gate wrapper) at
three values of SUBBANDS. The RTL was that of commit 81a2f38. N = 16 is the flow's own
run (build/iqt_carrier/synth_stat.txt); N = 8 and N = 32 were the same script with
``-G SUBBANDS=N`` on read_slang, in a scratch folder.

===  ======  =========  ======  =====  ==========  ==========
N    Cells   Area um2   Flops   ICGs   Buffers     Inverters
===  ======  =========  ======  =====  ==========  ==========
8    26,257  4,392      3,393   28     1,397       2,598
16   33,795  5,415      5,007   53     2,078       3,780
32   51,674  7,830      8,523   103    3,103       5,966
===  ======  =========  ======  =====  ==========  ==========

The cell counts include the buffers that synthesis inserts and leave out taps, the scan
swap and the clock tree. An early placement at N = 16 held 40,779 standard cells and
1,606 taps, so placement adds about 20% to the synthesized count. The planned size is
25,000 placed instances per partition, and N = 8 comes nearest to it, so the plan now
sets N = 8 and HISTORY = 32. At N = 8 we expect about 31,000 to 33,000 placed instances,
over the planned figure because the six 16x16 multipliers and the FFT's twiddle
multiplier do not shrink with N.

Nothing was taken out of the design to reach a size. The partition RTL stays parametric
from 8 to 32, and only the top's point map and statistics read are written for N = 8.
