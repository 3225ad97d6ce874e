=======================
Mutants and coverage
=======================

These runs judge the testbench with ``signoff run signoff/creek.toml --only
mutants`` and ``--only coverage`` at ``CORDIC_ITERATIONS`` = 10, eight
cores.

The first draw caught 24 of 30 mutants over all modules and 16 of 20 in
control logic, below the bar of 26. The survivors showed gaps in the case sets
rather than in the design: every set used TID_START = 16, NCO steps that were
multiples of 0x400 (so the low phase bits never moved), and no wedge whose
readers' difference lay near the consistency limit. The generator now varies
every window field bit, uses odd NCO steps, sweeps all sixteen fractions and
writes the difference of the two readers' values into each expected word, and the testbench
replays chosen wedges at a consistency limit equal to that difference and one
below. A scan-enable mutant on a clock gate's test pin is set aside by
signoff under the ``[[inserted]]`` entry that holds ``scan_en`` at 0.

.. csv-table::
   :header: "Draw", "All, before", "All, after", "Control, before", "Control, after"
   :widths: 16, 14, 14, 16, 16

   "default (CI)", "24 of 30", "29 of 30 (pass)", "16 of 20", "16 of 20 (pass)"
   "``--seed 2``", "24 of 30", "25 of 30 (bar 26, missed)", "14 of 20", "17 of 20 (pass)"

Coverage reached 100% of lines (863) and branches (435), against 98.56% and
97.23% before, with two exclusions: the simulation-only ``gate_monitor``,
whose failure branches never run on a passing design, and the default arm of
the ring node's frame state case, whose codes 6 and 7 are never assigned.

Survivors
=========

Default draw:

- ``capture_store`` ``read_ack`` never reset: after an sclk reset the pending
  read wakes the capture clock and the store clears the acknowledge within
  about three cycles, while the ring ignores it under SCLK_RESET. The only
  effect is a capture read answered up to one rclk cycle later, which the
  specification does not fix.
- ``wedge_seq`` ``snap_ack`` never reset: the ring can copy the same held
  snapshot again, which gives the same counter values.
- ``tid_viterbi`` ``decide`` stuck at 1: the track register reloads every
  cycle, but the metrics are frozen after the track-ID window and the next
  window cannot start before this wedge's close.
- ring node ``u_sync_snap_ack.stage1_q`` never reset: it moves the first
  snapshot request after ``rrst_n`` one rclk cycle earlier; no counter read can
  execute before both versions hold the new snapshot.
- ``wedge_seq`` ``field_two`` never reset: it clears on the first edge after
  release, before any front-end clock runs.
- ``wedge_seq`` ``cons_limit`` never reset: set aside by signoff; the
  configuration copy overwrites it before any wedge can start.

``--seed 2`` (25 of 30, one short of the bar, listed as a miss):

- two low-bit stuck-at mutants in the CORDIC's third-stage X adder, which
  change the angle for about 0.005 to 0.1% of inputs;
- one least significant bit of a Viterbi weight, which changes no decoded
  track in any set;
- ``position_calc`` ``in_tag_q`` never reset, used only with its reset valid;
- the ring's ``arm_req`` inverted in the pending clear, visible only when a
  second CAPTURE_ARM executes within two or three rclk cycles of the first
  one's acknowledge;
- ``b_shift`` ``entry_valid`` stuck at 1, since the entry is held until after
  the wedge's last aligned word;
- ``decide`` stuck at 1 and ``read_ack`` hold inverted, for the reasons above
  (the latter re-reads the same word).

The CORDIC adder and Viterbi weight survivors need directed inputs that reach
those bits; the others need exact synchronizer timing or are equivalent in
every reachable state. They are open.

Second pass
===========

