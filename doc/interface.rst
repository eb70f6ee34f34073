Whakatane-IQT interface specification
=====================================

This is what is seen at the ports and registers of ``iqt_top`` and ``iqt_carrier``. The
numerics behind the values are defined in the design plan (sections Numbers, Partition
and Top). Cycles are clk_core cycles unless stated.

Top ports
---------

=================================  ====  =========  =========  ==============================================
Port                               Dir   Clock      Edge       Meaning
=================================  ====  =========  =========  ==============================================
clk_core                           in    -          north      1.0 GHz core clock
clk_cfg                            in    -          north      500 MHz, clk_core / 2, rising edges aligned
rst_core_n                         in    async      north      core reset, asserts asynchronously
rst_cfg_n                          in    async      north      configuration reset, asserts asynchronously
car{c}_valid, c = 0..3             in    clk_core   west       sample valid; the four are asserted together
car{c}_i[11:0], car{c}_q[11:0]     in    clk_core   west       sample, two's complement
cor_taps[127:0]                    out   clk_core   east       8 taps, tap n in bits 16n+15:16n, I low byte
cor_valid                          out   clk_core   east       offer valid, held until cor_ready
cor_bank                           out   clk_core   east       filter bank that the offer is for
cor_ready                          in    clk_core   east       filter takes the offer at this edge
cor_live_bank                      in    clk_core   east       bank the filter runs on
s_axi_awvalid, awready             in/o  clk_cfg    north      AXI4-Lite write address
s_axi_awaddr[15:0], awprot[2:0]    in    clk_cfg    north      byte address; prot is ignored
s_axi_wvalid, wready               in/o  clk_cfg    north      write data
s_axi_wdata[31:0], wstrb[3:0]      in    clk_cfg    north      strobes must be all ones, else SLVERR
s_axi_bvalid, bready               o/in  clk_cfg    north      write response
s_axi_bresp[1:0]                   out   clk_cfg    north      OKAY (00) or SLVERR (10)
s_axi_arvalid, arready             in/o  clk_cfg    north      read address
s_axi_araddr[15:0], arprot[2:0]    in    clk_cfg    north      byte address; prot is ignored
s_axi_rvalid, rready               o/in  clk_cfg    north      read data
s_axi_rdata[31:0], rresp[1:0]      out   clk_cfg    north      data, OKAY or SLVERR
irq                                out   clk_cfg    north      level, OR of STATUS sticky bits under IRQ_MASK
tck, tms, tdi, trst_n              in    tck        south      IEEE 1149.1 TAP
tdo                                out   tck        south      changes on the falling edge of tck
test_mode                          in    static     south      1 in shift mode, bypasses reset synchronizers
scan_en                            in    static     south      scan shift enable
scan_in[4:0], scan_out[4:0]        in/o  shift      south      chains 0 to 3 on clk_core, chain 4 on clk_cfg
=================================  ====  =========  =========  ==============================================

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 10 fF. Input and
output delays: 400 ps on the carrier inputs, 650 ps on the link, 900 ps on AXI and irq,
25% of tck on the TAP, 40% of the shift period on the scan ports.

The AXI slave is not ready while rst_cfg_n is in effect (design plan, section Resets of
one domain). It accepts one write and one read at a time. AW and W may arrive in either
order and the write is performed when both have been taken. If a read and a write become
ready in the same clk_cfg cycle, the write is performed first, so a read of the same
register returns the new value.

Register map
------------

Byte addresses on the 32-bit AXI4-Lite port. Unmapped addresses, partial strobes and
writes to read-only registers return SLVERR and change nothing. Bits outside a register's
fields, IRQ_MASK bit 7 among them, are ignored on write and read as 0.

======  ==========  ====  ======================================================  ============
Offset  Name        Type  Fields                                                  Reset
======  ==========  ====  ======================================================  ============
0x0000  ID          RO    [31:0] 0x49515401                                       0x49515401
0x0004  CTRL        RW    [0] enable                                              0
0x0008  STATUS      mix   see below                                               see below
0x000C  IRQ_MASK    RW    [11:4] one bit per sticky STATUS bit                    0
0x0010  MAP         RW    [7:0] map[j] in bits 2j+1:2j                            0x1B
0x0014  WINDOW      RW    [7:0] W, frames per window, 32 to 255                   32
0x0018  SHIFT       RW    [3:0] product shift                                     4
0x001C  HIST        RW    [4:0] H, windows summed per job, 1 to 30                4
0x0020  EDGE        RW    [31:0] edge limit in Q30, unsigned                      0x04000000
0x0024  JOBS        RO    [31:0] jobs ended since start                           0
0x0028  UPDATES     RO    [31:0] offers transferred since start                   0
0x002C  FAILS       RO    [31:0] updates suppressed since start                   0
0x0030  MBIST       RO    [9:0] fail per macro, [16] done, [17] running,          0
                          [18] refused
