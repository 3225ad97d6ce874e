=========================
Closing run, second part
=========================

Run 019 left one sign-off class open: nine read-data outputs of the upper
capture macro over the SRAM's 64 fF limit and three of its write-data inputs
over the 0.595 ns slew limit. Two ECO attempts had missed it. This record
covers the floorplan change that removes the cause, the correction of the
global-route parasitic estimate, the trials that judged both at global route
(020a to 020d), and run 021, one ``make signoff`` on a clean checkout with an
empty build folder at eight threads.

Cause
=====

Both capture macros stood on the south edge with the lower one MX and the
upper one R0, so one 80 um channel held the read, write, mask and address
pins of both. The sclk reach keep-out crosses that channel on a slope from
x = 1,478 um at its bottom to x = 1,558 um at its top, while the pin rows run
to x = 1,681 um. The cells of the upper macro's eastern pins (bits 52 to 63
of ``A_DIN`` and ``A_DOUT``) had no sites below their pins and were placed
about 136 um north of them, above the macro, so their nets went round its
east end. ``scripts/macro_pin_report.tcl`` on run 019's final database with
the sign-off SPEF at slow gives the same eleven pins over their limits as
sign-off (``A_DOUT[53]`` 92.94 fF, ``A_DIN[56]`` 0.776 ns), which is also the
report's seen-to-fail case.

The fix turns the upper macro MX as well (commit 3856fd0), so its pins face
north toward the capture logic, and the channel carries the lower macro's
pins alone. The plan's Capture pair section gives the layout and the longest
read-data wire under 64 fF at slow (355 um at the fitted capacitance, 245 um
at its 90th percentile).

Parasitic estimate
==================

In run 016 setup read 0.40 ns worse after detailed routing than at global
route, and the ECO had 60 capacitance and 7 slew violations to repair. We
routed run 019's final database again globally, wrote the estimate as SPEF
(``scripts/rc_compare.tcl``) and compared it net by net with the sign-off
extraction at slow (``scripts/rc_compare.py``). Against the kit's layer RC,
short nets were estimated high and long nets low (median extracted over
estimated 0.77 for 5 to 20 fF, 1.15 for 50 to 100 fF, 1.40 for 100 to
200 fF). A least-squares fit per layer over 9,727 nets longer than 50 um
gives 0.173, 0.163, 0.142 and 0.161 fF/um on Metal2 to Metal5, against the
kit's 0.169, 0.183, 0.166 and 0.086, so long nets on Metal5 were estimated at
about half their capacitance. The residual of the fit has a median of 1.12
and a 90th percentile of 1.44.

From the tree on, the flow estimates with the fitted values (``estimate_rc``
in the flow settings), and repairs slew and capacitance with 25% margin after
the tree and on the global routes. The plan's Parasitic estimate section
holds both tables.

Trials at global route
======================

Each trial ran the flow to global route in a build folder of its own at eight
threads. The macro-pin report (``report_macro_pins``, written by global route
as ``macro_pins.txt``) gives the estimated load on every macro output and the
slew on every macro input of all seven macros against their Liberty limits.

.. csv-table::
   :header: "Trial", "Change", "Setup slow (ns)", "Hold fast (ns)", "Overflow", "Macro pins over limit", "Outcome"
   :widths: 8, 30, 12, 10, 10, 14, 16

   "019 GR", "run 019's global-route database, report only", "", "", "0", "6 (worst -6.1%)", "reference"
   "020a", "capture pair both MX, kit RC", "+0.013", "+0.101", "0", "4 (worst -3.7%, table macros)", "capture fixed"
   "020b", "020a with the kit's capacitance x 1.30 at slow from placement on", "not reached", "", "218 after 5 iterations", "", "stopped"
   "020c", "020a's tree, global route at kit x 1.30", "-1.352 before repair, -0.495 in repair", "", "", "", "stopped"
   "020d", "020a's tree, global route with a per-layer fit with a constant term", "+0.103", "+0.099", "0", "0 (worst margin 24.2%)", "basis of the flow"

In 020a the upper capture macro's worst pin margin was 10.6%, so the turn
alone fixed it; the four pins left over their limits were table-macro
outputs on the estimate. In 020b the uniform scale made placement repair
insert 1,087 buffers (852 without it) and the tree repair 257 buffers and 36
more for slew and capacitance (57 without it), and global route overflowed at
the west mouth of the north pair's channel (x 965 to 1,087 um, y 986 to
1,058 um). In 020c setup on the same tree read -1.352 ns before repair,
against +0.139 ns extracted in run 019, and repair stopped at -0.495 ns in
``position_calc``. A uniform scale therefore overstates the many short nets.
In 020d the repair added 96 buffers for 29 slew and 78 capacitance
violations, and every macro pin met its limit with at least 24.2% margin.
The flow takes the per-layer fit without a constant term, because the
estimate has no term per net. Run 021 judged it on a whole run (see
`Estimate after the change`_).

Run 021
=======

