=====================================
Trials of releases 1.2 and 1.2.1
=====================================

Release 1.2 adds spare-cell clusters to the base layers and takes release
1.0.1's two thin margins at their cause. Release 1.2.1 makes release 1.1's
change on release 1.2's final database by rewiring spares only. This record
covers the trials that came before the closing run of both. None of them is
a release: the closing run is one ``make signoff`` of the closing commit from
an empty build folder at the start of a session.

Every run used ``THREADS=8`` on a clean checkout with its own build folder,
on one machine with 15 cores and 47 GiB, which other runs shared at the time.
The margin trials 032a and 032b are in the record Channel nets and ring node
buffers.

Runs
====

.. csv-table::
   :header: "run", "commit", "what", "result"
   :widths: 6, 9, 50, 35

   "030", "d7d341b", "``make final`` with the spare step, from run 029's stages to global placement (equal by content), then ``signoff run`` without ``--record``; the release 1.2.1 patch, route and final stages on a copy at four threads", "base: 29 checks pass, record fails (a run without ``--record``); ECO: frozen, equiv, routing, antenna and slack pass"
   "031", "684c92e", "``make signoff``, clean checkout, empty build folder, spares and the capture-channel margin fix", "SIGNOFF FAIL for both on one SRAM input slew"
   "031e", "fbb689f", "run 031's folder from the electrical round on, with the SRAM input buffers; ``signoff run --only``", "electrical, slack, clocks, routing, antenna and placement pass"
   "033", "c540db9", "run 031's folder from the place stage on, with the rule for every channel net (trial 032b) and the SRAM input buffers; ``make final`` and ``signoff run --only``", "see `Trial 033`_"

Spare step
==========

``flow/spares.tcl`` adds 33 clusters of 19 cells after global placement: 30
on the 220 um grid, one 1.2 um from ``consistent_q``, one 2 to 3 um from the
ring node's read-mux gates, and one for the NCO guide, which no grid point
reached. That is 627 cells and 5,508.5 um2, 1.24% of the cell area at global
placement and 0.22 points of utilization. Every stage after it logs the same
line, for example in run 031::

  spares: eco_electrical: 33 clusters, 627 cells, all tied and unloaded

The repair stage inserted the same 1,235 ``tielo`` and 1,837 ``tiehi`` cells
as run 029, so ``repair_tie_fanout`` passed over the dont_touch ties. The
floorplan check passes on the placed and final databases of release 1.2
(largest distance to a spare of each type 188 um, bound 253 um) and on
release 1.2.1's (8 spares used and listed, reach of the unused spares 259 um,
bound 318 um).

Checks seen to fail on bad copies:

===============================================  ==========================================================
bad copy                                         line
===============================================  ==========================================================
one spare deleted, fed to the stitch stage       ``spares: scan_stitch: 1 problems, first:
                                                 spare_5_5_nor3_1_0 is missing``
one input on the wrong tie                       ``spare_5_5_nand2_1_0/B is on spare_5_5_lo, not
                                                 spare_5_5_hi``
one spare's VDD cut, fed to the place stage      ``power grid: 1 unconnected supply pins, first
                                                 spare_5_5_nand2_1_0/VDD``
cluster 11_3 moved into the capture channel      ``FAIL spares: cluster 11_3 has 19 cells in a pin channel
                                                 or its exit``
an inverter used with no change list             ``FAIL spares: spare_1_3_inv_1_0 is used but not listed as
                                                 used (Y drives test_dangling, A on _00026_)``
nine nor3 spares near the middle taken           ``FAIL spares: 920 of 10081 sample points lie more than
                                                 318 um from the nearest unused spare of a type``
===============================================  ==========================================================

Metal-only change
=================

The patch takes the nor3 and the and2 from cluster 13_6 beside
``consistent_q`` (17.2 and 20.9 um from their targets) and the o21ai and
the nand2 from cluster 17_9 in the ring corner (18.5 and 58.8 um). The two
start cells stay with their outputs cut and their inputs on cluster 17_9's
ties. The change list has 8 used spares (the four gates and the ties of both
clusters) and 2 cut cells; 17 nets change. Run 031's route stage dropped 311
nets' wires (the changed, tie, port and trunk rule nets), took no spare
diode, and ended with 0 router violations and 0 antenna nets in 318 s.
Sign-off's frozen check passed 7 of 7 with base layers kept: 0 cells added,
removed, resized or moved, 29 nets rerouted (31 in trial 030).

Changed paths after the route stage, func mode, setup at slow and hold at
fast (run 031):

=====================  ================  ===============
register               setup (ns)        hold (ns)
=====================  ================  ===============
``consistent_q``       +0.645            +0.548
``tab_wdata[8]``       +4.368            +0.532
``tab_wdata[9]``       +4.553            +0.537
worst ``merged_q``     +0.316            not changed
=====================  ================  ===============

In trial 030 the patch was timed before the cluster grid was fixed. The
clamp selects gained 13 to 16 fF each and the worst ``merged_q`` path moved
from +0.302 to +0.300 ns, so the grid was kept.

Run 031
=======

