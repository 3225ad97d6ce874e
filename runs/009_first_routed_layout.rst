====================
First routed layout
====================

Run 009 takes the design from synthesis to GDS for the first time and runs
the whole sign-off on it. It is the flow and RTL of commit 745b150 at
``CORDIC_ITERATIONS`` = 10, on eight threads, with the scan chains stitched.
Runs 007 and 008 were global-route trials on the way, and their databases were
not kept.

Cause
=====

Run 005 left 54 global-route overflows and read setup 0.625 ns short at global
route. The overflows had two causes:

- Clock ribs ran straight north or south from the spine to taps in the pin
  channels, and a straight leg crossed the slope table or the upper capture
  macro on Metal4, which the macros block (``trunk_be_3_out``,
  ``rib_cap_2_1_out``, ``rib_cap_3_1_out``: 62 gcells of capacity 0).
- Other nets with pins on both sides of a macro (``nco_entry`` bits, local
  clock nets) took the same short cut, because the router gave up after five
  rip-up rounds.

Setup at global route was lost on the correlator sums and the scale multiply,
whose placement estimate had 0.1 ns of margin after the tree.

Fixes
=====

- A rib whose straight leg would cross a macro turns at the nearer side of the
  macro and enters the channel from its mouth, and registers are clustered
  into taps on each side of a macro apart (run 007).
- The gap between the table pairs grows from 150 to 180 um (run 008).
- The global router gets 30 rip-up rounds. It finds the detours after about
  20, and the trunk keeps its wide double-spaced rule, which the overflow had
  forced us to drop (run 009).
- Repair after the tree aims at 0.3 ns of setup margin, and timing is repaired
  again on the global routes.

.. csv-table::
   :header: "Run", "Change", "Overflow", "Setup WNS at global route (ns)"
   :widths: 10, 50, 14, 20

   "005", "open channel exits", "54", "-0.625"
   "007", "repair at global route, ribs round macros, zoned taps", "18", "-0.068"
   "008", "gap between table pairs 180 um", "125", "-0.104"
   "009", "30 router rounds, scan chains stitched", "0", "-0.181"

Run 008's overflow came from nets across the align table and from a local
clock tree across the upper capture macro, which the five router rounds did
not take round. Thirty rounds route the same placement with none.

Results
=======

Detailed routing ended with no violation after eight passes (28 minutes).
Antenna checking then found 16 nets, which were repaired with diodes and routed
again. The whole stage took 57 minutes, and global route 66 minutes, most of
it in antenna repair on the global routes, which is dropped from the flow
since.

.. csv-table::
   :header: "Stage", "Setup WNS slow (ns)", "Setup TNS (ns)", "Hold WNS slow / fast (ns)"
   :widths: 30, 18, 16, 22

   "after the tree (estimate)", "+0.295", "0", "+0.187 / +0.081"
   "global route (estimate)", "-0.181", "-0.543", "+0.131 / +0.056"
   "routed, extracted", "-0.169", "-0.254", "+0.150 / +0.003"

Timing after routing uses the sign-off corners, the nominal extraction with
capacitance 12% up at slow and 12% down at fast. The two setup misses are the
slope table's read data into ``u_table_store.slope_entry[1]`` and ``[7]``:
the 512x32 read leaves 0.9 ns, and the table's clock pin arrives with the
other sinks at 2.45 ns.

Clock tree on the routed trunk (``scripts/clock_report.tcl``, extracted,
derates from the constraints):

.. csv-table::
   :header: "Region", "Sinks", "Slow min / max (ns)", "Slow skew (ns)", "Fast min / max (ns)", "Fast skew (ns)"
   :widths: 14, 8, 20, 14, 20, 14

   "always-on", "293", "2.406 / 2.569", "0.162", "1.026 / 1.070", "0.044"
   "BE", "1,134", "2.160 / 2.588", "0.428", "1.007 / 1.181", "0.174"
   "CAP", "132", "2.334 / 2.538", "0.204", "1.036 / 1.097", "0.062"
   "FE-A", "420", "2.311 / 2.494", "0.183", "0.995 / 1.071", "0.076"
   "FE-B", "265", "2.396 / 2.485", "0.090", "1.018 / 1.051", "0.033"
   "all sclk sinks", "2,244", "2.160 / 2.588", "0.428", "0.995 / 1.181", "0.187"

