=====================================================
Repair of the sclk reset handshakes and two crossings
=====================================================

Releases 1.0.1 and 1.1 (run 029, commit 6aff125) have four defects at the
sclk/rclk crossings. An sclk reset broke the command and counter-snapshot
handshakes, the gate monitor's wake check failed on a rise that starts no
wedge, a ring reset moved the capture macros' read address under a
synchronized request, and CAPTURE_BUSY and CAPTURE_DONE crossed in two
synchronizers that can resolve one change an edge apart. This record gives
the cause of each, the tests that fail before the repair and pass after it,
and run 034, the layout of the repaired design with its sign-off.

Causes and repairs
==================

.. csv-table::
   :header: "defect", "cause", "repair"
   :widths: 20, 40, 40

   "a command acts twice after a short ``srst_n`` pulse (case A); a command ended with ``COMMAND_ERROR`` acts (case B); a command left pending; snapshot copied while reloaded (case C)", "``wedge_seq`` cleared its request synchronizers and acknowledges with the sclk reset, while the ring node's acknowledge synchronizers kept what they had taken. The ring learned of an sclk reset only from ``srst_n`` sampled at rclk edges, 2 to 3 edges late and never for a pulse between two edges.", "Every sclk reset clears ``sclk_up``, which stays low until the ring node's ``reset_ack`` has crossed back. The ring node drops every request when it sees ``sclk_up`` low, ends the outstanding ones with ``COMMAND_ERROR`` and raises the acknowledge one rclk cycle after its last request fell. ``wedge_seq`` and the capture store take no request while ``sclk_up`` is low. ``SCLK_RESET`` is the synchronized low ``sclk_up`` or the acknowledge, so every pulse shows and every handshake restarts from it. The guard ``clear_seen_low`` / ``arm_seen_low`` is gone."
   "gate monitor stops the run on a rise that starts no wedge while a capture read is pending", "The wake window opened at every rise at the pins and took CAP's wake by the pending read for a wake by the rise.", "The read's wake of CAP is left out of the window, and a rise that ``wedge_seq`` accepted (``lookup``) must clock all four regions."
   "a ring reset moves ``A_ADDR`` and ``A_MEN`` of the capture macros under ``cap_req_sync``", "``rrst_n`` cleared ``cap_reader`` and ``cap_word`` at once while the sclk side's synchronized request was still high, and the macros take both without a register.", "``cap_reader`` and ``cap_word`` have no reset."
   "one STATUS read shows CAPTURE_BUSY = CAPTURE_DONE = 0 at the end of a capture, or both 1 after an arm", "Both change at one sclk edge and cross in two synchronizers, which the constraints let resolve an edge apart.", "The ring node takes the two into STATUS only as a pair that both synchronizers have shown at two successive rclk edges (3 to 4 rclk edges of lag instead of 2 to 3)."

The crossing entries of both sign-off configurations name ``sclk_up`` and
``reset_ack`` and give the new reasons. The ring node no longer reads
``srst_n``.

Tests
=====

The new run ``+test=handshakes`` holds the cases of part 1 and the ring reset
under a capture read. The gating run has ``gating_capture_read_wake`` and the
capture run ``capture_busy_done_pairs``. Two simulation assertions state the
rules of parts 3 and 4, which a zero-delay simulation cannot show otherwise:
in ``creek``, the capture read address may not change while the synchronized
read request is high, and in ``ring_node``, a change of both capture bits is
taken into STATUS only as a pair that both synchronizers held at the edge
before. The bench was run on the RTL before the repair (with the two
assertions added to it) and after it, with ``signoff run --only
design,bench``:

.. csv-table::
   :header: "section", "before the repair", "after"
   :widths: 24, 56, 20

   "``srst_arm_acts_once`` (pulses of 3, 6, 10, 15, 20 and 25 ns, 2 ns after the third rclk edge after the check byte)", "all six fail: ``CAPTURE_ARM met by a 3 ns srst_n pulse, no capture after the pulse: read 00000005, expected 00000001``", "pass"
   "``srst_clear_acts_once``", "passes: a second clear after the reset has nothing to clear, because no event can be counted in the first seven cycles after the release, so this section cannot fail at the ports", "pass"
   "``srst_refused_arm_no_effect`` (case B)", "``read 00000805, expected 00000801``", "pass"
   "``srst_one_edge_arm_error_or_once`` (``srst_n`` across one rclk edge, six placements)", "all six: ``STATUS 00000805, COMMAND_ERROR with a capture running``", "pass"
   "``srst_command_not_left_pending``", "the clear acts after the reset and completes without ``COMMAND_ERROR`` (``read 00000000, expected 00000800``). A sweep of 60 pulse starts never left the command pending, as the defect report saw it", "pass"
   "``srst_counter_window`` (case C, six trials)", "trial 4 breaks the snapshot loop and fails three times, for example ``read 0 at rclk edge 1 after count 1: COUNT_INCONSISTENT 1, but only 0 counts were made over two rclk cycles before the check byte``", "pass"
   "``gating_capture_read_wake`` (gate rise 4 to 20 cycles after the read's request)", "offsets 14, 16, 18 and 19: ``woke regions 1000 (CAP, BE, FE-B, FE-A), but only 1000 were clocked within 4 cycles``", "pass"
   "``rrst_capture_read_address`` (reader B, word 2, six placements of ``rrst_n``)", "all six: ``capture read address changed while the synchronized read request is high``", "pass"
   "``capture_busy_done_pairs`` (six full captures, STATUS at rclk edges 1 to 6)", "all twelve changes: ``STATUS capture pair ... taken before both synchronizers held it``; ``capture_full`` trips it first in a plain run", "pass"