0x1000  BASIS       RW    word a at 0x1000 + 8a: [31:0] at +0, [63:32] at +4      (SRAM)
0x2000  HISTORY     RO    word a at 0x2000 + 8a: [31:0] at +0, [63:32] at +4      (SRAM)
======  ==========  ====  ======================================================  ============

JOBS, UPDATES and FAILS are cleared at every start and by rst_cfg_n. After rst_cfg_n they
count what ends after its release takes effect.

STATUS: [0] busy (RO), [1] core_reset (RO), [2] mbist_running (RO), [3] basis_stale (RO),
and the sticky bits, cleared by writing 1: [4] pair_err, [5] edge_err, [6] zero_den,
[11:8] align_err of carriers 3 to 0. Sticky bits are set by the core and seen on clk_cfg
one register later; a set in the same cycle as a clearing write wins. align_err is set on
each rising edge of a partition's align_err. basis_stale resets to 1, so the basis is
written after every reset of clk_cfg.

MBIST fail bits: [0] to [7] are the cross and power macros of carriers 0 to 3 (cross at
``2c``, power at ``2c + 1``), [8] basis, [9] history.

Write rules
~~~~~~~~~~~

=======================================  =========================================
Write                                    Refused with SLVERR, nothing changes, when
=======================================  =========================================
MAP, WINDOW, SHIFT, HIST, EDGE, BASIS    CTRL.enable or busy is 1
MAP                                      the value is not an involution
WINDOW                                   W < 32 (a window must last 256 cycles)
HIST                                     H = 0 or H > 30
CTRL with enable = 1                     busy, mbist_running or basis_stale is 1 (an
                                         MBIST request in the same cycle is refused
                                         and the accepted enable write wins)
BASIS, HISTORY read or BASIS write       STATUS.core_reset or mbist_running is 1, or
                                         core_reset becomes 1 while the access is in
                                         flight
=======================================  =========================================

A write of enable = 0 is always accepted. The rising edge of enable is a start, and the
core copies MAP, WINDOW, SHIFT, HIST and EDGE at that start.

SRAM windows
~~~~~~~~~~~~

BASIS is read and written through the window and HISTORY is read only. A write to the
lower half of a basis word is held in a staging register; a write to the upper half
writes the whole word from the staging register and the new upper half. A read returns
the addressed half of the word as it is in the SRAM.

The engine has priority on both SRAMs: the projection's basis reads and the solver's
history writes are never delayed, and a window access waits for a free cycle. The
projection reads the basis in runs of at most 64 consecutive cycles with at least one free
cycle between them. With no other access in flight, a basis read during a job therefore
has RVALID asserted at most 76 clk_core cycles after its AR handshake. The solver writes
the history in one cycle of four, so a history read waits a few cycles. A history read in
the cycle of the engine's write to the same word returns the new word. A reset of clk_cfg
alone cancels a window access in flight, and its late answer from the engine is dropped.

Timing of a start
~~~~~~~~~~~~~~~~~

The first sample of a run is the first one with the carrier valids at 1 at the pins, at
least 8 clk_core cycles after the clk_cfg cycle in which BVALID of the enable write is
asserted. (The RTL starts the partitions 3 clk_core cycles after that edge; the 8 cycles
leave room for a later change.) A release of rst_core_n with CTRL.enable at 1 starts a
run in the same way. Its first sample is the first one with the carrier valids at 1 at
least 8 clk_core cycles after the release at the pin. Which of the samples in those 8
cycles belong to the run is not specified, so a test that needs a defined first sample
holds the valids low during that time.

Window close
~~~~~~~~~~~~

Window ``w`` of a run (counted from 0) closes when bin 7 of its last frame is written to
the statistics SRAMs. That happens ``D_CLOSE`` cycles after the cycle in which valid sample
number ``8 W (w + 1) + 7 + D_FFT`` of the run is at the carrier input pins. With
continuous valid this is a fixed time; each cycle without valid in between delays it by
one cycle.

========  ================  ================================================================
Constant  Value             Meaning
========  ================  ================================================================
D_FFT     13 at N = 8,      valid cycles from sample u of a frame in the FFT input register to
          22 at N = 16 and  output position u of that frame (N - 1 delay-line words, one
          42 at N = 32      output register per butterfly stage and three per twiddle
                            multiplier)