We added two case sets, each run inside an existing bench run. ``cordic``
solves field samples for chosen correlator results at CHEVRON_K = 7. Its
vectors hold every sum and carry bit of the iterations' adders at 0 and at 1
and turn an angle in some wedge. ``weights`` puts track-ID decisions at exact
ties that one weight decides, for every fraction and both signs. The bench
takes 2.49 s, against 2.42 s before, and coverage stays at 100% of lines and
branches.

.. csv-table::
   :header: "Draw", "All, before", "All, after", "Control, before", "Control, after"
   :widths: 14, 14, 22, 14, 14

   "default (CI)", "29 of 30", "29 of 30 (pass)", "16 of 20", "16 of 20 (pass)"
   "``--seed 2``", "25 of 30", "28 of 30 (pass)", "17 of 20", "17 of 20 (pass)"
   "``--seed 3``", "25 of 30", "25 of 30; 27 of 30 when the prover decides two", "20 of 20", "20 of 20 (pass)"

The ``--seed 3`` draw misses the bar when the prover leaves ``chevron_k`` and
``a_men_q`` undecided, which it did in three runs of four. It is a listed miss.
The CORDIC set is chosen against a model of the iterations, not of the RTL's
prefix tree, so a later draw can still land on a node that no vector reaches.
No survivor below changes a port or a register value that the specification
fixes.

Default draw:

- ``read_ack`` never reset: after an sclk reset the stale acknowledge wakes the
  capture region for a few cycles and delays the first capture read by up to
  one rclk cycle. The read data is unchanged.
- ``snap_ack`` and the ring's ``u_sync_snap_ack.stage1_q`` never reset: each
  moves the free-running snapshot loop by one cycle, which stays within the
  specified snapshot age.
- ``decide`` stuck at 1: the track register reloads every cycle, but the
  metrics are frozen once the track-ID window ends, well before the wedge
  closes.
- ``field_two`` never reset: it clears at the first sclk edge in reset, before
  any front-end clock runs.

``--seed 2``:

- ``in_tag_q`` never reset: the tag is used only with ``in_valid_q``, which is
  reset and loads on the same edge.
- The ring's ``arm_req`` inverted in the pending clear: the pending bit falls
  one rclk cycle later after the acknowledge. A CAPTURE_ARM written in that
  cycle still reads as pending and is merged, as the rule for a pending
  command says. The specification sets no acknowledge latency.
- ``b_shift`` with ``entry_valid`` stuck at 1: it follows the ALIGN output,
  which changes only at the next lookup, after the wedge's last aligned word.
- ``read_ack`` hold inverted: while the request stays high, the store re-reads
  the same word and the acknowledge toggles. The ring still returns the word's
  content from a cycle inside the read. This breaks the held-data rule that
  the crossing check relies on, but a zero-delay simulation cannot see it.

``--seed 3``:

- ``chevron_k`` and ``frac`` never reset: the configuration copy and each
  wedge's ``entry_valid`` load them before any use.
- ``difference_a`` outside the track-ID window (0 becomes 4): the metrics
  change only under the delayed window strobe, so the value never reaches
  them.
- Alignment-buffer read enable stuck at 1: the macro is also read while the
  register path is in use (W = 0 to 2), and that output is never selected.
- ``a_men_q`` reset value with the NCO bit set: port A reads the NCO table
  during the ring reset and once after it. The resulting done pulse arrives
  while the ring node is idle, and the next real read reloads the data.

Third pass
==========

We reran the three draws and answered each survivor with a test where one
could tell the mutant apart. The testbench gained two checks and one test
section, and no case file or generator changed.

- The ring agent checks the response time of every access against the table
  in *Creek-PSD interface*, section Forwarding and execution: 2 rclk cycles
  for a register access, 5 for a table write, 6 for a table read and 6 to 7
  for a capture read. A refused table write answers in 2 cycles, and a capture
  read that ends with ``ERROR`` in 2 to 7.
- The position scoreboard requires ``sv_pos_valid`` in exactly cycle
  E + 16 + ceil(N/2), 21 at N = 10, in place of the old limit of 24.
