=========================
ECO trial for release 1.1
=========================

Release 1.1 changes two things in the RTL. The consistency flag of
``position_calc`` is cleared when the merged position is clamped, and the ring
node's identification register reads revision 2 (``ID_VALUE`` 0x4352_4B02),
so at register address 0 the read result sets bit 1 instead of bit 0. Both
go in as an ECO on the base flow's final database: ``eco/rtl.patch`` is
applied to a copy of the RTL, which is synthesized as the reference for
equivalence, and the netlist change is written by hand on the database. Run
022 is the trial of that ECO on run 021's final database
(``build/creek/final/creek.odb``), at eight threads, up to GDS and the
sign-off checks that need no more than an hour.

Patch
=====

``eco/patch.tcl`` finds every object by query from registers. The clamp
selects are the nets that all 32 ``merged_q`` data inputs depend on within
three gates and that drive the per-bit gates in front of them. In run 021's
database they are three nets: the sign select on the ``sg13g2_nor2_1`` of
each bit and two overflow selects on its ``sg13g2_nor3_1``. The script
evaluates each bit's gates from the Liberty functions and accepts the selects
only if any select at 1 fixes the bit and all selects at 0 pass the merged
bit through, so their OR is exactly the RTL's ``clamped``. The flag's data
input then takes an ``sg13g2_nor3_1`` of the selects and an
``sg13g2_and2_1`` with the old comparison. No flop is added.

In the ring node, result bits 0 and 1 are loaded into frame bits 8 and 9,
which synthesis names after the table write data (``u_ring_node.tab_wdata[8]``
and ``[9]``). The address-0 decode is the net in bit 8's fan-in whose
function over the four address registers is ``address[3:0] == 0``. Its term
in bit 8's read mux is the gate that it forces, an ``sg13g2_a21oi_1`` on pin
B1, which becomes an ``sg13g2_nand2_1`` of its other two inputs. In bit 9's
mux the ``sg13g2_nand2_1`` that qualifies the register value with the read
select becomes an ``sg13g2_o21ai_1`` that also takes the decode.

.. csv-table::
   :header: "Change", "Cell", "Master", "Reason"
   :widths: 10, 34, 16, 40

   "added", "u_position_calc.eco_clamp_nor", "sg13g2_nor3_1", "clamp selects of merged_q into the flag"
   "added", "u_position_calc.eco_flag_and", "sg13g2_and2_1", "flag low for a clamped position"
   "removed", "u_ring_node.cell_1126", "sg13g2_nand2_1", "bit-1 read select takes the address-0 decode"
   "added", "u_ring_node.eco_id_bit1", "sg13g2_o21ai_1", "the same"
   "removed", "u_ring_node.cell_1141", "sg13g2_a21oi_1", "ID bit 0 no longer set at address 0"
   "added", "u_ring_node.eco_id_bit0", "sg13g2_nand2_1", "the same"

Each new cell is placed on the nearest run of free or filler sites, between
1.4 and 10.6 um from its target, and only the fillers under it are removed.
No other cell moves. The removed cells' names are those of run 021's
database, and the release database needs its own names in the ``[frozen]``
exceptions (the script lists them in ``patch/changes.txt``). Run on its own
output, the script stops, as it must::

    Error: patch.tcl, 409 patch: consistent_q already depends on the clamp select _20683_

Routing
=======

The patch touches 13 nets. The first attempt dropped only their wires and
routed again. The detailed router then found 1,270 spacing violations,
and its next iterations removed none::

    [INFO DRT-0199]   Number of violations = 1270.
    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing      858    331     47     11     15

With one net of the unpatched database dropped it found 1,260, so the
patch did not cause them. Of the 1,270, 1,215 were on clock trunk, rib and
tap nets, which have a non-default rule. ``eco/route.tcl`` therefore routes
the port and trunk nets afresh with the patched ones (311 wires dropped), as
the base flow's ECO rounds do. The router then converged in six iterations
(1,091, 74, 17, 2, 2, 0 violations). Sign-off counts 41 nets whose wires
changed. Most of the 311 came back as they were.

The second attempt, with the port and trunk nets, routed clean, but its
repair round ran although nothing on the patched nets missed: it counted the
trunk buffers' fanout of 16 over the limit of 8, which the base has as well.
It then swapped the pins of one cell, whose nets were not routed again, so
that attempt was stopped. The round now counts only misses on the cells of the
patched nets, runs without pin swaps and clones, and reroutes every cell
whose master or connections changed. In the final attempt it did not run.

