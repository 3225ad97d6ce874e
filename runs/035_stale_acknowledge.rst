==============================================
Repair of the stale sclk reset acknowledge
==============================================

The repaired design of run 034 (commit 946af26) still let one ``srst_n``
pulse pass without reaching the ring node. ``wedge_seq`` cleared its
``reset_ack`` synchronizer with the sclk reset and raised ``sclk_up`` at the
first acknowledge it saw, while ``ring_node`` held ``reset_ack`` for one rclk
cycle after it had seen ``sclk_up`` high. A short pulse in that cycle, with
the sclk side's restart between two rclk edges, was acknowledged by the
earlier reset's level. No rclk edge saw ``sclk_up`` low, ``SCLK_RESET`` did
not rise for the pulse, and a ``CAPTURE_ARM`` taken at the second rclk edge
after it acted (STATUS 0x0000_0005 where 0x0000_0801 is due).

Repair
======

Commit 4215e4a. The ring node keeps two copies of the acknowledge. Its own
copy (``ack_held``) gives ``SCLK_RESET`` as before. The copy sent to
``wedge_seq`` (``reset_ack``) is also cleared by the sclk side's reset
(``srst_sync_n``), so the sclk side can take only an acknowledge raised at an
rclk edge after its reset ended, and the ring node raises it only while it
sees ``sclk_up`` low with every request low. Every sclk reset therefore
reaches the ring node. The cleared copy feeds only ``wedge_seq``'s
synchronizer, so its asynchronous clear never reaches the ring node's own
logic. Both sign-off configurations list the new crossing (synchronized sclk
reset onto ``u_ring_node.reset_ack``) as scheme other with its reason;
``signoff --only crossings`` on the placed database of the new RTL gave one
unlisted crossing before the entry and 11 of 11 passed after it.

The same cause was looked for at the other handshakes. The request
synchronizers, the command acknowledges, the capture read and the snapshot
all restart from the ring node's requests, which are low while the flag is 1,
and the sclk side takes none of them while ``sclk_up`` is low. A ring reset
clears the ring node's side only, and its acknowledge synchronizers leave
reset at 1. No other place was found.

The third rclk edge after ``srst_n`` rises is no longer a possible fall of
``SCLK_RESET``. A measurement on the repaired RTL with 320 long pulses whose
rise swept one rclk cycle in 0.5 ns steps at four sclk phases gave the
fourth edge 222 times and the fifth 98 times. Every pulse that rose 8.75 ns
or less before an rclk edge gave the fifth, and every one that rose up to
25 ns after an edge the fourth. The measurement read the ring node's flag in
a copy of the bench that is not kept, since the bench does not reach inside
the design. The interface and the integration notes give the fourth or fifth.

Test
====

The handshakes run has a new section, ``srst_second_pulse_arm_refused``. A
320 ns pulse is followed by a second pulse of 0.2, 0.6, 1.5, 3.0, 4.5 or
6.0 ns that starts 1 ns after the first to fifth rclk edge after the first
pulse rose, with the sclk side's restart placed 0.2 to 1.2 ns after the
second pulse ends. For each of the 30 placements one trial writes
``CAPTURE_ARM`` with its check byte at the second rclk edge after the second
pulse began and expects ``ERROR`` in the response and STATUS 0x0000_0801,
and another reads STATUS there and expects ``SCLK_RESET`` = 1.

.. csv-table::
   :header: "RTL", "handshakes run"
   :widths: 30, 70

   "946af26, before the repair", "BENCH FAIL 26 errors, all in the new section, at second pulses after the second and third rclk edges, for example ``0.2 ns srst_n pulse after rclk edge 2 of a long one, CAPTURE_ARM, COMMAND_ERROR and no capture: read 00000005, expected 00000801`` and ``STATUS 00000001 at the second rclk edge after the pulse began, SCLK_RESET 0``"
   "4215e4a, repaired", "pass; the whole bench (ten runs) passes under ``signoff run --only design,bench``"

The resets run's checks of the fall still accept the third edge. They pass,
but are one edge looser than the interface now is.

Run 035
=======

``make signoff THREADS=8`` from a clean checkout of commit 4215e4a with an
empty build folder, on a machine with 15 cores and 47 GiB. The crossing
entries and the interface change (commit 4fd2286, no file that a stage
reads) were pulled into the checkout before the sign-off steps began.

Stage times (seconds):

.. csv-table::
   :header: "synth", "global_place", "cts", "global_route", "detail_route", "antenna", "eco", "eco_second", "eco_electrical", "final", "whole run"

   "50", "126", "166", "189", "925", "927", "1,509", "1,194", "1,543", "21", "9,745"