- ``test=capture`` gains ``capture_read_same_word``. Sixteen capture reads
  each meet the capture write of the same word, moved by one sclk cycle from
  step to step against rclk. The ring takes the read data at least two rclk
  edges after the acknowledge, which follows the macro read. A write with at
  most two rclk edges left before the response must therefore leave the old
  word in the response, and any other read returns the old or the new word.

The capture reads of the same word kill the ``read_ack`` hold mutant of the
``--seed 2`` draw. While the request is held and the capture region is awake,
that mutant drops the acknowledge and reads the macro again, so the write
shows in the response. In its run of ``test=capture`` in the ``--seed 2``
draw after the change, seven of the sixteen reads return the new word and one
more answers 8 rclk cycles after the check byte::

    capture read of word 1, step 0: 0d620e79, written 2 rclk edges before the response, expected the old ed09fa26
    same word, step 13: response 8 rclk cycles after the check byte, expected 6 to 7

.. csv-table::
   :header: "Draw", "All, before", "All, after", "Control, before", "Control, after"
   :widths: 16, 14, 14, 16, 16

   "default (CI)", "29 of 30", "29 of 30 (pass)", "16 of 20", "16 of 20 (pass)"
   "``--seed 2``", "28 of 30", "28 of 30 (pass)", "17 of 20", "18 of 20 (pass)"
   "``--seed 3``", "26 of 30", "26 of 30 (pass, at the bar)", "20 of 20", "20 of 20 (pass)"

The figures come from ``signoff run signoff/creek.toml --only mutants`` with
the default seed, ``--seed 2`` and ``--seed 3``, before and after the change,
each on three cores (``-j 3``). In both ``--seed 3`` runs the ``a_men_q`` mutant was set aside, so that draw
meets the bar of 26 exactly. It stays sensitive to how far the prover gets.

``signoff run signoff/creek.toml --only design,bench,coverage`` passes after
the change, with coverage at 100% of lines (863) and branches (435). Its nine
bench runs took 2.46 s of CPU, against 2.06 s for the same runs without a
mutant in the ``--seed 3`` draw before the change, both on a machine shared
with layout runs. Only ``test=capture`` has more to do (0.59 s against
0.49 s), and the rest of the difference is load.

Remaining survivors
-------------------

Each survivor below was run by itself against the new testbench and passes
every run. For ``read_ack`` and the snapshot pair we also tried two tests
outside the bench, which passed with and without the mutant and were not kept.
One applied 24 short ``srst_n`` pulses, each between two rclk edges so that the
ring never sees the flag, while a capture read was held. The other read
``COUNT_POS`` as the first frame after ``rrst_n``. No survivor changes a port or
a register value that the specification fixes, for the reasons given.

Default draw:

- ``read_ack`` never reset. The capture region's clock stops in sclk reset,
  so a stale acknowledge outlives it. It is 1 only for the read that raised it,
  and the read data register has no reset, so the ring gets the same word. On
  release the stale level wakes the region and falls within three sclk
  cycles, before the ``SCLK_RESET`` flag can fall and let a new read in. Under
  a pulse that the ring never sees, the held request is answered from the same
  register, with the same word.
- ``snap_ack`` never reset, and ``u_sync_snap_ack.stage1_q`` in the ring
  node never reset. The first clears at the first sclk edge in reset, so it
  can only let the ring copy the snapshot taken before the reset a second
  time. The second raises the first snapshot request after ``rrst_n`` one
  rclk cycle early. Both only shift the free-running snapshot loop by a cycle.
  The first counter read that can execute after ``rrst_n`` (11 rclk edges
  after release) already sees the kept counts in both versions, and the
  specification gives only an approximate snapshot age.
- ``decide`` stuck at 1. The track register then reloads every cycle, but
  ``track_valid`` is unused and the position calculation takes the track only
  at wedge close. The window rules put wedge close at least eight cycles after
  the last track-ID symbol, when the metrics are final, and the next wedge
  clears them only after its own start.
