=======================
Creek-PSD design review
=======================

The plan was reviewed before design work by reviewers who had not written it.
They worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show. The plan was then fixed, and a
second review of the changed plan found four more cases (R2-1 to R2-4), which
were fixed in the same way. A rebuild of release 1.0 from its own commit
gave three findings on the flow (R-1 to R-3), and the findings of the
release 1.1 change are E-1 to E-5. Those of release 1.2, which adds spare
cells to the base layers and makes release 1.1's change with them as release
1.2.1, are S-1 to S-5.

Each finding is covered by a testbench run and section, a model test or a
flow run. DR-9, DR-10 and R2-3 were last run on the routed layout of run 021
(run record Closing run, second part). Runs marked pending have not been made.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6, 36, 7, 33, 18

   "DR-1", "Windows were counted in reader B's timing. With the first window at cycle 16 and
   a separation of 1,000 samples, reader A's samples were at the pins at cycle -234, long
   before FE-A wakes at cycle 3, and the buffer returned the previous wedge's tail. Every
   separation above 56 samples failed.", "Serious", "Windows are counted from the gate rise
   in reader A's timing, and the sequencer adds the entry's integer delay. Keeping FE-A
   awake was rejected (about 3.9 mW).", "``test=separations``, ``dr1_separation`` and
   ``dr1_separation_reversed``"
   "DR-2", "With servo disabled, a ring read of capture word 0 waited forever, because only
   a gate rise woke the capture region.", "Serious", "A pending ring read wakes the capture
   region and holds it awake until the read data is registered.", "``test=capture``,
   ``dr2_capture_wake`` and ``dr2_capture_read_sweep``, and the capture-read wake check of
   ``gate_monitor``"
   "DR-3", "At the minimum gap the next wedge's lookup (near cycle 9) replaced slope and
   offset while the previous wedge still scaled at 18 and added the offset at 20. After a
   zone change the position was wrong and still flagged consistent.", "Serious", "Slope,
   offset, the track and K are copied into per-wedge registers at ``wedge_close``, when
   field 2 closes.", "``test=workload``, ``dr3_zone_change``, and ``test=review``,
   ``dr3_zone_change_alternate``"
   "DR-4", "``sv_pos_valid`` was loaded on the edge at which the back end's enable fell, so
   the edge that clears it never came.", "Serious", "A region keeps its clock up to the edge
   that returns its output registers to idle. The capture write enable follows the same
   rule.", "``test=gating +gate_bins``, ``dr4_valid_pulse``, and the ``valid_one_cycle``
   check in every run"
   "DR-5", "At a separation of 1,000.5 samples reader A saw the track-ID pattern half a
   sample away from reader B's targets, so the joint metric was worse than reader B
   alone.", "Serious", "Reader A's branch-metric weights follow the entry's fractional
   offset.", "model test ``ViterbiTest.test_following_weights_lower_error_rate``, and
   ``test=fraction``, ``dr5_fraction``"
   "DR-6", "The ring saw ``srst_n`` up to two rclk edges late. Frames ending at those edges
   were accepted, and a toggled request lost in the sclk-side synchronizer under reset hung
   the ring.", "Serious", "The refusal window is set by the synchronized flag. Requests are
   levels held until answered, and one still outstanding when the flag rises ends with
   ``COMMAND_ERROR``. Table and window writes in that window need ``SERVO_EN`` = 0.",
   "``test=resets``, ``dr6_srst_sweep``, ``srst_wedge_open``, ``srst_first_cycle`` and
   ``srst_ring_busy``"
   "DR-7", "With TID at 16 to 39 and the fields at 40 to 71 and 72 to 103, firmware disabled
   servo at cycle 50, wrote a field length and re-enabled within about 35 cycles. The new
   length loaded into the open field 2.", "Serious", "Configuration writes need
   ``SERVO_EN`` = 0 and ``SERVO_IDLE`` = 1 (or ``SCLK_RESET`` = 1), so they are refused
   until the disable is acknowledged with no wedge in flight. The copy is taken only with
   the back end asleep.", "``test=review``, ``dr7_quick_reenable``"
   "DR-8", "A gate falling at cycle 60 and rising at 70 had no defined outcome. Field 1 of
   one wedge could pair with field 2 of the next, or a wedge was dropped and no region
   slept.", "Serious", "A rise inside an open wedge is ignored and counted. A fall before
   the last aligned window ends aborts the wedge without a position and is counted. Regions
   sleep after an end or an abort.", "``test=review``, ``dr8_short_gate``"
   "DR-9", "Only the always-on branch was padded. Far east sinks at about 2.45 ns and front
   ends at 1.67 ns gave 0.78 ns of skew against 0.6 ns, and the west and east port registers
   arrived 0.37 ns early and 0.41 ns late against their 300 ps window.", "Serious", "All
   five branches are padded to one target of about 2.45 ns with hand-built trunks, and sclk
   sinks stay within about 1,800 um of the pin.", "``scripts/clock_report.tcl`` on the
   routed trunk, extracted: insertion 2.073 to 2.455 ns, skew 0.381 ns at slow (0.166 ns
   at fast), gates at 0.159 ns, port registers within -66 and +57 ps of their mean, all
   limits met (run 021). Sign-off clocks pass in runs 018 and 021, after the ECO gave rclk
   buffers the next drive strength (one pin at 184 ps of slew at typical in run 016)"
   "DR-10", "Stacks at x = 300 and 1,160 um left a 174.5 um gap (90,650 um2) for
   ``ring_node`` (48,400 um2), 20 pins, the rclk entry and four port-A buses, 99% dense with
   halos.", "Serious", "The stacks were moved flush with the corners. Since R2-3 the north
   pair stands beside the north-west pair and ``ring_node`` holds the north-east corner, so
   no north gap is left.", "global-route overflow: 28,783 in run 004, 54 in run 005
   once the channels got open exits, 0 in run 009 with 30 router rounds; cell density 11.9%
   in the gap between the table pairs at 180 um (run 008, ``make gap_report``); ``ring_node``
   held in the north-east corner since run 013, all 1,571 cells there by the floorplan check,
   global route with no overflow"
   "L-1", "An enable-stability check on the gate's enable pin fails at every wake, since a
   latch-based gate's enable may change while the clock is high.", "Lesser", "The check in
   ``gate_monitor`` watches the latch output and the gated pulse width.", "``gate_monitor``
   in every run"
   "L-2", "With overlapping wedges the sleep of one wedge could cancel the wake of the
   next.", "Lesser", "One drain counter runs from the last wedge's end. Every wedge drains a
   region for the same time and wedges end in order, so it gives the same enables as a
   count of wedges in flight per region.", "``test=workload``, and ``test=gating
   +gate_bins``, ``gating_gap_sweep``"
   "L-3", "Unwrapping before the slope scale needs the track ID in phase units.", "Lesser", "The
   chevron period is 2^K tracks, so a shift suffices.", "position checks against the model
   in every run"
   "L-4", "An odd ``CORDIC_ITERATIONS`` had no stage plan.", "Lesser", "ceil(N/2) stages,
   the last with one iteration.", "model CORDIC tests at N = 10 to 14, testbench runs at
   N = 11 and 13 (pending)"
   "L-5", "The short-separation register path lacked a holding register for the previous
   word, and the macro could be read at the address being written.", "Lesser", "W = 0, 1
   and 2 go through registers and W of 3 or more through the macro, which is never read at
   the address being written.", "``test=separations``, ``dr1_*`` and
   ``r2_1_separation_six``"
   "L-6", "The unit estimates add up to about 30,000 cells at 12 iterations and 31,000 at
   14.", "Lesser", "The first synthesis sets the parameter.", "first synthesis (pending)"
   "L-7", "The gates are clocked about 0.4 ns after the pin, so the enable path loses 2.0 to
   2.5 ns.", "Lesser", "None needed, about 5 ns of slack remains.", "sign-off setup,
   run 009: the enable paths meet setup"
   "L-8", "Latency is 22 stages plus the mid-width register, 23 at 14 iterations, and two
   iterations per cycle must close at slow.", "Lesser", "Parallel-prefix adders in the
   CORDIC.", "latency check in every run; sign-off setup, run 009: the CORDIC
   meets setup, and the two misses are table reads"
   "L-9", "SRAM input hold at slow (0.85 ns ADDR, 1.03 ns DIN) needs delay cells on about
   400 macro pins.", "Lesser", "The pin channels keep room for them.", "sign-off hold,
   run 009: met in both modes at every corner"
   "L-10", "An asynchronous ``rrst_n`` during a table write can break ``MEN`` and ``WEN``
   timing.", "Lesser", "Port-A enables are cleared synchronously by the synchronized reset.
   Address and data have no reset.", "``test=resets``, ``rrst_table_write``"
   "L-11", "The ring frame and its recovery, capture saturation and ``sv_pos`` at the range
   ends were not defined.", "Lesser", "Defined in *Creek-PSD interface*.", "``test=ring``,
   ``test=basic``, ``basic_track_ends``, and the model's rounding and saturation tests"
   "R2-1", "At a separation of 6 samples reader B's track-ID symbols straddled two words.
   Reader A was delayed to match, so both split alike, every branch metric mixed two symbols
   and the chevron windows were two samples off.", "Serious", "Reader A is delayed by
   ceil(S_INT/4) words, and reader B is repacked by the remainder from its current and
   previous words ahead of the distribution register, with no added latency.", "``test=separations``,
   ``r2_1_separation_six``"
   "R2-2", "An ``rrst_n`` during the configuration copy cleared the ring registers at once
   while the synchronized enable stayed high for two or three sclk cycles. The copy took
   cleared values (K = 0), and the wedge returned a wrong position with ``sv_pos_valid``.", "Serious", "The
   copy is confirmed only when the synchronized enable is still high four cycles later, and
   rises are accepted only after that.", "``test=review``, ``r2_2_rrst_during_copy``"
   "R2-3", "The north-east table pair's pin channel was 1,860 to 2,550 um of route from the
   sclk pin, beyond the 1,800 um reach that the insertion limit allows.", "Serious", "The
   pair moved west beside the north-west pair. The freed north-east corner holds
   ``ring_node`` and the ring pins.", "run 003 (farthest sclk sink 1,786 um),
   run 004 (insertion 2.531 ns at slow with estimated wires) and run 009 (2.588 ns on the
   routed trunk, extracted)"
   "R2-4", "With servo disabled no wedge arrived, so ``STATUS_CLEAR`` and ``CAPTURE_ARM``
   never completed and firmware waiting for them hung.", "Serious", "Commands act at once
   when no wedge is open, servo enabled or not, and otherwise at the end of the open
   wedge.", "``test=review``, ``r2_4_commands_idle`` and ``commands_in_wedge``"
   "R-1", "The database did not repeat: a rebuild of release 1.0's commit at eight threads
   gave run 021's databases up to placement and a different one from the tree on, and read
   -0.090 ns at global route where run 021 read +0.076 ns.", "Serious", "The tree script
   ordered trunk nets by the text of their database handles, which holds memory addresses,
   so trunk diodes were made in a different order each run. It now keeps them by name in
   build order.", "runs 024 and 024r, equal stage outputs from synthesis to global route
   (run record Repeatable closing run); closing run 029 from an empty build folder, equal
   to run 024 at every stage from synthesis to the second ECO round and to run 025 at the
   last ECO round and the final stage, and to trial 027 in the ECO's stages (the routed
   database as DEF) (run record Closing run of releases 1.0.1 and 1.1)"
   "R-2", "The closing margins were inside the run-to-run spread (0.17 ns at global route,
   0.21 ns after the antenna rounds), and the rebuild's repair left ``cos_sum_q[14]`` at
   global route.", "Serious", "Setup margin 0.3 ns at global route, 0.1 ns setup and
   0.05 ns hold in the ECO rounds, clock-pin bound 160 ps at slow, and a buffer beside a
   register clock pin whose driver cannot grow.", "runs 024, 024h and 025; the 0.5 ns
   drop from global to detailed route on the capture read select stays, and the ECO rounds
   close it"
   "R-3", "One Metal5 short of ``offset_entry[4]`` against the SLOPE table's edge stripe
   stopped the antenna stage, and later targets ran the failed stage twice more.",
   "Serious", "Metal5 blocked over each macro's north and south edge band, leftover router
   violations mended by rerouting their nets, and a failed step not rerun within one
   ``make signoff``.", "runs 024 and 024h (no router violation after detailed route); the
   mend on run 021's detailed route (one net, no violation left); the failed-step marker
   on a failing synthesis"
   "E-1", "The 1.0 case files expect the old flag at the track-range ends.", "Serious",
   "1.1 sets ``ends_r2`` and ``edges_r2`` from the patched model under their own names, and
   the 1.1 bench reads them.", "``make eco_cases_check``, creek_eco bench, and
   ``make eco_bench_base_rtl`` (the 1.1 bench fails on the 1.0 RTL at the flag, the count
   and the ID)"
   "E-2", "A new flop would load full clock, reset and scan-enable trees and lengthen a
   chain.", "Serious", "No flop: the clamp selects enter two gates in front of
   ``consistent_q``.", "ECO trials 022, 026 and 027, equivalence and frozen pass, chains
   unchanged"
   "E-3", "Copied cones would duplicate the merge adder.", "Serious", "The patch is written
   on the base netlist from the existing clamp selects and the address-0 term, found by
   query.", "ECO trials 022, 026 and 027: equivalence with the resynthesized patched RTL, 4 cells
   added and 2 removed; trial 027 gives SIGNOFF PASS for creek_eco"
   "E-4", "The frozen goals must allow the ECO's round.", "Serious", "Ports, pins, pin
   order, outline, placement and clock tree kept; removed cells listed under ``except``;
   the port and trunk nets are routed again with the patched nets, which a trial showed
   necessary.", "ECO trials 022, 026 and 027, frozen 7 of 7"
   "E-5", "The closing run must fit a session.", "Serious", "One ECO round measured on the
   base database (patch 18 to 27 s, route 478 to 715 s). ``make signoff`` runs the ECO,
   its views, sign-off and own checks on the critical path at eight threads, with the
   base's views, sign-off and own checks beside them at four.", "closing run 029: 11,068 s
   in all; 7,026 s to the base final database, then the release 1.1 lane 4,024 s (patched
   synthesis 52, ECO stages 755, views 347, sign-off 2,239, own checks 631) beside the base
   lane 3,108 s (views 380, sign-off 2,025, own checks 703); both SIGNOFF PASS (run record
   Closing run of releases 1.0.1 and 1.1)"
   "S-1", "A spare flop with its clock tied low, placed before the chains are stitched,
   stops the stitcher, which takes every ``sg13g2_df*`` cell for a flop without scan, fails
   the floorplan check and leaves 33 unclocked register clock pins.", "Serious", "A cluster
   holds no flop. A change that needs a register is not metal-only in release 1.2.",
   "CI's flow through detailed placement with the 627 spares in (stitch, timing in both
   modes, early sign-off, floorplan check); trial 030's base sign-off: structure,
   equivalence and constraints pass"
   "S-2", "A spare that is dont_touch when created gets no supply from a later global
   connect, so detailed placement stops on open supply pins, and the patch cannot
   disconnect its tied inputs (ODB-0370).", "Serious", "The spare step creates the cells,
   ties their inputs, connects their supplies itself and only then sets dont_touch, on the
   cells and their tie nets. The patch clears it on each spare that it takes.", "The place
   stage's supply check failed on a copy with one spare's VDD cut (``power grid: 1
   unconnected supply pins, first spare_5_5_nand2_1_0/VDD``); trial 030's sign-off grid
   7 of 7; the patch's log lists each spare released and rewired (trial 030)"
   "S-3", "With only the changed nets rerouted, the router left 1,270 spacing violations on
   the trunk's rule nets (ECO trial 022).", "Serious", "The metal-only route stage drops
   the changed nets and the used spares' tie nets with the port nets and the trunk's rule
   nets, as release 1.1's does. Its bound on rerouted nets comes from a trial.", "Trial 030:
   311 wires dropped, 31 nets rerouted, 0 router violations, 0 antenna nets; sign-off
   routing, frozen (7 of 7, base layers kept) and goals of run 031"
   "S-4", "The floorplan check runs on the changed database too, where the four spares used
   have inputs on signal nets and driven outputs, so a rule that every spare is tied and
   unloaded fails there.", "Serious", "The tie and reach rules hold the unused spares. On a
   changed database the check reads the route stage's change list, and the used spares
   must be exactly those listed.", "Floorplan check on both databases of run 031; seen to
   fail on a copy with a cluster moved into the capture channel and on one with an
   unlisted spare used"
   "S-5", "On a 220 um grid the nearest spare can stand 220 um from ``consistent_q``, about
   35 fF more on each clamp select, some 0.17 ns against release 1.1's +0.158 ns.",
   "Serious", "A cluster within 20 um of ``consistent_q`` and one beside the ring node's
   read mux, placed by query. The patch was timed on the first release 1.2 database
   before the grid was fixed.", "Trial 030: the position cluster stands 1.2 um from
   ``consistent_q``; the patch takes its nor3 17 um and its and2 21 um from their targets,
   the selects gain 13 to 16 fF, and the worst ``merged_q`` path moves from +0.302 to
   +0.300 ns"

