==========================
Repeatable closing run
==========================

This record covers the runs that followed the failed rebuild of release 1.0
(record Rebuild of release 1.0): two runs of one commit to global route that
show the flow repeats, a closing run from an empty build folder (024) that
missed one clock-pin slew, a second commit run beside it as a fallback
(024h), and run 025, which took the closing run's folder again from the last
ECO round with the fix for that pin.

Every run used ``THREADS=8`` on a clean checkout with its own build folder,
on one machine with 15 cores, shared with the release 1.1 work and CI.

Runs
====

======  ========  =====================================================  =====================
run     commit    what                                                   result
======  ========  =====================================================  =====================
024     5e9503e   ``make signoff``, empty build folder                   FAIL, clocks only
024r    5e9503e   ``make global_route``, empty build folder, beside 024  equal to 024
024h    1c845ba   ``make signoff``, empty build folder, global-route     FAIL, clocks only
                  setup margin left at 0.1 ns                            (stopped in DRC)
025     e8666b8   ``make signoff`` in a copy of 024's build folder;      see `Run 025`_
                  stages up to the second ECO round reused by content
======  ========  =====================================================  =====================

Commit 5e9503e holds the fixes of the rebuild record: trunk nets kept by
name, Metal5 edge bands over the macros, the mend of leftover router
violations, the failed-step marker, and the margins (global route 0.3 ns,
ECO 0.1 ns setup and 0.05 ns hold, clock-pin bound 160 ps at slow).

Repeatability
=============

Runs 024 and 024r started together from empty build folders. Their stage
outputs by SHA-256:

==============  ====================  ====================
stage           run 024               run 024r
==============  ====================  ====================
synthesis       d1a4200cdc62ca1d      d1a4200cdc62ca1d
floorplan       fca4268ac6f1face      fca4268ac6f1face
scan            7c566c3b53fb44e8      7c566c3b53fb44e8
grid            ad8377afc85fe873      ad8377afc85fe873
global place    c15b85382453b60f      c15b85382453b60f
scan stitch     9830b51c4804427a      9830b51c4804427a
repair          51e41a4f60fd500a      51e41a4f60fd500a
place           9ccdf602f0fd8e21      9ccdf602f0fd8e21
tree            425bdf192ec6d673      425bdf192ec6d673
global route    6575b8c308854c06      6575b8c308854c06
==============  ====================  ====================

Synthesis to scan equal release 1.0's as well. The grid stage differs from
release 1.0 by the Metal5 edge bands, and every stage after it with it.
Run 024h has the same stages as 024 up to the tree, since only its global
route settings differ.

Stages
======

Setup and hold in ns. Up to the antenna stage the figures are the flow's own
(estimate to global route, extracted after it), at slow for setup and at
fast for hold. The ECO rows give func and shift mode.

=====================  ==============================  ==============================  =====================
stage                  run 024                         run 024h                        run 021 (release 1.0)
=====================  ==============================  ==============================  =====================
tree                   +0.392 / +0.078                 +0.392 / +0.078                 +0.316 / +0.075
global route           +0.238 / +0.074, overflow 0     +0.087 / +0.074, overflow 0     +0.076 / +0.100
detailed route         -0.325 (TNS -1.208) / +0.025,   -0.232 (TNS -1.166) / +0.029,   -0.374 / +0.047,
                       0 router violations             0 router violations             1 router violation
antenna (3 rounds)     -0.230 / +0.035, 0 violations,  -0.236 / +0.039, 0 violations   -0.408, 0 violations
                       1 antenna net left
ECO round 1            +0.096 / +0.071, shift +0.666,  +0.029 / +0.057, shift +0.700   -0.105
                       128 cells, 266 nets
ECO round 2            +0.159 / +0.071, 16 cells       +0.085 / +0.057, 19 cells       +0.051
ECO electrical         +0.159 / +0.053, shift +0.664,  +0.084 / +0.062, 104 cells      +0.051 / +0.015
                       102 cells, 98 macro outputs
=====================  ==============================  ==============================  =====================

Neither run needed the mend of leftover router violations: detailed route
ended with none, against one short at the SLOPE table's north edge in run
021 and in the rebuild. The antenna stage's last net went in the first ECO
round.

The global-route setup margin of 0.3 ns did not carry to detailed route. Run
024 read +0.238 ns at global route and -0.325 ns after detailed routing, run
024h +0.087 and -0.232 ns. The worst path after detailed routing is the same
class as in run 021: the lower capture macro's ``A_DOUT[5]`` into the reader
select, an ``sg13g2_nor2_1`` that drives 197 fF extracted, 1.882 ns, toward
``u_capture_store.read_data[5]``. The ECO rounds, started from -0.325 ns with
0.1 ns of margin, closed it at +0.159 ns in two rounds.

Stage times of run 024 (s): synthesis 67, global place 188, tree 164, global
route 378, detailed route 2,148, antenna 3,072, ECO 1,595, second round
1,237, electrical round 1,057, final 11, views 232, sign-off run 1,660 (DRC
nearly all of it), own checks 212. Whole target 12,300 s, from 19:45 to
23:10 UTC.

Sign-off of run 024
===================