- ``field_two`` never reset. It loads 0 at the first sclk edge in reset,
  because ``running_q`` is held at 0, and the correlators that read it are
  themselves in reset behind a stopped clock.

``--seed 2``:

- ``in_tag_q`` never reset. Every use of it, directly or along the reader
  tags behind it, is qualified by ``in_valid_q`` or the valid bits it feeds,
  and ``in_valid_q`` is reset and loads on the same edge.
- The ring's ``arm_req`` inverted in the pending clear. The pending bit
  clears one rclk edge later than it should, so ``CONTROL`` shows
  ``CAPTURE_ARM`` for one more cycle, and a second arm that executes in the
  cycle of the acknowledge or the one after it merges with the first. The
  specification gives the status lag (2 to 3 rclk edges) but no acknowledge
  latency, and in both cycles the bit reads 1 when the second write executes,
  so the merge is what the rule for a pending command requires. The mutant
  therefore behaves as the design would with an acknowledge one edge slower.
- ``b_shift`` with ``entry_valid`` stuck at 1. It then follows the ALIGN
  entry register every cycle. That register changes on the edge that raises
  ``entry_valid``, and after an sclk reset also on the first back-end edges of
  the next wedge, before its own entry arrives. Reader B's aligned samples are
  used from TID_START (16 or more) on, when both versions hold the new entry.
- ``decide`` stuck at 1, as in the default draw.

``--seed 3``:

- ``chevron_k`` and ``frac`` never reset. Each wedge needs a confirmed
  configuration copy after reset, which loads ``chevron_k``, and its lookup
  loads ``frac`` before the track-ID window. Outside the window the sample
  differences are 0, so ``frac`` reaches no product.
- ``difference_a`` outside the track-ID window (0 becomes 4). The products,
  sums and branch metrics are three stages deep, and the path metrics load
  only under ``active_3``, the window delayed by the same three stages, and
  are cleared by ``first_2`` before the first of them. The nonzero values never
  reach a metric.
- Alignment-buffer read enable stuck at 1. The macro is then also read while
  the register path is used (W = 0 to 2), and that output is never selected.
  With the macro path the two versions differ only in the first three cycles
  after the path turns to the macro (about cycles 6 to 9 of a wedge), while the
  old design still shows the last word read before. No window starts before
  cycle TID_START + W, which is at least 19 with the macro path.

Fourth pass
===========

Three survivors of the third pass change a time at a port: ``read_ack``
never reset (capture read response), the snapshot pair ``snap_ack`` and
``u_sync_snap_ack.stage1_q`` never reset (counter age after a reset), and the
ring's ``arm_req`` inverted in the pending clear (``CONTROL`` status lag). We
gave each of these times a figure or a bound in *Creek-PSD interface* and a
check in the testbench. No RTL, case file or generator changed.

Specification
-------------

- Forwarding and execution. The 6 to 7 rclk cycles of a capture read also hold
  for the first read after an sclk reset, from the cycle in which
  ``SCLK_RESET`` falls, and when the reset fell while an earlier read was
  being acknowledged. A capture read met by an ``srst_n`` pulse that lies
  between two rclk edges answers in 6 to 9 cycles with the stored word,
  because the sclk side reads the word again after the pulse.
- Register map, ``CONTROL``. A command bit reads 0 from the third rclk edge
  after the sclk edge at which the command acts. For a command that waited
  for an open wedge that edge ends cycle E + 5 (f + 5 after an abort). A second
  write of the bit merges only with its check byte at the first of those
  edges, and from the second edge on it starts a new command.
- Register map, counters. A count shows in every counter read whose check byte
  is taken at the ninth rclk edge after the count or later, and never at the
  first or second. This replaces "at most about 12 rclk cycles old".