Testbench runs
==============

The testbench has nine runs, each selected by a plusarg and made of the
sections below. Every run also checks each position against the case files
written by the reference model and its latency against the limit of 24
cycles, checks that ``sv_pos_valid`` is high for one cycle only
(``valid_one_cycle``), and carries the clock-gate checks of ``gate_monitor``.

============================  ==================================================
run                           sections
============================  ==================================================
``test=basic``                ``basic_reset_values``, ``basic_wedges``,
                              ``basic_track_ends``
``test=workload``             ``workload``, ``dr3_zone_change``,
                              ``workload_idle``
``test=separations``          ``dr1_separation``, ``dr1_separation_reversed``,
                              ``r2_1_separation_six``
``test=fraction``             ``dr5_fraction``
``test=gating +gate_bins``    ``gating_gap_sweep``, ``dr4_valid_pulse``,
                              ``gating_short_wake``, ``gating_capture_reads``,
                              ``gating_state_hold``,
                              ``gating_capture_read_wake``
``test=resets``               ``resets_setup``, ``srst_wedge_open``,
                              ``srst_first_cycle``, ``srst_ring_busy``,
                              ``rrst_wedge_open``, ``rrst_first_cycle``,
                              ``rrst_table_write``, ``dr6_srst_sweep``
``test=ring``                 ``ring_registers``, ``ring_tables``,
                              ``ring_write_refused``, ``ring_config_rules``,
                              ``ring_forwarding``, ``ring_malformed``,
                              ``ring_overrun``, ``ring_sticky_clear``