Case C used wedges 1 to 5 of the separations set (E of 62 to 77), since no
case set has wedges of E = 33. The STATUS_CLEAR variant of case A cannot fail
at the ports and is kept as the rule's own check. The new cases were run at
``CORDIC_ITERATIONS`` = 10 only.

The wake check's new term was also seen to fail on a bad design: with every
enable held off for the first six cycles of a wedge, the basic run stops with
``servo gate rise registered at 18547.545 ns woke regions 0000 (CAP, BE,
FE-B, FE-A), accepted 1, but only 0000 were clocked within 4 cycles``, which
the old check, needing a woken region, let pass.

Three sections of the resets run timed the old ``SCLK_RESET`` and failed on
the repaired RTL (57 errors): ``srst_capture_read_next``,
``srst_capture_read_short`` and ``srst_first_snapshot``. They now check the
interface's new text: the flag rises for every pulse, it falls at the third to
fifth rclk edge after ``srst_n`` rises or the fourth or fifth after it
rose, capture reads from that edge on are served normally, and the first
snapshot with the cleared counts is in by the fourth rclk edge after the flag
falls.

Mutants and coverage, from a run of the bench without the resets run while
it was being aligned: 29 of 30 and 17 of 20 caught (survivors
``read_ack`` and ``snap_ack`` never reset, ``decide`` stuck at 1,
``field_two`` never reset), lines 99.8% and branches 99.6%, the two points
left being the resets run's own.

Run 034
=======

Run 034 is the layout of the repaired design. It started on commit c825cce
(repaired RTL, crossing entries, interface) from a clean checkout with an
empty build folder, ``make signoff THREADS=8``, on a machine with 15 cores
and 47 GiB that the testbench work shared. The base flow ran to its final
database. Sign-off then failed on the resets run's old timing, and release
1.1's change stopped in the patch, so the run was continued in the same
folder on the commits that followed: the antenna_fix stage, the patch's
fixes and the aligned testbench. Every base stage up to the last ECO round
was kept by content (synthesis ran again on a changed ``design.json`` and
gave the same netlist), antenna_fix passed the database through, and the
final stage wrote it again. The sign-off below is ``make signoff THREADS=8``
on commit 2c72fba in that folder.

Stage times of the first pass (seconds; the machine was shared, so detailed
routing took 1,211 s where trial 033 took 507 s):

.. csv-table::
   :header: "synth", "global_place", "cts", "global_route", "detail_route", "antenna", "eco", "eco_second", "eco_electrical", "final"

   "51", "173", "178", "278", "1,211", "1,717", "2,501", "2,743", "1,445", "20"

Timing through the stages, the flow's own extraction at slow (nominal, 12%
up):

.. csv-table::
   :header: "stage", "setup slow", "hold slow / fast", "TNS", "antenna nets"

   "cts (estimate)", "+0.346", "+0.079 / +0.061", "0", ""
   "global_route", "+0.227", "+0.154 / +0.085", "0", ""
   "detail_route", "-0.472", "+0.147 / +0.055", "-6.154", "182"
   "antenna", "-0.136", "+0.105 / +0.024", "-0.580", "1"
   "eco", "+0.062", "+0.224 / +0.067", "0", "1"
   "eco_electrical", "+0.064", "+0.221 / +0.073", "0", "0"

After detailed routing the worst paths end at ``u_position_calc.merged_q``
(-0.472 ns at ``merged_q[6]``), where ``sg13g2_nor2_1`` stages of the merge
path drive 64 to 106 fF at slews up to 1.2 ns. The first ECO round took them
back. This is the largest drop from global route to detailed routing since
run 029's capture read select, and it is left open.

Antenna rounds
--------------

One net stayed over the ratio through the antenna stage and both first ECO
rounds, three rounds each::

  Net: trunk_be_4_out
    Pin:   pad_tap_be_13_0/A (sg13g2_buf_2)
      Layer: Metal3
        Cumulative area ratio:  238.28
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Every round put in one more ``sg13g2_antennanp`` (three in the end), and the
router joined each to the net through a Metal4 hop above the gate's Metal3
run, so none of them protected the gate at Metal3. Each futile round cost a
detailed route of the 320 port and trunk nets. The last ECO round moved the
net's routes and cleared it. The antenna_fix stage, added for such a gate,
was tried on a copy of the first ECO round's database: ``pad_tap_be_13_0/A at
1.19 times the limit, sg13g2_buf_2 to sg13g2_buf_4``, 2 nets routed again, 0
router violations, 0 antenna nets. In run 034 it found nothing to fix.