- sclk reset alone. The first snapshot with the cleared counts is in by the
  fourth rclk edge after ``srst_n`` rises when the pulse lasted four rclk
  cycles or more, and by the seventh after a shorter pulse.
- Ring reset alone. The first snapshot after ``rrst_n`` is in by the tenth
  rclk edge after ``rrst_n`` rises, the edge that takes the check byte of the
  earliest frame.
- Crossings and resets. Edge counts take a synchronizer as catching a change
  at the first edge after it. A change inside that edge's setup window can be
  caught one edge later.

The figures follow from the RTL's handshakes and were confirmed on the
unchanged design in scratch simulations with probes on the internal levels,
outside the repository. The 6 to 9 cycles came from such a sweep rather than
from a mutant. With 8 ns pulses moved in 4 ns steps over a held capture read,
the unchanged design answered in 8 or 9 cycles, which the table's 6 to 7 did
not allow::

    ERROR 177063.0 ns ring: w0 step 51: response 9 rclk cycles after the check byte, expected 6 to 7

The first read after a pulse that sets ``SCLK_RESET`` keeps 6 to 7. The sweep
of second arms showed that a write in the last cycle before the bit falls
starts a new command, although a read in that cycle still shows the bit at 1.
The old rule, that a write merges while the command is pending, did not allow
for that cycle.

Testbench
---------

- ``access_after_event`` in the testbench top sends a ring access so that
  its check byte is taken at a chosen rclk edge after an sclk event, and
  returns the edge that took it. At 8.51 ns no sclk edge meets an rclk edge,
  so the count is exact.
- ``test=review``, ``commands_fall``: in 24 wedges of the separations set,
  ``CAPTURE_ARM`` and ``STATUS_CLEAR`` are written early and ``CONTROL`` is
  read at the first to fourth edge after the end of cycle E + 5 (16 wedges) or
  f + 5 after an abort at cycle 200 (8 wedges). In nine more, ``CAPTURE_ARM``
  is written again at the first to third edge, and the next wedge's capture
  word shows whether that write merged (word 1) or restarted the capture
  (word 0). Each step moves the wedge by one sclk cycle against rclk.
- ``test=review``, ``counter_age``: 60 wedges, each with a ``COUNT_POS`` read
  at the first to tenth edge after the end of the ``sv_pos_valid`` cycle. The
  wedge start moves by whole rclk and sclk cycles against the free-running
  snapshot loop.
- ``test=resets``, ``rrst_first_cycle``: ``COUNT_POS`` is the first frame after
  an ``rrst_n`` pulse and must return the kept count.
- ``test=resets``, ``srst_capture_read_next``: 24 capture reads cut by an
  ``srst_n`` fall while acknowledged or just answered, each pulse held until
  the ring shows ``SCLK_RESET``. The next capture read has its check byte at
  the edge where the flag falls (8 of 24) or one of the two after it.
- ``test=resets``, ``srst_capture_read_short``: 32 capture reads met by 8 ns
  pulses between rclk edges, from the request to the ring taking the
  acknowledge. Each must answer without ``ERROR``, with the stored word, in 6
  to 9 cycles. Seven of 32 take 8 or 9.
- ``test=resets``, ``srst_first_snapshot``: 16 pulses of 10, 30, 60 and 240 ns,
  each with ``COUNT_POS`` read at the bound after the release.

Seen to fail
------------