Every gate is clocked 0.149 ns after the pin at slow. The west port registers
lie within -0.066 and +0.031 ns of their mean and the east ones within -0.034
and +0.129 ns. All limits (2.7 ns, 0.6 ns, 1.0 ns) are met. A first version of
the report counted 23 antenna diodes on the trunk as sinks and read 1.97 ns of
skew; the report now skips them.

Sign-off
========

``signoff run signoff/creek.toml --record`` on run 009, in a copy of the
repository at 745b150 with the sign-off configuration of 64647bb:

.. csv-table::
   :header: "Result", "Checks"
   :widths: 12, 70

   "PASS", "lock, design, size, structure, placement, parasitics, equiv, bench, corners, crossings, grid, constrained, exceptions, sdc, antenna, routing, gatesim, macros, coverage, power, mutants, ir, lvs, drc, goals"
   "FAIL", "electrical, slack, clocks, rtl"
   "N/A", "rebuilt, frozen, levels, faults, record (figures written to ``runs/signoff.csv``)"

The verdict line was ``SIGNOFF FAIL creek (not signed off): 25 passed;
failed: rtl, slack, clocks, electrical``. The run took 54 minutes, most of it
in DRC (the kit's main and extra rules, no marker; density was not checked).
Power on the workload at typical is 37.79 mW, and the placed cell area
500,689 um2 in a die of 2,603,030 um2.

- electrical: ``scan_en`` reached its 2,573 pins unbuffered (slew up to 51 ns),
  because it is constant under case analysis in both modes and repair skips
  constant nets. Five clock buffers drove 16 loads, and six nets exceeded
  300 fF.
- slack: setup at slow in func, 2 of 5,552 endpoints, -0.169 ns (above).
- clocks: 17 clock pins reached 175.7 ps of slew at typical (limit 150 ps).
- rtl: 76 registers differ, all in two registers that never change
  (``u_tid_viterbi.product_s_b[0]``, ``u_correlator_b.offset_q``) and have no
  reset, so synthesis made them constants. The RTL of c6ea891 removes both.

IR drop at the workload's power, with each TopMetal1 stripe fed only at its
two ends: VDD 4.20 mV (0.35%), VSS 3.88 mV (0.32%). Gate-level simulation
passes on the synthesized and the final netlist from all four starts, LVS is
clean, coverage is 100% of lines and branches, and the mutant runs pass.

Own checks on the same database:

- ``scripts/scan_shift.sh``: all nine chains shift and every flop holds its
  bit; the self-test's broken chain list and netlist both fail as they must.
- ``scripts/power_ratio.sh``: cell power with servo gate low is 13.3% of the
  load power at slow, typical and fast (3.355 / 25.311 mW at slow), 11.2%
  with the SRAMs.

- ``make views``: the LEF abstract, the Liberty models at slow, typical and
  fast (one corner a session), SPEF at the three corners, SDC for both modes,
  both netlists and the pin order per edge were written and each read back
  clean, in 4 minutes.

Not done on this run: the ECO stage and ``make signoff`` as one command. The first version of the ECO could not route after extracting in its
own session (DRT-1010, the router's pin jogs). Run by hand afterwards with the
extraction in a child session, it resized two cells and added one hold buffer,
and the router took 18 minutes for the six changed nets: setup then read
+0.159 ns and hold -0.008 ns in the flow's own extraction. That database was
not signed off. The fixes for the failing classes are in commits 5d0539a and
4c0d976 and are measured in run 012.