Release 1.1's change
--------------------

The patch first stopped at the clamp selects (``u_position_calc.saturated[0]
is not clamped by the OR of its selects``): synthesis had built the overflow
select inverted, as an ``a21oi`` per bit with the select on A1. With both
polarities tried, it then stopped at the ID read mux (``bit-0 read select is
a sg13g2_o21ai_1, not a nand2``), whose bit-1 gate on the read select is an
``a221oi``. It now finds both by function. The first route of the changed
netlist left ``place39995/X`` at 9 loads against Liberty's 8 (sign-off
electrical failed on it), because the new inverter took that copy of the
select, so a new gate now takes the nearest copy with fewer than 8 loads.
Used: and2, nor2 and inv_1 of cluster 15_6 (14 to 23 um from their
targets), or2, and2 and inv_1 of cluster 17_9 (8 to 82 um), and four ties.
The route stage dropped 321 nets (the 16 changed ones with the port and
trunk nets), left 0 router violations, 0 antenna nets and 0 electrical
misses, and read func setup +0.060 ns at slow.

Sign-off
========

Both verdicts come from ``make signoff THREADS=8`` on commit 2c72fba (2,380 s
for the base sign-off run)::

  base: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  ECO:  SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. csv-table::
   :header: "figure", "base", "ECO"
   :widths: 40, 30, 30

   "setup func, slow / typ / fast (ns)", "+0.064 / +3.195 / +3.665", "+0.060 / +3.196 / +3.665 ns"
   "setup shift, slow / typ / fast (ns)", "+1.374 / +4.170 / +5.755", "+1.374 / +4.171 / +5.756 ns"
   "hold, slow / typ / fast (ns)", "+0.221 / +0.128 / +0.073", "+0.220 / +0.128 / +0.073 ns"
   "TNS, every mode and corner", "0", "0"
   "sclk insertion, slow / fast (ns)", "2.067 to 2.531 / 0.900 to 1.081", "2.066 to 2.532 / 0.900 to 1.081 ns"
   "skew, slow / fast (ns)", "0.464 / 0.180", "0.465 / 0.180 ns"
   "gate arrival, slow / fast (ns)", "0.149 / 0.066", "0.149 / 0.066 ns"
   "clock-pin slew at typical (ps)", "102.68", "102.69 ps"
   "cell area (um2)", "523,754", "523,754 um2 (spares counted in both)"
   "power, workload, typical (mW)", "36.51", "36.51 mW"
   "IR drop, VDD", "0.362%", "0.362%"
   "idle-to-load, slow / typ / fast", "13.9% / 13.9% / 13.9%", "13.9% / 13.9% / 13.9% (11.6% with the SRAMs)"
   "mutants", "29 of 30, 17 of 20", "29 of 30, 17 of 20 (patched RTL)"
   "coverage, lines / branches", "100% / 100%", "not run"

Per region at slow (min to max, skew, ns): always_on 2.317 to 2.464
(0.147), be 2.067 to 2.409 (0.342), cap 2.083 to 2.374 (0.291), fe_a 2.194
to 2.374 (0.179), fe_b 2.305 to 2.531 (0.226). Against run 031 the sclk
skew at slow grew from 0.385 to 0.464 ns (limit 0.6) and the clock-pin slew
from 95.7 to 102.7 ps (limit 150). Setup at slow is +0.064 ns, against
+0.294 ns in run 031.

Own checks on the base database, all passing: reset simulation (RTL and
netlist, 160 samples each), floorplan check on the placed and final
databases, clock report, scan shift through all nine chains (2,575 flops, a
swapped pair and a cut chain both caught), and the power ratio (13.9% at
every corner, 11.6% with the SRAMs, spare power 0.26 uW at slow).
The same own checks pass on the ECO database: reset simulation, floorplan
check (10 spares used and listed, unused spares within 261 um against 318
um), clock report (every limit met), scan shift (9 chains) and power ratio
(13.9% at every corner). ``make signoff`` counted base 9 steps passed and
ECO 9 passed, in 4,419 s.

CI on commit 2c72fba, from a clean clone with an empty HOME: base 8 passed,
eco 4 passed, 1,103 s, on the machine that run 034 shared.

Open
====

- Setup at slow is +0.064 ns at sign-off, thinner than run 031's +0.294 ns;
  after detailed routing the merge path read -0.472 ns.
- The antenna rounds do not stop when a round changes nothing; three such
  rounds ran in each ECO round here.
- The new reset cases ran at ``CORDIC_ITERATIONS`` = 10 only, and the
  STATUS_CLEAR variant of case A cannot fail at the ports.
- After ``rrst_n`` the ring node shows ``SCLK_RESET`` for about three rclk
  edges, which no frame can see but which moves the first snapshot after a
  ring reset to the ninth edge, one inside the interface's tenth.
- The ``--seed 3`` mutant draw was not repeated on the repaired RTL.