Run 021 is ``make signoff THREADS=8`` on a clean checkout of commit 22a4e3a
(the floorplan and estimate of commit 3856fd0 and the plan's text) with an
empty build folder and an empty ``signoff/pending``. It rebuilt every stage
from synthesis to GDS, the three ECO rounds included, wrote the views, ran
``signoff run signoff/creek.toml --record`` and the own checks. It started at
11:37:54 UTC and the whole target took 18,341 s (5 h 6 min). The antenna
stage (4,157 s against 1,592 s in run 016), the ECO rounds and DRC took
longer than in earlier runs, partly because mutant draws on three cores,
timing-model sessions and two CI runs shared the machine.

.. image:: 021_closing_run.png

.. csv-table::
   :header: "Stage", "Setup slow (ns)", "Hold fast (ns)", "Other", "Time (s)"
   :widths: 22, 22, 14, 32, 10

   "synthesis to placement", "", "", "35 long scan hops buffered", "316"
   "tree", "+0.316 (estimate)", "+0.075", "123 trunk diodes; 3 slew and 111 capacitance repairs at 25% margin (114 buffers)", "199"
   "global route", "+0.076 (estimate)", "+0.100", "overflow 0; 34 slew and 59 capacitance repairs at 25% margin (73 buffers); macro pins 0 over, worst margin 25.0%", "273"
   "detailed route", "-0.374 (TNS -1.646), extracted", "+0.047", "1 router violation, 235 antenna nets", "2,305"
   "antenna stage", "-0.408 (TNS -1.481), extracted", "+0.049", "235, then 5, 1 and 1 antenna nets in three rounds; 0 router violations", "4,157"
   "ECO", "-0.105 func, +0.034 shift, extracted", "+0.048", "119 cells, 269 nets routed again; 0 antenna nets", "3,266"
   "second ECO round", "+0.051 func, +0.039 shift, extracted", "+0.048", "16 cells, 32 nets routed again", "1,675"
   "electrical ECO round", "+0.051 func, +0.015 shift, extracted", "+0.049", "102 cells (99 macro-output buffers), 204 nets routed again; 0 antenna nets after two rounds", "2,292"

The setup misses after detailed routing were ten capture read-data endpoints
and one ``merged_q`` bit of ``position_calc``. The worst runs from the lower
capture macro's ``A_DOUT[3]`` into the reader select, whose
``sg13g2_nor2_1`` sits at the macro's pin in the channel and drives the
select's output round the upper macro: 150 fF on the global routes, 199 fF
extracted, and 0.50 ns more delay. The global-route repair saw that net 25%
low and inside its margin. The first ECO round found 36 slew, 131
capacitance and 7 fanout repairs at its 25% margin (94 buffers, 20 resized
cells), upsized one rclk clock buffer for clock-pin slew, and repaired 14
setup endpoints with 4 resized cells and 3 pin swaps; once routed again,
setup read -0.105 ns. The second round repaired 3 setup endpoints and
the electrical round gave 99 macro outputs a buffer. The ECO was therefore
left with a class of repairs at its margin again, not a few changes (see
`Estimate after the change`_).

Sign-off
========

::

   SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run took 2,787 s, DRC the longest at 2,778 s.

.. csv-table::
   :header: "Check", "Func slow", "Func typ", "Func fast", "Shift slow", "Shift typ", "Shift fast"
   :widths: 16, 14, 14, 14, 14, 14, 14

   "setup (ns)", "+0.051", "+3.339", "+3.716", "+0.042", "+3.491", "+5.439"
   "hold (ns)", "+0.053", "+0.053", "+0.049", "+0.053", "+0.053", "+0.049"

TNS is 0 in every mode and corner. The worst setup path is the lower capture
macro's ``A_DOUT[9]`` to ``u_capture_store.read_data[9]``.

.. csv-table::
   :header: "Class", "Run 019", "Run 021"
   :widths: 18, 40, 40

   "verdict", "FAIL, 28 passed, electrical failed", "PASS, 29 passed"
   "slack", "pass: setup +0.139 / +0.432 ns (func / shift, slow), hold +0.035 ns fast", "pass: setup +0.051 / +0.042 ns, hold +0.049 ns fast"
   "electrical", "fail: 9 read-data outputs of the upper capture macro over 64 fF (92.94 fF), 3 write-data slews over 0.595 ns (0.776 ns)", "pass: worst slew ``u_capture_b`` ``A_DIN[53]`` 0.529 ns of 0.595, worst load ``offset_entry[11]`` 294 fF of 300, worst SRAM output ``u_slope`` ``B_DOUT[1]`` 48 fF of 64 at typical"
   "clocks", "pass", "pass: clock-pin slew 144.99 ps at typical (limit 150), skew 0.265 ns"
   "ir", "pass: VDD 0.343%, VSS 0.322%", "pass: VDD 0.363% (4.35 mV), VSS 0.355% (4.26 mV)"
   "power", "pass: 35.88 mW", "pass: 36.46 mW at typical on the workload"
   "drc, lvs, routing, antenna", "pass", "pass"
   "mutants", "pass: 29 of 30, 16 of 20", "pass: 29 of 30, 16 of 20"
   "cell area", "520,606 um2", "523,429 um2"

Macro pins
----------

``report_macro_pins`` at global route (estimate) and
``scripts/macro_pin_report.tcl`` on the final database with the sign-off SPEF
at slow (extracted) give, over all seven macros (2,556 pins):

.. csv-table::
   :header: "Figure", "Run 019", "Run 021, global route", "Run 021, extracted"
   :widths: 30, 22, 22, 22

   "pins over their limit", "11 (extracted)", "0", "0"
   "upper capture read data, worst load", "92.94 fF (``A_DOUT[53]``)", "47.2 fF (``A_DOUT[52]``)", "42.7 fF (``A_DOUT[4]``)"
   "lower capture read data, worst load", "not recorded", "43.7 fF (``A_DOUT[52]``)", "41.7 fF (``A_DOUT[63]``)"
   "upper capture write data, worst slew", "0.776 ns (``A_DIN[56]``)", "0.408 ns (``A_DIN[41]``)", "0.529 ns (``A_DIN[53]``)"
   "worst margin over all pins", "-45%", "25.0%", "11.1%"

Own checks
----------

Own checks, all passing (8 of 8 steps): the reset simulation (netlist and
RTL, 160 samples each), the floorplan check, the clock report on the routed
trunk at slow and fast, the scan shift through all nine chains of the final
netlist (its two self-tests fail as they must) and the power ratio.

.. csv-table::
   :header: "Region", "Flops", "Macros", "Slow min to max (ns)", "Slow skew", "Fast min to max (ns)", "Fast skew"
   :widths: 14, 10, 10, 20, 12, 20, 12

   "always-on", "293", "0", "2.314 to 2.455", "0.140", "0.987 to 1.060", "0.073"
   "BE", "1,130", "4", "2.073 to 2.395", "0.322", "0.941 to 1.090", "0.150"
   "CAP", "130", "2", "2.079 to 2.412", "0.333", "0.925 to 1.047", "0.122"
   "FE-A", "418", "2", "2.109 to 2.349", "0.241", "0.928 to 1.072", "0.144"
   "FE-B", "265", "0", "2.282 to 2.402", "0.120", "0.985 to 1.010", "0.025"
   "all sclk sinks", "2,236", "8", "2.073 to 2.455", "0.381", "0.925 to 1.090", "0.166"

The region rows count flops and macro clock pins together. The eight macro
clock pins, listed apart by the report, arrive at 2.073 to 2.207 ns at slow
(capture pair 2.079 and 2.146 ns) and 0.925 to 0.975 ns at fast, ahead of the
flops as planned. The four clock gates are clocked at 0.158 to 0.159 ns at
slow and 0.070 to 0.071 ns at fast. The port registers lie within -44 and
+51 ps (west) and -66 and +57 ps (east) of their means of 2.228 and
2.199 ns at slow.

.. csv-table::
   :header: "Corner", "Idle, cells (mW)", "Load, cells (mW)", "Idle to load, cells", "With SRAMs"
   :widths: 12, 16, 16, 16, 14

   "slow", "3.391", "24.223", "14.0%", "11.7%"
   "typ", "4.252", "30.312", "14.0%", "11.8%"
   "fast", "5.274", "37.698", "14.0%", "11.7%"

The windows are 74,037 to 99,567 ns (idle) and 25,760 to 73,424 ns (load)
of the workload run, with every pin simulated.

After the run, the testbench and interface changes of the mutant record's
fourth pass and the corrected timing model landed (commits fd65113 to
9049451). On a clean checkout of commit 9049451 with run 021's build folder,
``signoff run signoff/creek.toml --only design,bench,gatesim,coverage``
passed (the new bench on the RTL and on run 021's netlists, coverage 100% of
lines and branches), and ``make views abstract_compare`` rewrote only the
views (386 s). Each view read back clean, and the slow model agrees with flat
timing within +0.001 ns on every port.

Estimate after the change
=========================

We routed run 021's detailed-routed database again globally with the flow's
estimate and compared it with the extraction at slow, as for the fit.
Nets over 20 fF were extracted at a median of 1.09 times the estimate (p90
1.45), and nets over 100 fF at 1.32 (p90 1.53). Long nets whose route is
mostly Metal5 are the low ones: at 750 um and more, 1.32 to 1.33 times the
estimate, while nets mostly on Metal2 and Metal3 up to 500 um are at 0.81 to
0.98. A fit per layer on run 021's own routes gives 0.146, 0.187, 0.169 and
0.225 fF/um on Metal2 to Metal5, far from run 019's 0.173, 0.163, 0.142 and
0.161, so one run's fit does not carry to the next placement. The estimate
still reads long nets low, and the 25% margin does not cover them. This part
of the finding stays open. A next step is to fit over both runs' routes and
judge the result by the difference between global route and extraction on
the same placement, before any change to the margin.