Sign-off on the second attempt's routed database also found the two new nets
unrouted (``2 of 40697 signal nets open: u_position_calc.eco_consistent
...``). The incremental global route had been started in the routing
session, after the nets were made, and gave them no guides. It now runs in the patch session around the
edits, and the patch stops if a patched net has no guides.

Results
=======

The figures are sign-off's (``signoff run signoff/creek_eco.toml --only
...``), extracted at each corner.

.. csv-table::
   :header: "Figure", "Run 021", "Trial 022"
   :widths: 40, 20, 20

   "setup func slow / typ / fast (ns)", "+0.051 / +3.339 / +3.716", "+0.027 / +3.333 / +3.716"
   "setup shift slow / typ / fast (ns)", "+0.042 / +3.491 / +5.439", "+0.041 / +3.491 / +5.440"
   "hold func slow / typ / fast (ns)", "+0.053 / +0.053 / +0.049", "+0.053 / +0.053 / +0.049"
   "hold shift slow / typ / fast (ns)", "+0.053 / +0.053 / +0.049", "+0.053 / +0.053 / +0.049"
   "cells added / removed / resized / moved", "", "4 / 2 / 0 / 0"
   "nets rerouted", "", "41"
   "router violations, antenna nets", "0, 0", "0, 0"
   "macro pins over limit (worst margin)", "0 (11.1%)", "0 (11.1%)"
   "position latency (cycles)", "21", "21"

The worst func setup path moved from the capture read data to
``u_position_calc.value_q[5]`` to ``merged_q[17]``, at +0.027 ns, because the
clamp selects carry one more load. The changed paths, from the stage's own
extraction (``route/paths.rpt``):

.. csv-table::
   :header: "Endpoint", "Setup slow (ns)", "Hold fast (ns)"
   :widths: 40, 20, 20

   "u_position_calc.consistent_q", "+0.464", "+0.559"
   "u_ring_node.tab_wdata[8] (result bit 0)", "+3.095", "+0.628"
   "u_ring_node.tab_wdata[9] (result bit 1)", "+3.455", "+0.653"

Equivalence with the resynthesized patched RTL passes (``6 of 6 items
passed``). Run 021's unpatched database against the same reference fails as
it must::

    fail registers: 3 of 2572 registers' next states differ from the synthesised netlist: u_position_calc.consistent_q, u_ring_node.tab_wdata[8], u_ring_node.tab_wdata[9]

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock
tree, and all pass with 0 changes apart from the two listed removals.
Logic and netlist change by design, and the base layers change where the
nets are routed again, so those are not kept.

The ECO's goals hold no start cell moved, the position latency at 21 cycles,
at most 4 cells added and at most 50 nets rerouted. All four pass on the
trial (``cells_added`` 4, ``nets_rerouted`` 41).

Stage times
===========

.. csv-table::
   :header: "Stage", "Time (s)"
   :widths: 40, 12

   "synthesis of the patched RTL (``make eco_synth``)", "45"
   "patch (``make eco_patch``)", "27"
   "routing, extraction and timing (``make eco_route``)", "715"
   "final views and GDS (``make eco_final``)", "11"
   "sign-off groups of this record", "378"

In the routing stage the router's pin access took 192 s and its six
iterations 385 s. The rest is extraction and the two timing sessions. The
machine was shared with two closing runs at eight threads each.

Failed or unchecked
===================

- ``bench`` fails three runs, because the testbench still expects revision 1::

      ERROR 2303.0 ns ring: ID: read 43524b02, expected 43524b01 (mask ffffffff)

  The bench and model patches of release 1.1 are not in this trial.
- Not run in this trial: ``power``, ``ir``, ``gatesim``, ``rtl``,
  ``coverage``, ``mutants``, ``size``, the own scripts (scan shift on the ECO
  netlist, reset simulation, power ratio) and the views. LVS passes on the
  trial GDS (``12 of 12 items passed``, 1,378 s). DRC was started with it
  and had not finished when this record was written.
- Func setup at slow has 27 ps left, against 51 ps in run 021.
- The ECO reroutes every port and trunk net, so ``base_layers`` cannot be
  kept. A splice of the new nets' wiring into the held layers was not tried.

