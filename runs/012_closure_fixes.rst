=============
Closure fixes
=============

Run 012 takes the frozen RTL of commit c6ea891 through the flow with the
fixes for run 009's failing sign-off classes (commits 5d0539a to 44c2ec8), at
``CORDIC_ITERATIONS`` = 10 on eight threads. It reached a clean detailed route
but no GDS: the antenna stage failed twice at its extraction. Runs 010 and 011
were earlier starts of the same flow, stopped after global route when the
fixes below were found, and their databases were not kept.

Fixes
=====

- ``scan_en`` and ``scan_mode`` are constant under case analysis in both modes,
  so repair had skipped their 2,573 loads. Repair now lifts the case analysis
  while it runs, and ``scan_en`` gets its own buffer tree.
- Clock levels with more than eight branches are split behind new buffers
  (five nets), and the local trees' leaves are ``sg13g2_buf_8`` or larger.
- The macro taps are padded 0.2 ns short of the 2.45 ns target, for the
  512x32 read that leaves 0.9 ns to its DOUT register.
- Repair after the tree aims at 0.5 ns of setup margin and repair on the
  global routes at 0.1 ns of setup and hold, and antenna repair on the global
  routes is dropped (50 minutes in run 009).

Results
=======

.. csv-table::
   :header: "Stage", "Setup WNS slow (ns)", "Hold WNS slow / fast (ns)", "Other", "Time"
   :widths: 26, 16, 20, 30, 10

   "after the tree (estimate)", "+0.479", "+0.099 / +0.069", "five clock nets split", "5 min"
   "global route (estimate)", "+0.024", "+0.129 / +0.083", "overflow 0", "5 min"
   "detailed route", "not extracted", "not extracted", "0 violations, 94 antenna nets", "28 min"

Global route fell from 66 minutes in run 009 to 5, because repair after the
tree left little to do and the antenna repair there is gone.

Antennas
========

Right after detailed routing, in the router's session, ``repair_antennas``
stopped with GRT-0232 (congestion) in its incremental global route. From the
written database, in a session of its own, it ran. Both attempts then routed
the changed nets to no violation, but left antenna nets and failed at the
stage's extraction:

.. csv-table::
   :header: "Attempt", "Repair", "Antenna nets left", "Result"
   :widths: 12, 30, 16, 40

   "1", "diodes and jumpers", "16", "STA-1670, SPEF syntax error at the ``sclk`` net"
   "2", "diodes only", "17", "STA-1670, the same"

In both SPEF files the ``sclk`` port net has its wire segments and coupling
capacitance but an empty ``*CONN`` section: the extractor found neither the
port nor the root buffer's input on its wire. ``sclk`` was not among the 94
antenna nets. Extracted from the detailed route before the antenna stage, the
same net has its port and the root buffer's input, so the stage's repair,
legalization or routing breaks it. The cause is not found yet. Make's ``.DELETE_ON_ERROR`` removed
the stage's database with the failure, so only the SPEF files could be read.

Not done
========

No ECO, GDS, views, clock report on the routed trunk, sign-off run, scan shift
or power ratio was made on this run. The fixes for run 009's failing classes
are therefore not yet signed off, and the pending list keeps run 009's
figures.