Each new check failed on a bad input. The ``CONTROL`` checks failed on mutant
26 of the ``--seed 2`` draw, in a bench built against that draw's mutated
netlist. The others failed on two altered copies of the RTL kept outside the
repository. In the slow copy the capture store waits 24 of its clock cycles
after reset before a read, the sclk side takes no snapshot for 24 cycles after
reset, and the ring node holds its snapshot request for 6 rclk cycles after
``rrst_n`` and 4 after each copy. In the fast copy the ring's counters follow
the sclk snapshot in every cycle and the command bits clear on the
unsynchronized acknowledge. Lines from ``test=review`` and ``test=resets``::

    (mutant 26) commands_fall: CONTROL at the wedge end, step 2: CONTROL 00000003 with the check byte at rclk edge 3 after the act, expected both commands done
    (mutant 26) commands_fall: CONTROL after an abort at 200, step 2: CONTROL 00000003 with the check byte at rclk edge 3 after the act, expected both commands done
    (mutant 26) commands_fall: second CAPTURE_ARM at the wedge end, step 1, at rclk edge 2 after the act: next wedge in word 0: reader A 113ef41aef25f34a B 111bf3d0ef04f306, expected A 134d089c131ef6ff B 1347089d1376f751
    (fast) commands_fall: CONTROL at the wedge end, step 0: CONTROL 00000001 with the check byte at rclk edge 1 after the act, expected both commands pending
    (fast) commands_fall: second CAPTURE_ARM at the wedge end, step 0, at rclk edge 1 after the act: next wedge in word 1: reader A 037dea9207ffeca9 B 033deab5085fec75, expected A 134d089c131ef6ff B 1347089d1376f751
    (slow) counter_age: COUNT_POS near the count, step 38: 39 with the check byte at rclk edge 9 after the count, expected 40
    (fast) counter_age: COUNT_POS near the count, step 51: 53 with the check byte at rclk edge 2 after the count, expected the old 52
    (slow) ring: COUNT_POS in the first cycle after rrst_n: read 00000000, expected 00000001 (mask 0000ffff)
    (slow) ring: capture read after srst_n, step 0: response 12 rclk cycles after the check byte, expected 6 to 7
    (slow) ring: capture read met by a short srst_n pulse, step 0: response 12 rclk cycles after the check byte, expected 6 to 9
    (slow) srst_first_snapshot: COUNT_POS after a 10 ns srst_n pulse, step 1: 1 with the check byte at rclk edge 7 after the release, expected the cleared 0
    (slow) srst_first_snapshot: COUNT_POS after a 240 ns srst_n pulse, step 4: 1 with the check byte at rclk edge 4 after the release, expected the cleared 0

The slow copy's longer snapshot loop failed ``counter_age`` in one step of
60, because only a count that lands just after a snapshot is late enough to
reach the ninth edge. The bound is tight, so a loop that is one or two edges
longer is seen only in that phase.

Figures
-------

The figures come from ``signoff run signoff/creek.toml --only mutants`` with
the default seed, ``--seed 2`` and ``--seed 3``, each on three cores
(``-j 3``), run one after another from a clean clone of commit ``fd65113``,
which holds these changes. The "before" figures of the default and ``--seed 2`` draws were
run again on the previous commit and match the third pass, and those of the
``--seed 3`` draw are the third pass's. The bars are 26 of 30 over all modules
and 14 of 20 in control logic.

.. csv-table::
   :header: "Draw", "All, before", "All, after", "Control, before", "Control, after"
   :widths: 16, 14, 18, 16, 16

   "default (CI)", "29 of 30", "29 of 30 (pass)", "16 of 20", "16 of 20 (pass)"
   "``--seed 2``", "28 of 30", "29 of 30 (pass)", "18 of 20", "18 of 20 (pass)"
   "``--seed 3``", "26 of 30", "26 of 30 (pass, at the bar)", "20 of 20", "20 of 20 (pass)"

The ``arm_req`` mutant of the ``--seed 2`` draw is now caught by
``test=review``. In the ``--seed 3`` draw the ``a_men_q`` mutant was again set
aside, so that draw still meets the bar exactly.

``signoff run signoff/creek.toml --only design,bench,coverage`` passes, with
coverage at 100% of lines (863) and branches (435) and the same two
exclusions. The nine bench runs take 2.81 s of CPU, against 2.46 s in the
third pass on the same shared machine. ``test=review`` (0.87 s, 939 us
simulated) and ``test=resets`` (0.45 s, 635 us) carry the new sections.

