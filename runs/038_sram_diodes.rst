=====================================================
SRAM antenna diodes, base and ECO databases to GDS
=====================================================

Run 038 lays out the repaired design with antenna diodes at the SRAMs and
with the trunk diodes on their own nets, signs off both databases and checks
both GDS files with the antenna check of the GDS (``scripts/antenna_gds.sh``).
Run 037 (record Antenna ratios on the GDS of the layout without SRAM diodes)
is the same check on the layout before these changes.

Run
===

``make signoff THREADS=8`` from a clean checkout with an empty build folder,
on a machine with 15 cores and 47 GiB. The run began on commit 624b3d1 and
was restarted in the same checkout on commit 4535eb3 once its tree stage was
done: synthesis to the tree stage ran once, on files that are the same in
both commits, and global route onward ran on 4535eb3. Commit ae4b38b (the
report reader of the antenna check, documents) was pulled in during detailed
routing and commits 6237e8b and f075c00 (``flow/views.mk``, ``Makefile``) before
the sign-off lanes; no stage reads those files. The ``make signoff`` recipe
itself was read when the run began, so its lanes were those of commit 624b3d1:
the base GDS's antenna check in a lane of its own and the ECO GDS's at the end
of the ECO lane. The GDS lane stopped at once (make checked the final stage's
stamps while the base lane wrote them: ``synth/inputs.sha.new`` removed),
which commit f075c00 mends, and the base GDS was checked with the same script
beside the lanes; so was the ECO GDS, as soon as it was written, and the ECO
lane's own step checked it again at its end. ``make signoff`` therefore ended
with status 1, its last lines reading::

    base (release 1.2): 9 passed, 1 failed
    eco (release 1.2.1): 10 passed, 0 failed
    base verdict: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    eco verdict: SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 13837 s

The one failed step is the GDS lane's ``make antenna_gds`` that stopped at
once; the base GDS's check itself ran beside the lanes and passed.
Detailed routing took 1,837 s (1,100 s in run 037 on the same machine),
while CI ran beside it for part of that time; the base flow to its final
database took 7,565 s.

Stage times (seconds):

.. csv-table::
   :header: "synth", "global_place", "cts", "global_route", "detail_route", "antenna", "eco", "eco_second", "eco_electrical", "final"

   "74", "207", "167", "214", "1,837", "1,474", "1,511", "989", "1,501", "19"

Diodes
======