D_CLOSE   12                cycles from that sample at the pins to the SRAM write of bin 7
                            (the top's input register, the partition's input register and 10
                            cycles from the reorder read port to the write)
========  ================  ================================================================

Corrector link
~~~~~~~~~~~~~~

``cor_valid`` rises with ``cor_taps`` and ``cor_bank`` and all three hold until a clock
edge at which ``cor_ready`` is 1. After a transfer into bank ``b`` the link makes no new
offer until ``cor_live_bank`` equals ``b``; every offer goes to ``!cor_live_bank``. A
newer passing job replaces a pending update that has not been offered yet. The filter
must complete a bank switch within 256 clk_core cycles of a transfer.

TAP
---

IEEE 1149.1 TAP with a 4-bit instruction register (capture value 0001).

===========  =====  ========================================================================
Instruction  Code   Data register
===========  =====  ========================================================================
IDCODE       0001   32 bits, 0x11A70001 (manufacturer field to be assigned at integration)
MBIST        1000   13 bits: capture {fail[9:0], done, running, refused}, refused in bit 0
BYPASS       1111   1 bit; every other code also selects BYPASS
===========  =====  ========================================================================

Update-DR of MBIST with bit 0 = 1 raises one start request towards clk_cfg (a
four-phase handshake). The request is granted only while CTRL.enable, busy,
mbist_running and STATUS.core_reset are 0, else refused is set. A TAP reset
(``trst_n`` or Test-Logic-Reset) ends a running MBIST at the end of its current operation.
The MBIST status seen by the TAP is synchronized from clk_cfg and settles within 3 tck
cycles. done rises 64 clk_cfg cycles after the fail bits are final, so a capture with
done at 1 holds the final fail bits. The done and fail bits hold until the next grant or a
reset of clk_cfg, and refused shows whether the last request was refused.

A run makes the 10 x 256 operations of March C- on every macro at one operation per
clk_core cycle. The MBIST register's done bit rises ``D_MBIST`` clk_cfg cycles after
STATUS.mbist_running rises, within one clk_cfg cycle.

========  =====  ===================================================================
Constant  Value  Meaning
========  =====  ===================================================================
D_MBIST   1348   clk_cfg cycles from STATUS.mbist_running rising to MBIST.done rising
========  =====  ===================================================================

Partition ports
---------------

All partition ports are synchronous to clk_core and registered on both sides, except
``clk_core`` and the static configuration.

===================================  ====  =====  =================================================
Port                                 Dir   Edge   Meaning
===================================  ====  =====  =================================================
in_valid, in_i[11:0], in_q[11:0]     in    west   sample from the top's input register
xo_valid, xo_first, xo_last,         out   north  sent stream (S1), bin (8 - k) mod 8
xo_i[15:0], xo_q[15:0]
xi_valid, xi_first, xi_last,         in    north  received stream (S4)
xi_i[15:0], xi_q[15:0]
st_req, st_addr[7:0]                 in    north  statistics read request at {slot, k}
st_gnt                               out   north  a request two cycles later will be served
st_rvalid, st_rdata[95:0]            out   north  three cycles after the request:
                                                  [95:64] cross I, [63:32] cross Q, [31:0] power
win_done, win_slot[4:0]              out   north  pulse when a window has closed, and its slot
clk_core                             in    north  clock
rst_n                                in    north  synchronous reset, active low, and its release
                                                  acts as a start
start                                in    north  one-cycle start pulse, and the sample at ``in_``
                                                  in that cycle is the first of the new run
cfg_win_frames[7:0], cfg_shift[3:0]  in    north  static while the partition runs
status                               out   north  align_err, sticky, cleared by start
mbist_start                          in    north  level; rise starts March C-, fall ends a run
mbist_done, mbist_fail[1:0]          out   north  done, and fail of the cross and power macros
test_mode, scan_en                   in    north  static test controls
scan_in[3:0], scan_out[3:0]          in/o  north  four chains on clk_core
===================================  ====  =====  =================================================

North pins are on M5 and west pins on M4.

A request driven while ``st_gnt`` was 0 two cycles before is ignored. A request in the
same cycle as ``start`` is served normally. A read returns no ``st_rvalid`` if ``rst_n`` is
0 in any cycle from two before its request to two after it.

The top ignores a ``win_done`` pulse that the partition drives in the cycle of
``start``, so a window that closes just before a start is never counted by the new run.