Remaining survivors
-------------------

Each survivor below passed every run of the new testbench in its draw. None
of them moves a port time or a register value outside a figure or bound that
the testbench checks.

Default draw:

- ``read_ack`` never reset. After a pulse that sets ``SCLK_RESET`` the stale
  acknowledge wakes the capture region and falls within four sclk cycles of
  the release, so the ring has it low again by the edge where the flag
  falls. The next capture read then answers in 6 or 7 cycles in both versions,
  as ``srst_capture_read_next`` checks. Under a pulse that the ring never
  sees, the mutant keeps the acknowledge, and the ring takes the held word
  without the second macro read, so the read answers sooner. In
  ``srst_capture_read_short`` 3 of 32 reads took 8 or 9 cycles with the mutant
  and 7 of 32 without, all with the stored word and within 6 to 9. The third
  pass's "up to one rclk cycle later" had the direction wrong.
- ``snap_ack`` never reset. It clears the sclk side's acknowledge at the first
  sclk edge of a reset instead of at once. That can let the ring copy the
  snapshot taken just before the reset, and after a pulse shorter than four
  rclk cycles it can delay the ring's next request by one edge. The handshake
  still brings the first cleared snapshot by the seventh edge, the bound for
  such a pulse. Both versions pass
  ``srst_first_snapshot``, and the steady snapshot loop is the same.
- ``u_sync_snap_ack.stage1_q`` in the ring node never reset. It follows the
  acknowledge through ``rrst_n``, so the first snapshot request after the reset
  comes one edge early and the first copy one edge before the eighth edge of
  the unchanged design. Both are before the tenth edge, which
  ``rrst_first_cycle`` checks with ``COUNT_POS`` as the first frame.
- ``decide`` stuck at 1 and ``field_two`` never reset, for the reasons given in
  the third pass.

``--seed 2``: ``in_tag_q`` never reset, ``b_shift`` with ``entry_valid`` stuck
at 1 and ``decide`` stuck at 1, for the reasons given in the third pass.

``--seed 3``: ``chevron_k`` and ``frac`` never reset, ``difference_a`` outside
the track-ID window and the alignment-buffer read enable stuck at 1, for the
reasons given in the third pass.

The seen-to-fail and probe benches were built outside signoff, with its
Verilator options but at ``-O0``, and they and the altered RTL copies were not
kept. Gate-level simulation of the new sections was not run.

Release 1.1
===========

Release 1.1 flags every clamped position inconsistent and reads revision 2 in
``ID``. Its testbench is the base testbench with ``eco/bench.patch`` applied
to the patched copy, and its case sets are written by the patched model
(``make eco_cases``). The base testbench and the 1.0 case files are unchanged.

- ``ends_r2`` is the ends set under the 1.1 rule. Wedge 0 (M = -818, readers
  11 apart) and wedge 3 (M above 2^32, readers equal) expect the flag at 0,
  and ``COUNT_INCONSISTENT`` reads 4 after the set in place of 2. No other
  1.0 set changes: every set that the patched model writes equals its file
  (``make eco_cases_check``).
- ``edges_r2`` is new. The offset of each zone is solved so that the merged
  value is exactly 0 and exactly 0xFFFF_FFFF (readers close, and 0.15 track
  apart), -1 and 2^32 (clamped by one), and 2^33 and 2^34 (one upper bit
  each). It expects ``COUNT_INCONSISTENT`` 7. The wedge at exactly 0 has
  V_B = -3 and the one at exactly 0xFFFF_FFFF has V_B = 2^32, so neither
  reader's own value decides the flag.
- After each of the two sets the testbench reads ``COUNT_INCONSISTENT``
  against the count of the flags in the case file. Every wedge of
  ``edges_r2`` is then replayed at a consistency limit equal to its spread and
  at one below. A clamped wedge, marked by flag bit 5 in its case file, must
  stay at 0 at both limits.
