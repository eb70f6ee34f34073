SLVT share check
================

``scripts/slvt_share.py`` reads one level's database in OpenROAD and counts its instances
by threshold-voltage flavour from the master name (``_ASAP7_75t_SL`` is SLVT, ``_L`` LVT,
``_R`` RVT, ``_SRAM`` the SRAM-flavour cells). Tap, fill and decap cells and every block
master (SRAM macros, and the partitions at the top) are left out and listed on the result
line. The contents of a partition are judged on the partition's own database. The check
fails when the SLVT share of the counted cells is above the limit (25% unless
``--limit`` says otherwise), when a standard cell has no flavour suffix, and when the
database cannot be read.

Usage::

    python3 scripts/slvt_share.py DB.odb [--limit PERCENT] [--timeout SECONDS]

Under plain ``python3`` the script starts ``openroad -python`` on itself, so a crash of
OpenROAD or a time-out still gives a FAIL line. It also runs directly as
``openroad -python -exit scripts/slvt_share.py DB.odb``, without that guard.

Runs
----

We made the test databases in the build folder. ``carrier_fft`` was synthesized with
Yosys to RVT cells, placed at 50% utilization with taps, clock tree, fill and decap. The
partition database is an early placement of ``iqt_carrier`` after scan insertion.

==========================================  ========  =======  ============================
Database                                    SLVT      Result   Left out
==========================================  ========  =======  ============================
``carrier_fft`` after CTS                   0.00%     PASS     446 tap, 5480 fill, 8305 decap
copy, 10% of cells swapped to SL, one RAM   10.00%    PASS     as above, 1 fakeram_256x64
copy, 30% of cells swapped to SL            30.00%    FAIL     as above
``iqt_carrier`` placement                   0.00%     PASS     1606 tap, both SRAMs
truncated copy of the database              --        FAIL     OpenROAD aborts in read_db
==========================================  ========  =======  ============================

The bad input (30% SLVT) failed as it should::

    SLVT_SHARE FAIL carrier_fft: 30.00% SLVT of 8934 standard cells (SLVT 2680, RVT 6254),
    limit 25%, left out 446 tap, 5480 fill, 8305 decap

The partition line::

    SLVT_SHARE PASS iqt_carrier: 0.00% SLVT of 40779 standard cells (LVT 8271, RVT 32508),
    limit 25%, left out 1606 tap, 1 fakeram7_256x32, 1 fakeram_256x64

A truncated database aborts OpenROAD, and the guard turns that into a failure::

    SLVT_SHARE FAIL openroad exited with status -6 (what():  odb file broken.odb is invalid:
    basic_ios::clear: iostream error: iostream error)

Note that the share counts instances, not area. A master without an ASAP7 suffix was not
tried, because no such cell exists in the kit.