::

    SIGNOFF FAIL creek (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 350 s
            fail slew/func/typ_1p20V_25C: 183.38 ps (at most 150), u_table_store.a_addr_q[0]$_DFF_P_/CLK; 1 of 2569 pins over

Run 024h failed on the same pin at 181.27 ps and was stopped in DRC.

``u_table_store.a_addr_q[0]`` sits at (1,127, 731) um, south of the SLOPE
table, while the rclk tree net that clocks it (``clknet_4_3__leaf_rclk_regs``)
is driven from the pin channel at (1,143, 1,000) um by an ``sg13g2_buf_16``
with two leaf buffers at (971, 1,008) and (1,678, 1,068) um. The wire to the
register goes round the table, 330 fF of the net's 360 fF, and gives 240 ps
at slow. The ECO's clock-pin rule (160 ps at slow) found it, but the driver
was already the largest buffer, so the rule had nothing to upsize.

The last ECO round now gives such a pin an ``sg13g2_buf_8`` of its own
beside the register, so that the long wire ends at a buffer input
(commit e8666b8). The tree builder runs without obstruction handling (plan,
section Trunk budget), which is why a level can reach across a macro.

Other figures of run 024, all passing: setup func +0.159 / +3.306 / +3.710 ns
and shift +0.694 / +3.871 / +5.572 ns at slow / typical / fast, hold
+0.246 / +0.142 / +0.053 ns, TNS 0. Routed sclk tree (``clock_report.tcl``,
extracted): slow 2.019 to 2.430 ns (skew 0.411), fast 0.897 to 1.056 ns
(0.159), gate arrival 0.150 ns slow, port registers about their mean -32 to
+40 ps west and -27 to +23 ps east. Idle-to-load cell power 14.0% / 14.0% /
13.9%. IR drop 0.359%. Own checks all pass.

Run 025
=======

Run 025 is ``make signoff`` on commit e8666b8 in a copy of run 024's build
folder. The content stamps rerun the electrical ECO round and everything
after it, since only its script changed.

The electrical round gave ``u_table_store.a_addr_q[0]`` its buffer::

    eco: u_table_store.a_addr_q[0]$_DFF_P_/CLK at 0.240 ns from clknet_4_3__leaf_rclk_regs gets clock_pin_buffer_0
    eco: clock pins given a buffer: 1

The run took 3,343 s (from 22:56 to 23:51 UTC): electrical round 1,069 s,
final 11 s, views with the abstract against flat 272 s, sign-off run 1,575 s
(DRC 1,571 s of it), own checks 413 s. The round changed 103 cells
and routed 206 nets again, with no router violation and no antenna net.

::

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ========================  ========================
figure (sign-off, extracted)               run 024                   run 025
=========================================  ========================  ========================
setup func, slow / typ / fast (ns)         +0.159 / +3.306 / +3.710  +0.159 / +3.306 / +3.710
setup shift, slow / typ / fast (ns)        +0.694 / +3.871 / +5.572  +0.688 / +3.869 / +5.572
hold func, slow / typ / fast (ns)          +0.246 / +0.142 / +0.053  +0.246 / +0.142 / +0.053
hold shift, slow / typ / fast (ns)         +0.246 / +0.142 / +0.053  +0.246 / +0.142 / +0.053
TNS, every mode and corner                 0                         0
clock-pin slew at typical (ps)             183.38 (fails)            94.17
worst load, slow (fF)                      not recorded              295.9 of 300
worst SRAM input slew, slow (ns)           not recorded              0.502 of 0.595
cell area (um2)                            526,045                   526,080
power at typical (mW)                      36.57                     36.57
IR drop, VDD                               0.359%                    0.359%
DRC, LVS, router violations, antennas      clean                     clean
=========================================  ========================  ========================

Routed sclk tree (``clock_report.tcl``, extracted), slow: always-on 2.305 to
2.430 ns (skew 0.124), BE 2.096 to 2.403 (0.307), CAP 2.018 to 2.373
(0.354), FE-A 2.071 to 2.390 (0.319), FE-B 2.277 to 2.421 (0.144), all
2.018 to 2.430 (0.411). Fast: all 0.897 to 1.056 ns (0.159). Gate arrival
0.149 to 0.150 ns at slow. Port registers about their mean: west -32 to
+40 ps, east -26 to +23 ps. Idle-to-load cell power 14.0% / 14.0% / 13.9% at
slow / typical / fast (11.7% with the SRAMs). Own checks all pass: reset
simulation of the netlist and the RTL (160 samples each), floorplan check,
clock report, scan shift through all nine chains with both self-tests
failing as they must, and the power ratio.

The views were written again by commit e8666b8's view scripts, which measure
the falling-edge clock tree paths from the fall, and read back clean. The
abstract agrees with flat timing within 0.002 ns at every corner (slow
``sv_pos[4]`` setup, typical ``sv_pos[4]`` setup, fast ``sv_pos_valid``
setup, limit 0.050 ns), and each corner's two self-tests fail as they must.

What is not shown
=================

- Run 025 is not a run from an empty build folder. Its stages up to the
  second ECO round are run 024's, reused by content, which the repeatability
  of the flow to global route and the equal stage outputs make the same as a
  rebuild would give, but a whole ``make signoff`` of e8666b8 from an empty
  folder has not been run.
- Equality of two runs was shown to global route. Detailed route, the
  antenna rounds and the ECO rounds were not run twice on one commit.
- The estimate at global route still reads the capture read-select nets
  low, so setup drops by about 0.5 ns from global to detailed route, and the
  ECO rounds close it.