- ``ID`` must read 0x4352_4B02 in every run that reads it.

On the 1.0 RTL (``make eco_bench_base_rtl``) the 1.1 testbench fails
``test=basic`` with 14 errors, ``test=resets`` with 2 and ``test=ring`` with
5, all on the flag, its count or ``ID``. Lines from ``test=basic``::

    ERROR 2303.0 ns ring: ID: read 43524b01, expected 43524b02 (mask ffffffff)
    ERROR 63152.7 ns position: ends_r2 wedge 0 (cycle 7293): sv_pos 00000000 consistent 1, expected 00000000 consistent 0
    ERROR 66318.4 ns position: ends_r2 wedge 3 (cycle 7665): sv_pos ffffffff consistent 1, expected ffffffff consistent 0
    ERROR 76023.0 ns ring: ends_r2 COUNT_INCONSISTENT against the case file: read 00000002, expected 00000004 (mask 0000ffff)
    ERROR 112663.9 ns position: edges_r2 wedge 1 (cycle 13136): sv_pos 00000000 consistent 1, expected 00000000 consistent 0
    ERROR 122743.0 ns ring: edges_r2 COUNT_INCONSISTENT against the case file: read 00000003, expected 00000007 (mask 0000ffff)

The wedges at exactly 0 and 0xFFFF_FFFF pass on both versions, as the rule
requires.

Mutants of the patched RTL
--------------------------

The figures come from ``signoff run signoff/creek_eco.toml --only mutants``
with the default seed (``-j 4``), ``--seed 2`` and ``--seed 3`` (``-j 2``
each), on a machine shared with layout runs. The 1.0 column repeats the
fourth pass.

.. csv-table::
   :header: "Draw", "All, 1.0", "All, 1.1", "Control, 1.0", "Control, 1.1"
   :widths: 16, 14, 18, 16, 16

   "default (CI)", "29 of 30", "29 of 30 (pass)", "16 of 20", "16 of 20 (pass)"
   "``--seed 2``", "29 of 30", "29 of 30 (pass)", "18 of 20", "18 of 20 (pass)"
   "``--seed 3``", "26 of 30", "26 of 30 (pass, at the bar)", "20 of 20", "20 of 20 (pass)"

The survivors are those of the fourth pass, for the reasons given there:
``read_ack``, ``snap_ack``, ``u_sync_snap_ack.stage1_q`` and ``field_two``
never reset and ``decide`` stuck at 1 (default), ``in_tag_q`` never reset,
``b_shift`` with ``entry_valid`` stuck at 1 and ``decide`` (``--seed 2``),
``chevron_k`` and ``frac`` never reset, ``difference_a`` outside the window
and the alignment-buffer read enable stuck at 1 (``--seed 3``). In the third
draw ``a_men_q`` was set aside again, so it meets the bar exactly. The draws
touched the merge three times (an inverted bit of ``b_minus_a`` in the flag,
bit 33 inverted in the saturation test, both caught, and ``merged_q`` never
reset, proved equivalent), but none landed on the new clamp term.

We therefore tried four altered copies of the clamp term outside the
repository, each with the whole 1.1 testbench:

.. csv-table::
   :header: "Clamp term", "Result", "First wedges that catch it"
   :widths: 34, 12, 40

   "``merged[35]`` alone", "fails", "``ends_r2`` 3, ``edges_r2`` 4, 7 and 8"
   "without bit 34", "fails", "``edges_r2`` 8 (2^34)"
   "without bit 33", "fails", "``edges_r2`` 7 (2^33)"
   "without ``merged[35]``", "passes", "none"

The last copy cannot be told apart. Every reachable merged value lies above
-2^32, because the offset is at least -2^31 and the unwrapped position lies
at most half a chevron period below track 0, so bits 34:32 of a negative
value are all ones. A mutant of the sign bit in the clamp term will survive
for the same reason.

Not run on the patched RTL: coverage and gate-level simulation.