At global route, after the last repair (``global_route/sram_diodes.txt``):
423 SRAM inputs driven by logic and 374 gates driven by SRAM outputs to
protect; 1,697 tied SRAM inputs without a diode. 361 SRAM inputs got a diode
within 40 um of the pin, 53 within 40 to 120 um (among them
``u_capture_store.u_capture_b.u_macro/A_ADDR[7]``, the input over the limit
in run 037), and 352 gates one within 40 um, 766 diodes in all; 31 pins found
no free window within reach (9 inputs of ``u_capture_a``, 22 gates behind SRAM
outputs) and have none. Legalization moved no diode. The 131 trunk diodes now
sit on the trunk nets beside their loads; before commit 624b3d1 the tree
script connected all of them to one stale net, which repair split into 24
fanout nets (run 037's tree database). Macro pins at global route: 2,556 checked, none over its limit,
worst margin 24.7%. Global route +0.211 ns at slow, no overflow.

Timing through the stages, the flow's own extraction at slow:

.. csv-table::
   :header: "stage", "setup func slow", "setup shift slow", "hold slow / fast", "antenna nets"

   "cts (estimate)", "+0.529", "", "+0.099 / +0.054", ""
   "global_route", "+0.211", "", "+0.168 / +0.100", ""
   "detail_route", "-0.348", "", "+0.208 / +0.067", "141"
   "antenna", "-0.382", "", "+0.213 / +0.073", "0"
   "eco", "+0.119", "-0.232", "+0.212 / +0.073", "0"
   "eco_second", "+0.119", "+0.312", "+0.208 / +0.073", "0"
   "eco_electrical", "+0.119", "+0.292", "+0.198 / +0.073", "0"

Base database
=============

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. csv-table::
   :header: "figure", "run 036", "run 038"
   :widths: 40, 30, 30

   "setup func, slow / typ / fast (ns)", "+0.273 / +3.389 / +3.757", "+0.119 / +3.411 / +3.868"
   "setup shift, slow / typ / fast (ns)", "+0.128 / +3.491 / +5.389", "+0.345 / +3.624 / +5.461"
   "hold, slow / typ / fast (ns)", "+0.165 / +0.108 / +0.059", "+0.187 / +0.101 / +0.045"
   "sclk insertion slow / fast, routed trunk (ns)", "2.088 to 2.485 / 0.904 to 1.054", "2.057 to 2.626 / 0.909 to 1.148"
   "skew slow / fast (ns)", "0.396 / 0.150", "0.569 / 0.239"
   "gate arrival slow / fast (ns)", "0.149 / 0.066", "0.157 / 0.069"
   "clock-pin slew, typical (ps)", "77.08", "87.24"
   "worst SRAM input slew, slow (ns)", "0.498 of 0.595", "0.464 of 0.595"
   "worst SRAM output load, slow (fF)", "", "53.33 of 64"
   "cells, buffers and ties aside", "31,877", "31,877"
   "placed cells", "", "42,042"
   "cell area (um2)", "525,267", "528,598"
   "power, workload, typical (mW)", "36.28", "36.21"
   "static IR drop, VDD", "0.359%", "0.362%"
   "idle-to-load cell power, every corner", "13.8% (11.5 to 11.6% with SRAMs)", "13.8% (11.5 to 11.6% with SRAMs)"
   "farthest sclk sink, placed / final (um)", "1,985 / 1,985", "1,985 / 1,985"
   "mutants", "29 of 30, 17 of 20", "29 of 30, 17 of 20"
   "coverage, lines / branches", "100% / 100%", "100% / 100%"
   "antenna check of the GDS", "not run", "PASSED, 0 gates over 200"

The sclk skew at slow rose from 0.396 to 0.569 ns of 0.6, and the latest
sink from 2.485 to 2.626 ns of 2.7 (region fe_a, 2.237 to 2.626 ns): the trunk
loads now carry their diodes, and the region's taps were balanced with them.
Both are met; the cause inside fe_a was not looked into.

Own checks of the base (lane: 8 passed, 0 failed): the four-state reset
simulation, the floorplan check on the placed and on the final database
(farthest sclk sink 1,985 um), the clock report on the routed trunk (every
limit met), the scan shift through all nine chains of the final netlist
(2,576 flops, both self-tests caught) and the power ratio pass.

Antenna check of the base GDS (``scripts/antenna_gds.sh build/creek/final/creek.gds
creek build/creek/antenna_gds``, 4 threads, beside the lanes): the deck ran in
1,375 s; 31 rules checked, 0 gates over the Ant.b limit, 0 other markers,
PASSED.

ECO database
============

``eco/patch.tcl`` made release 1.1's change as in run 036: 6 spares and 4
ties of clusters 13_6 and 17_9 rewired (10 cell changes, no cell cut), 16
nets routed; the ECO route ended with 0 router violations, 0 antenna nets
and no slack or electrical miss on the patched nets.

    SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed (7 of 7): 0 cells added, removed, resized or moved,
37 nets rerouted. Equivalence with the synthesized patched RTL passed. Setup
func +0.119 / +3.411 / +3.868 ns and shift +0.345 / +3.624 / +5.462 ns, hold
+0.186 / +0.100 / +0.044 ns, power 36.21 mW, IR 0.362%, latency 21 cycles,
31,898 cells. Mutants 28 of 30 and 17 of 20. The own checks on the ECO
database pass: reset simulation, floorplan check with the change list (10
spares used, 10 listed), clock report (sclk slow 2.054 to 2.626 ns, skew
0.572 ns; fast 0.909 to 1.148 ns, skew 0.239 ns; gate arrival 0.157 / 0.069
ns; every limit met), scan shift (9 chains, both self-tests caught) and power
ratio (13.8% at every corner, 11.5 to 11.6% with the SRAMs).

Antenna check of the ECO GDS (the same script on ``build/creek_eco/final/creek.gds``,
4 threads, started beside the lanes as soon as the file was written): the
deck ran in 1,362 s; 31 rules checked, 0 gates over the Ant.b limit, 0 other
markers, PASSED. The ECO lane's own ``make CONFIG=eco antenna_gds`` at its end
on the same file: 1,353 s, 0 gates over the limit, 0 other markers, PASSED
(lane: 10 passed, 0 failed).

Report lines are in ``runs/038_excerpts.txt`` and the picture of the base
final database in ``runs/038_sram_diodes.png``. Sign-off figures of both
configurations are in ``runs/signoff.csv``, written by ``signoff run
--record`` in this run.
