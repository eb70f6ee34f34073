Floorplan check
===============

``scripts/check_floorplan.py`` reads a placed database, the level's settings file and the
scan chain record beside the database. It holds them to the floorplan and scan targets
(utilization and aspect of the partition, channel widths at the top, macro orientation and
keep-outs, pin sides and layers, chain count and the maximum signal layer). It runs inside
OpenROAD's Python and restarts itself there when called from a plain interpreter.

Both placed levels pass:

::

   check_floorplan: PASS utilization: 55.9% against 54% (-2/+6)
   check_floorplan: PASS aspect: 1.299 against 1.3 +/- 0.02
   check_floorplan: iqt_carrier PASS (0 of 7 failed)
   check_floorplan: PASS channels: partition array of 4, channels 10.00, 10.00 um, at most 12.0
   check_floorplan: iqt_top PASS (0 of 6 failed)

We then fed it two bad inputs, both kept under the work folder and not in the tree.

=========================================  =======================================  ====
Input                                      Result                                   Exit
=========================================  =======================================  ====
partition database, power SRAM turned R90  FAIL orientation, FAIL keep-out (683     1
                                           cells now within 2 um of the SRAM)
settings with ``max_signal_layer M6``      FAIL routing layers: M6 against M5       1
=========================================  =======================================  ====

::

   check_floorplan: FAIL orientation: u_stats.u_power.u_macro R90
   check_floorplan: FAIL keep-out: 683 cells within 2.0 um of a macro, first _36781_ by u_stats.u_power.u_macro
   check_floorplan: iqt_carrier FAIL (2 of 7 failed)

The keep-out test looks at placed cells and leaves taps and end caps out. Routing layers are
checked in the settings, since global routing has not run yet.

Reset gates behind hold buffers
-------------------------------

The channel-content rule lets a gate stand below the band when it drives only the D pins of
carrier input registers, since that is their synchronous reset. The hold repair puts
buffers between such a gate and its register, and the check then counted the gate as a
stranger. This was the one failing cell of top run 27: ``_50875_`` (AND2x2 in the west
margin) is the reset gate of ``in_valid[1]`` and drove ``hold7290``. It had been read as a
gate of the statistics read, which was wrong. The check now follows a gate's loads through
buffers and inverters, up to eight deep, to the registers.

==========================================================  =====================================
Database                                                    Channel contents
==========================================================  =====================================
top run 27, final, check before the change                  FAIL, ``_50875_``
top run 27, final                                           PASS
top run 33, detailed route                                  PASS
top run 33, detailed route, ``_39650_`` (AND2x2 driving     FAIL, ``_39650_`` at (122.0, 120.1) um
``place3969`` and then ``align_err[3]``) moved into the
vertical channel
==========================================================  =====================================