Run 031 took 6,087 s: 3,981 s to the base final database, then the release
1.2.1 lane (patched synthesis 32 s, ECO stages 334 s, views 265 s, sign-off
1,110 s, own checks 357 s) beside the base lane (views 282 s, sign-off
1,112 s, own checks 351 s). Its stages equal run 029's by content from
synthesis to global placement (synthesis d1a4200cdc62ca1d, global placement
c15b85382453b60f); the spare step is the first stage that differs. Both
sign-off runs failed on one pin::

  SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL creek_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture_store.u_capture_b.u_macro/A_DIN[37] 0.6006 ns (at most 0.5952)

The pin's driver is ``place40972``, an ``sg13g2_buf_2`` left by global
placement 430 um west of the upper capture macro, on 138 fF. Every ECO round
reported the pin, but repair reads changed nets from its estimate and did not
buffer it. The electrical round now gives an SRAM input whose routed slew at
slow passes 0.5 ns a buffer beside its pin (commit fbb689f). Run 031e reran
that round on run 031's folder: it buffered four inputs (two write-data bits
of the upper capture macro and the offset table's ``B_REN`` and ``B_MEN``),
and sign-off's electrical, slack, clocks, routing, antenna and placement
checks passed (setup +0.293 ns, hold +0.020 ns).

Own checks of run 031 all passed on both databases: reset simulation,
floorplan check (placed and final base, final ECO), clock report, scan shift
and power ratio.

========================================  ===============================  ===============================
figure (run 031)                          release 1.2 database             release 1.2.1 database
========================================  ===============================  ===============================
setup func slow / typ / fast              +0.294 / +3.327 / +3.723 ns      +0.297 / +3.327 / +3.723 ns
setup shift slow / typ / fast             +0.983 / +3.917 / +5.589 ns      same
hold, both modes, slow / typ / fast       +0.187 / +0.096 / +0.020 ns      same
TNS                                       0                                0
clock-pin slew, typical                   95.72 ps                         95.72 ps
sclk insertion slow / fast                2.042 to 2.427 / 0.908 to        same
                                          1.055 ns
skew over all sinks slow / fast           0.385 / 0.147 ns                 same
gate arrival slow                         0.149 ns                         same
cell area                                 525,305 um2                      525,305 um2
power, workload, typical                  36.69 mW                         36.70 mW
IR drop VDD                               0.361%                           0.361%
idle-to-load, cells, all corners          13.8% (13.8% without spares)     13.8% (13.8% without spares)
spare cells' power, slow                  0.263 uW idle and load           0.263 uW idle, 0.283 uW load
abstract against flat, largest            -0.004 ns                        -0.003 ns
========================================  ===============================  ===============================

The worst load on a 300 fF output in run 031 is 274.7 fF (``fanout46409/X``,
an ``sg13g2_buf_1``), read from sign-off's slow SPEF by a script of the
session, and the table entry registers in the north channels follow at 252
to 267 fF. The capture-only rule of run 031 therefore missed the load goal
of 270 fF, and trial 032b's rule for every channel net is taken.

Trial 033
=========

Trial 033 reruns run 031's folder from the place stage on with commit
c540db9, so that the channel rule, the spares and the SRAM input buffers are
seen together before the closing run.

It rebuilt the place stage (155 channel nets given a buffer) and every later
stage of the base flow in 3,648 s, and the electrical round buffered seven
SRAM inputs between 0.501 and 0.598 ns. Sign-off was run with ``--only
electrical,slack,clocks,routing,antenna,placement``, and all six passed::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  figures: ... cell_area_um2=5.2671e+05 ... setup_slack_ns=0.27585 hold_slack_ns=0.071195

The two margins, with the capture read select's path to ``read_data[5]``
in the sclk group, on each database timed again by a script of the session
(global route: the stage's script run again on the tree's database;
detailed route: the stage's own extraction at slow):

=================================  =================  =================  =================
figure                             run 029 rebuild    run 031            trial 033
=================================  =================  =================  =================
``read_data[5]``, global route     +0.273 ns          +1.713 ns          +1.669 ns
``read_data[5]``, detailed route   -0.325 ns          +1.654 ns          +1.600 ns
difference                         0.598 ns           0.059 ns           0.069 ns
worst ``read_data``, GR / DR       not measured       +1.212 / +1.053    +1.130 / +1.122
setup, all paths, GR / DR          +0.238 / -0.325    +0.245 / +0.268    +0.240 / +0.315
worst load on a 300 fF output      295.9 fF           274.7 fF           236.7 fF
(sign-off's slow SPEF)             (sign-off)         (``fanout46409``)  (``fanout42374``)
=================================  =================  =================  =================

The run 029 rebuild's select figures are trial 032's (record Channel nets and
ring node buffers). Trial 033 meets both goals: the path reads within
0.15 ns at global and detailed route, and no load on a 300 fF output passes
270 fF.

Unchecked
=========

- No run of the closing commit from an empty build folder has been made; the
  closing run does that.
- Trial 033 started from run 031's folder, so its stages before the place
  stage are run 031's.
- Run 031e and trial 033 ran only the sign-off checks named above, and
  trial 033 ran neither the release 1.2.1 stages nor the own checks.
- The worst loads above and the select's slack come from scripts of the
  session that are not part of the flow.