``test=capture``              ``capture_words``, ``dr2_capture_wake``,
                              ``dr2_capture_read_sweep``, ``capture_full``,
                              ``capture_rearm``, ``capture_busy_done_pairs``
``test=review``               ``dr3_zone_change_alternate``, ``dr8_short_gate``,
                              ``r2_4_commands_idle``, ``dr7_quick_reenable``,
                              ``commands_in_wedge``, ``r2_2_rrst_during_copy``,
                              ``scan_gates_open``
``test=handshakes``           ``srst_arm_acts_once``, ``srst_clear_acts_once``,
                              ``srst_refused_arm_no_effect``,
                              ``srst_one_edge_arm_error_or_once``,
                              ``srst_second_pulse_arm_refused``,
                              ``srst_command_not_left_pending``,
                              ``srst_counter_window``,
                              ``rrst_capture_read_address``
============================  ==================================================

All ten runs pass at ``CORDIC_ITERATIONS`` = 10, and the largest latency
measured is E + 21 (run 003, CI). In ``dr6_srst_sweep`` 77 of the 100 capture reads end with
``COMMAND_ERROR`` and the rest return the stored word. In
``r2_2_rrst_during_copy`` 4 of the 24 wedges started around the ring reset
return a position, and each of them matches the model. The case sets for N = 11 to 14
serve the model's own tests; no testbench run uses them, because the
testbench does not override the parameter.