Trial on run 024's database
===========================

Trial 026 ran the same ECO, with the bench and model patches in, on the
final database of run 024 (the flow of commit 5e9503e from an empty build
folder), then ``make eco_signoff``, the whole release 1.1 sign-off with
``--record``. The synthesized netlist is the same as run 021's, so the patch
found the same clamp selects and removed the same two cells, and the
``[frozen]`` exceptions held unchanged::

    patch: clamp selects _20683_ _20687_ _20758_
    patch: address-0 decode _23281_, term u_ring_node.cell_1141 pin B1, read select _23340_
    patch: 6 cell changes, 13 nets to route
    SIGNOFF FAIL creek_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The one failure is run 024's own clock pin, ``u_table_store.a_addr_q[0]`` at
183.38 ps at typical, which the base database carries into the ECO (record
Repeatable closing run). Bench, equivalence, frozen, the goals, DRC and LVS
pass.

.. csv-table::
   :header: "Figure", "Run 024", "Trial 026"
   :widths: 40, 20, 20

   "setup func slow / typ / fast (ns)", "+0.159 / +3.306 / +3.710", "+0.151 / +3.306 / +3.710"
   "setup shift slow / typ / fast (ns)", "+0.694 / +3.871 / +5.572", "+0.698 / +3.874 / +5.572"
   "hold func slow / typ / fast (ns)", "+0.246 / +0.142 / +0.053", "+0.246 / +0.142 / +0.053"
   "cells added / removed / resized / moved", "", "4 / 2 / 0 / 0"
   "nets rerouted", "", "23"
   "position latency (cycles)", "21", "21"
   "mutants, all / control", "29 of 30 / 16 of 20", "29 of 30 / 16 of 20"

Stage times: patch 18 s, routing 552 s, final 11 s, synthesis of the patched
RTL 36 s, sign-off about 1,740 s (DRC 1,734 s). The machine was
shared with run 025.

Trial on run 025's database
===========================

Trial 027 ran ``make eco_final eco_signoff`` on the final database of run 025,
the signed-off database of commit e8666b8, in a copy of its final folder::

    SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. csv-table::
   :header: "Figure", "Run 025", "Trial 027"
   :widths: 40, 20, 20

   "setup func slow / typ / fast (ns)", "+0.159 / +3.306 / +3.710", "+0.158 / +3.306 / +3.710"
   "setup shift slow / typ / fast (ns)", "+0.688 / +3.869 / +5.572", "+0.688 / +3.869 / +5.572"
   "hold func slow / typ / fast (ns)", "+0.246 / +0.142 / +0.053", "+0.246 / +0.142 / +0.053"
   "clock-pin slew at typical (ps)", "94.17", "94.17"
   "worst load, slow (fF)", "295.9 of 300", "295.9 of 300"
   "cells added / removed / resized / moved", "", "4 / 2 / 0 / 0"
   "nets rerouted", "", "20"
   "position latency (cycles)", "21", "21"
   "mutants, all / control", "29 of 30 / 16 of 20", "29 of 30 / 16 of 20"

The patch found the same selects and removed the same two cells as on runs
021 and 024. Stage times: patch 18 s, routing 478 s, final 11 s, synthesis of
the patched RTL 36 s, sign-off about 1,790 s (DRC 1,760 s), 2,310 s in all.
Three own checks were run on the ECO database by hand, with the base rules
pointed at the ECO's folder and its final files marked as made::

    make DESIGN_JSON=eco/design.json OUT=build/creek_eco clock_route reset_sim power_ratio \
      -o build/creek_eco/final/creek.odb -o build/creek_eco/final/creek.gds \
      -o build/creek_eco/final/creek.v -o build/creek_eco/final/creek_lvs.v -o build/creek_eco/synth/creek.v

The reset simulation passes on the patched netlist and RTL (160 samples
each), the clock report meets every limit with the same figures as run 025
(slow 2.018 to 2.430 ns, skew 0.411 ns, fast skew 0.159 ns), and the
idle-to-load cell power is 14.0% at every corner. The floorplan check and
the scan shift were not run on the ECO database, since their rules need the
base flow's placement and stitch stages in the same folder, and no make
target runs these checks on an ECO database yet. This is a trial on a database that is not yet a release,
and the sign-off record figures of ``creek_eco`` in ``runs/signoff.csv`` come
from it.
