Scan shift simulation
=====================

Sign-off does not trace the scan chains, so we flush them in a simulation of the final
netlist of each level. The runner writes the level's database out as Verilog, builds the
netlist with the project's SRAM models and cell models generated from the kit, and
shifts every chain at once in shift mode (``scan_en`` and ``test_mode`` at 1, resets
inactive, ``trst_n`` low, clk_core and clk_cfg on one 10 ns clock). Each chain of length
``L`` in the chain record receives:

* ``2L + 16`` pseudo-random bits,
* ``L`` zeros, so that the whole chain holds 0 at one edge,
* ``L`` ones,
* random bits up to the end of the longest chain's run, which is ``5L + 16`` cycles.

The check looks for the smallest delay, with or without inversion, under which
``scan_out`` repeats ``scan_in`` from that delay to the end of the run, over at least
half of the run. The measured delay must equal the recorded length and the inversion
must equal the recorded parity, since every SDFH inverts. A record whose length differs
from the sum of its segments fails before the simulation.

Usage::

    scripts/scan_shift/run.sh --level iqt_carrier --netlist build/iqt_carrier/3_place.odb \
        --record build/iqt_carrier/scan_chains.json
    scripts/scan_shift/run.sh --level iqt_top --netlist build/iqt_top/3_place.odb \
        --partition-netlist build/iqt_carrier/3_place.odb --record build/iqt_top/scan_chains.json

A netlist can be a database or a Verilog file. ``--out`` (default
``build/scan_shift/LEVEL``), ``--timeout`` (simulation, default 600 s) and ``--seed`` are
optional. The run fails when a netlist, the record, Verilator or the cell models are
missing, when the compile fails or times out, and when the simulation fails, times out or
leaves an incomplete response.

Simulator and cell models
-------------------------

We use Verilator. Because ``scan_en`` is a constant 1 in the bench, Verilator folds it
into the scan flops and only the shift paths remain, so the partition builds and runs in
about 21 s and the top stand-in below in about 71 s, with the C++ built at ``-O0``.
Icarus was tried first on the partition and gave the same lengths, but took 86 s for the
simulation alone, which would be about half an hour at the top.

The combinational cells are the kit's RVT TT models with the specify blocks removed,
repeated under the LVT and SLVT suffixes. The kit's flops, latches and clock gates are
UDPs that update in the active region, so a flop behind a clock gate can take its
neighbour's new value in a zero-delay run. We replaced them with models that keep the
cell function and update with nonblocking assignments. The ICG passes the clock when SE
is 1.

Results
-------

The partition was run on ``build/iqt_carrier/3_place.odb`` and its record as they stood
after the flow's rerun with ``N = 8`` (3,393 scan flops)::

    chain 0: record 849 parity 1, measured 849 inverted, 3413 bits checked
    chain 1: record 849 parity 1, measured 849 inverted, 3413 bits checked
    chain 2: record 849 parity 1, measured 849 inverted, 3413 bits checked
    chain 3: record 846 parity 0, measured 846 not inverted, 3416 bits checked
    SCAN_SHIFT PASS iqt_carrier: 4 chains, lengths 849 849 849 846, 4261 shift cycles with
    random, all-zeros and all-ones patterns

The earlier database with ``N = 16`` (5,007 flops) also passed, with lengths 1252, 1252,
1252 and 1251.

The real ``iqt_top`` was not run, because no top database exists yet. To try the top
path we synthesized a small stand-in with the top's port list in our own build folder
(flow synthesis script, 167 flops on clk_core and 34 on clk_cfg, one TAP flop on tck,
one clock gate, one 256x64 SRAM and the four partitions chained as in the RTL). It was swapped and stitched
by the flow's own scripts with the partition record above, and the partition's netlist
was linked under it::

    chain 0: record 3438 parity 0, measured 3438 not inverted, 13769 bits checked
    chain 3: record 3425 parity 1, measured 3425 inverted, 13782 bits checked
    chain 4: record 34 parity 0, measured 34 not inverted, 17173 bits checked
    SCAN_SHIFT PASS iqt_top: 5 chains, lengths 3438 3438 3438 3425 34, 17206 shift cycles
    with random, all-zeros and all-ones patterns

Failing inputs
--------------

Every bad input was a copy in our build folder. All of them failed as expected.

==========================================================  =====================================================
Input                                                       Output
==========================================================  =====================================================
partition, SI of flops 400 and 600 of chain 1 exchanged     ``chain 1 measured 649 against 849 in the record``
partition, SI of flop 500 of chain 2 left open              ``chain 2 shows no delayed copy of scan_in[2]``
record with chain 3 one flop short (845, parity 1)          ``chain 3 measured 846 against 845 in the record``
record with chain 0 length 850 and 849 flops listed         ``chain 0 has 849 flops in its segments but length
                                                            850``
top record with the partition segments of ``N = 16``        ``chain 0 measured 3438 against 5050 in the record``
                                                            and the same for chains 1 to 3
top, empty file as the partition netlist                    ``compile failed (%Error-MODMISSING ... 'iqt_carrier')``
top, ``--timeout 1``                                        ``simulation timed out after 1 s``
netlist or record that does not exist                       ``netlist ... not found``, ``chain record ... not
                                                            found``
==========================================================  =====================================================

The exchange of two scan inputs splits the chain into a shorter path and a loop of the
200 flops between them, so the shortened length is exactly what was measured.

Not checked
-----------

* The order of the flops inside a chain. Two flops that exchange places keep the length
  and shift correctly, so the member lists in the record are not verified.
* The clock of each chain and any timing in shift mode. Both clocks are one signal in
  the bench and the simulation has zero delay.
* X propagation. Verilator is two-state, so an open SI reads as 0 and shows up only as a
  broken chain.
* Capture with ``scan_en`` at 0.

Findings for the flow
---------------------

* The synthesized top writes the blackboxed partition with its parameter block
  (``iqt_carrier #(.BIN_BITS(...), ...) u_carrier0``). OpenROAD's Verilog reader rejects
  this with a syntax error, so we removed the blocks in the stand-in's netlist. The top
  flow will need the same.
* The stitcher moves each ``scan_out`` port onto its chain but leaves the synthesized
  output buffer behind. The placed partition contains four ``BUFx2_ASAP7_75t_R`` with
  their outputs open and inputs on the TIELO net (Verilator reports them as PINMISSING).
