====================================================
Layout of the repaired design, base and ECO databases
====================================================

Run 036 lays out the repaired RTL (the acknowledge that the sclk reset
clears, commit 4215e4a) with the floorplan fixes of commit d6a6137 and signs
off both configurations: the base database (release 1.0.1's function) and the
ECO database made from it by spares (release 1.1's function).

Run
===

``make signoff THREADS=8`` from a clean checkout of commit 69a761a with an
empty build folder, on a machine with 15 cores and 47 GiB. Commit 08108c4
(``eco/patch.tcl`` alone, read by no base stage) was pulled into the checkout
while the base flow was in detailed routing, before the ECO lane began. Every
file that the run read is therefore that of commit 08108c4. Whole run
6,626 s; the base flow to its final database took 4,446 s.

Stage times (seconds):

.. csv-table::
   :header: "synth", "global_place", "cts", "global_route", "detail_route", "antenna", "eco", "eco_second", "eco_electrical", "final", "whole run"

   "27", "78", "97", "89", "554", "703", "994", "1,001", "829", "8", "6,626"

Timing through the stages, the flow's own extraction at slow (the eco rounds
from their summaries):

.. csv-table::
   :header: "stage", "setup func slow", "setup shift slow", "hold slow / fast", "antenna nets"

   "cts (estimate)", "+0.330", "", "+0.067", ""
   "global_route", "+0.207", "", "+0.099", ""
   "detail_route", "-0.148", "", "+0.047", "157"
   "antenna", "-0.187", "", "+0.053", "1"
   "eco", "+0.269", "-0.346", "+0.165 / +0.052", "1"
   "eco_second", "+0.266", "+0.206", "+0.166 / +0.052", "1"
   "eco_electrical", "+0.273", "+0.187", "+0.165 / +0.052", "0"

Global route had no overflow. The first eco round left one shift-mode setup
miss at slow, which the second round repaired.

Base database
=============

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. csv-table::
   :header: "figure", "run 035", "run 036"
   :widths: 40, 30, 30

   "setup func, slow / typ / fast (ns)", "+0.243 / +3.367 / +3.755", "+0.273 / +3.389 / +3.757"
   "setup shift, slow / typ / fast (ns)", "+0.397 / +3.595 / +5.415", "+0.128 / +3.491 / +5.389"
   "hold, slow / typ / fast (ns)", "+0.187 / +0.120 / +0.066", "+0.165 / +0.108 / +0.059"
   "sclk insertion slow / fast, routed trunk (ns)", "2.037 to 2.449 / 0.898 to 1.056", "2.088 to 2.485 / 0.904 to 1.054"
   "skew slow / fast (ns)", "0.412 / 0.158", "0.396 / 0.150"
   "gate arrival slow / fast (ns)", "0.149 / 0.066", "0.149 / 0.066"
   "clock-pin slew, typical (ps)", "104.75", "77.08"
   "worst SRAM input slew, slow (ns)", "0.484 of 0.595", "0.498 of 0.595"
   "cells, buffers and ties aside", "31,877", "31,877"
   "cell area (um2)", "524,507", "525,267"
   "power, workload, typical (mW)", "36.37", "36.28"
   "static IR drop, VDD", "0.370%", "0.359%"
   "idle-to-load cell power, every corner", "13.9% (11.6% with SRAMs)", "13.8% (11.5 to 11.6% with SRAMs)"
   "farthest sclk sink, placed / final (um)", "2,020 / 2,020", "1,985 / 1,985"
   "mutants", "29 of 30, 17 of 20", "29 of 30, 17 of 20"
   "coverage, lines / branches", "100% / 100%", "100% / 100%"

The worst shift-mode setup figure at slow is a recovery check: ``srst_n`` to
the clear pin of ``u_table_store.nco_entry[0]`` through the scan reset
bypass, +0.128 ns. It was +0.397 ns in run 035. It is met and was not looked
into.

Own checks of the base: the four-state reset simulation, the floorplan check
on the placed and on the final database (farthest sclk sink 1,985 um, every
spare outside the pin channels and their exits), the clock report on the
routed trunk (every limit met), the scan shift through all nine chains of the
final netlist (2,576 flops, both self-tests caught) and the power ratio pass.

ECO database
============

``eco/patch.tcl`` of commit 08108c4 finds the ID's bit-1 read select at
``u_ring_node.cell_1252`` pin A2 through the inverter ``cell_808``. The value
pin beside it in the ``o21ai``'s OR group, A1, is 1 at address 0, so it
carries the value inverted, and a spare ``mux2`` that the address-0 decode
selects puts its cluster's low tie in the value's place. Bit 0 and the clamp
term into the consistency flag are made as in run 034. The patch rewired 6
spares and 4 ties of clusters 13_6 and 17_9 (10 cell changes, no cell cut)
and routed 16 nets; the ECO route ended
with 0 router violations, 0 antenna nets and no slack or electrical miss on
the patched nets.

    SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence with the synthesized patched RTL: 43 of 43 outputs, 2,579 of
2,579 register next states, 2,576 registers' clocks and resets and 2,120
macro inputs proved equal. The frozen check found 0 changes of pins, pin
order, outline, placement, base layers and clock tree; 0 cells added,
removed, resized or moved, 26 nets rerouted. Setup func +0.250 / +3.389 /
+3.757 ns and shift +0.129 / +3.491 / +5.389 ns, hold +0.165 / +0.108 /
+0.057 ns, power 36.28 mW, latency 21 cycles. Mutants 28 of 30 and 17 of 20.
The own checks on the ECO database (reset simulation, floorplan check with
the change list, 10 used and 10 listed, clock report, scan shift, power ratio
13.8% at every corner) pass.

Report lines are in ``runs/036_excerpts.txt`` and the picture of the base
final database in ``runs/036_layout_signed_off.png``. Sign-off figures of both
configurations are in ``runs/signoff.csv``, written by ``signoff run
--record`` in this run.