Timing through the stages, the flow's own extraction at slow:

.. csv-table::
   :header: "stage", "setup slow", "hold slow / fast", "TNS", "antenna nets"

   "cts (estimate)", "+0.464", "+0.067", "0", ""
   "global_route", "+0.154", "+0.097", "0", ""
   "detail_route", "-0.411", "+0.047", "-0.487", "154"
   "antenna", "-0.442", "", "-0.481", "0"
   "eco", "+0.263", "+0.180 / +0.066", "0", "0"
   "eco_second", "+0.261", "+0.186 / +0.066", "0", "0"
   "eco_electrical", "+0.243", "+0.187 / +0.066", "0", "0"

Sign-off of the base database:

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. csv-table::
   :header: "figure", "run 034", "run 035"
   :widths: 40, 30, 30

   "setup func, slow / typ / fast (ns)", "+0.064 / +3.195 / +3.665", "+0.243 / +3.367 / +3.755"
   "setup shift, slow / typ / fast (ns)", "+1.374 / +4.170 / +5.755", "+0.397 / +3.595 / +5.415"
   "hold, slow / typ / fast (ns)", "+0.221 / +0.128 / +0.073", "+0.187 / +0.120 / +0.066"
   "sclk insertion slow, routed trunk (ns)", "2.067 to 2.531", "2.037 to 2.449"
   "skew slow / fast (ns)", "0.464 / 0.180", "0.412 / 0.158"
   "gate arrival slow / fast (ns)", "0.149 / 0.066", "0.149 / 0.066"
   "clock-pin slew, typical (ps)", "102.68", "104.75"
   "worst SRAM input slew, slow (ns)", "0.522", "0.484 of 0.595"
   "cells, buffers and ties aside", "31,804", "31,877"
   "cell area (um2)", "523,754", "524,507"
   "power, workload, typical (mW)", "36.51", "36.37"
   "static IR drop, VDD", "0.362%", "0.370%"
   "idle-to-load cell power, every corner", "13.9% (11.6% with SRAMs)", "13.9% (11.6% with SRAMs)"
   "mutants", "29 of 30, 17 of 20", "29 of 30, 17 of 20"
   "coverage, lines / branches", "100% / 100%", "100% / 100%"

The shift-mode setup at slow fell from +1.374 to +0.397 ns. It is met, and
was not looked into in this run.

Own checks of the base: the four-state reset simulation, the clock report
(all limits met), the scan shift through all nine chains (2,576 flops, one
more than run 034 for the second acknowledge copy, both self-tests caught)
and the power ratio pass. The floorplan check fails on the placed and on
the final database:

- ``u_position_calc.value_q[33]`` sits 2,020 um from the sclk pin, over the
  plan's 2,000 um. The sclk reach keep-out is built in bands of four rows, and
  the band that straddles the ring node corner's lower edge stopped at the
  corner's west side over its whole height, so its strip below the corner
  had no keep-out east of the reach. The clock report's limits are met with
  the flop there.
- In the final database one cell of spare cluster 7_3 lies in a pin
  channel's exit. The clock tree stage's legalization moved eight of its
  cells by up to 15 um, because detailed placement lifts the channels'
  partial blockages.

Commit d6a6137 splits the band at the corner's edge and fixes the spares
from the end of the placement stage. Through placement the farthest sclk
sink is then 1,985 um and the floorplan check passes, and global route of
that placement gives setup +0.207 ns and hold +0.099 ns at slow with no
overflow. That layout has not been run to GDS or signed off.

Release 1.1's change by spares did not run. The metal-only patch finds the
ID read mux by function, and in the new netlist the read select reaches the
bit-1 mux through an inverter into an ``o21ai``:

    Error: patch.tcl, 664 patch: bit-1 read select gate u_ring_node.cell_808 (sg13g2_inv_1) has no single pin beside A

A trial that followed the inverter and ORed the decode into the pin beside
the inverted select in the ``o21ai``'s OR group routed, but equivalence with
the patched RTL failed on ``u_ring_node.tab_wdata[9]``, the register that
takes bit 1 of the read data. That OR group is the select's term in
active-low form, so the pin carries the value inverted and needs the
inverted decode as a mask instead. A second trial with that mask (13 cell
changes, 19 nets) was still in detailed routing with 986 violations when it
was stopped, so it was not checked. Both trials were dropped from the tree,
and the ECO database was not signed off:

    SIGNOFF FAIL creek_eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: rebuilt, levels, faults, record

Report lines are in ``runs/035_excerpts.txt`` and the picture of the base
final database in ``runs/035_stale_ack.png``.
