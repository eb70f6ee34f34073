CI placement
============

``make ci-place`` synthesizes, floorplans and places the partition, then checks the placed
database in each of the three modes (func, shift, bist) and runs the floorplan check.

* ``check_setup`` must find no unconstrained endpoint, unclocked register, loop or clock
  fault. In shift mode this part is skipped, because ``scan_en`` holds every clock gate open
  through SE and OpenSTA then passes no edge through the gate.
* The log of each SDC read must hold none of the STA warnings for an object that matches
  nothing (STA-0349, 0351, 0354, 0361, 0363, 0366 and 0471).
* Every macro must be fixed in R0, MY, MX or R180, and ``check_placement`` must be clean.
* Every supply pin must be on a net, and ``check_power_grid`` must pass for VDD and VSS.

A fresh run in an empty build folder took 3 min 27 s on 6 threads.

The first run failed on supplies:

::

   ci: 4898 supply pins are not connected
   Error: ci_checks.tcl, 60 ci: 1 checks failed in mode func

These were the buffers that timing-driven global placement and repair had added after the
grid was built. Both placement scripts now run ``global_connect`` before they write the
database.
