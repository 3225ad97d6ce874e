====================================
Channel nets and ring node buffers
====================================

Release 1.0.1 signed off with two thin margins. Setup on the capture read
select read +0.238 ns at global route and -0.325 ns after detailed routing,
and the ECO rounds closed it. The worst load at sign-off was 295.9 of 300 fF
on ``place40008/X``. This record finds both causes on run 029's databases
and tries two fixes in the placement stages.

Both trials started from a copy of a rebuild of run 029's commit at eight
threads, whose stages give run 029's figures up to the second ECO round
(+0.238 ns at global route, -0.325 ns and TNS -1.208 ns after detailed
routing, +0.159 ns after the second round). Its last ECO round did not run,
so the last round's figures in that column are run 029's. They reran from the
repair stage to the final database at four threads, so the tree and every
later stage differ from run 029's by the thread count as well. Figures at
global route are the flow's estimate, on the stage's database routed again
with the flow's settings. Figures after detailed routing and later are the
flow's extraction at slow (nominal, capacitance 12% up).

Capture read select
===================

Reader A's pins open into the channel between the capture macros, and the
select gate of each read-data bit sits beside its pin, since the placement
seeds every cell of a short macro-pin net in the channel. Its output goes
to the rest of the select above the upper macro, so it runs round that
macro's west end. For ``read_data[5]`` the gate is ``u_capture_store.cell_484``
(``sg13g2_nor2_1``) at (1,146, 132) um and its load ``cell_485`` at
(1,169, 363) um, 254 um apart in a straight line. The global route and the
detailed route take the same path, west along the channel on Metal5, up the
macro's west side at x = 849 to 889 um and back east above it:

=============================  ============================  ============================
net ``_00861_``                global route (estimate)       detailed route (extracted)
=============================  ============================  ============================
length                         same path as the route        911 um: Metal5 556, Metal4
                                                             218, Metal3 65, Metal2 72
capacitance at slow            152 fF                        197 fF (173 fF nominal, 101 of
                                                             it coupling)
driver delay, output slew      not listed                    1.878 ns, 2.501 ns
path slack                     +0.273 ns                     -0.325 ns
=============================  ============================  ============================

The route does not grow. The estimate reads the wire at 0.16 fF/um, and the
extraction at 0.21 fF/um, because the channel's other 63 select nets run
beside it on the same layers. The 64 select nets read 0.92 to 1.61 times
their estimate once extracted, and an ``sg13g2_nor2_1`` turns each 10 fF into
about 0.1 ns. The seven endpoints below zero after detailed routing were all
behind ``sg13g2_nor2_1`` selects (bits 5, 6, 7, 8, 9, 19 and 20), with
+0.27 to +0.72 ns at global route. The selects that repair had made
``sg13g2_nor2_2`` kept +0.68 ns or more.

The worst load
==============

``place40008`` was made by timing-driven global placement, which names its
buffers ``place<N>``. It buffers a ring node net while the ring cells are
still held out of their corner, and the cells move into the corner only
afterwards. After global placement, 218 such buffers on the ring node's nets
lay outside the corner, up to 1,000 um from their cells. ``place40008``
(``sg13g2_buf_1``) stayed at (1,019, 726) um. Repair later gave its net a
repeater, ``wire41549`` at (1,409, 983) um in the north pair's channel, and
the route between them went round the slope table: 1,230 um for a distance of
647 um. The load was 298 fF at global route, 290 fF after detailed routing
and 295.8 fF after the second ECO round. Neither the repair on the global
routes nor the ECO rounds split it, because repair plans its buffers on a
straight-line estimate, which sees 647 um.

The next loads of run 029 after the second ECO round are of the same kind:
``place41266`` 295.1 fF (1,265 um routed for a distance of 706 um), and the
table entry registers ``offset_entry[9]`` 289.7 fF, ``offset_entry[11]``
275.3 fF, ``slope_entry[8]`` 270.6 fF and ``nco_entry[3]`` 270.1 fF, which sit
in the north channels and drive logic south of the lower tables round a
macro.

Fixes
=====

- Repair stage: each ``place<N>`` buffer outside the ring corner whose nets
  reach a ring node cell, or another such buffer, is removed before repair
  (218 buffers), and repair buffers those nets again from the cells' places.
- Trial 032a, place stage: every net from the capture channel to the logic
  above the upper macro starts at an ``sg13g2_buf_4`` beside its driver
  (78 nets, the 64 selects among them).
- Trial 032b, place stage, instead of 032a: every net from a pin channel
  (a macro-pin guide with macros within 80 um above and below it) to a load
  across a macro, where both L-shaped paths between driver and load cross
  one, starts at an ``sg13g2_buf_4`` beside its driver (155 nets: 64 selects,
  76 table entry registers, 15 others). The buffer drives 1.2 pF.

Results
=======

==================================  ===================  ===================  ===================
figure                              rebuild of run 029   trial 032a           trial 032b
                                    (8 threads)          (4 threads)          (4 threads)
==================================  ===================  ===================  ===================
setup slow, global route            +0.238               +0.144               +0.212
``read_data[5]``, global route      +0.273               +1.704               +1.714
setup slow, detailed route          -0.325               +0.284               +0.270
setup TNS, detailed route           -1.208               0                    0
``read_data[5]``, detailed route    -0.325               +1.631               +1.642
hold fast, detailed route           +0.025               +0.043               +0.034
antenna nets after routing          231                  166                  175
setup slow, antenna stage           -0.230               +0.291               +0.295
func setup slow, ECO round 1        +0.096               +0.279               +0.309
func setup slow, ECO round 2        +0.159               +0.280               +0.295
func setup slow, ECO round 3        +0.159 (run 029)     +0.280               +0.295
shift setup slow, ECO round 3       +0.688 (sign-off)    +1.132               +1.142
hold fast, ECO round 3              +0.053 (sign-off)    +0.057               +0.052
cells changed, ECO rounds 1, 2, 3   128, 16, 103         86, 23, 107          97, 16, 105
worst load on a 300 fF output       295.8 fF, round 2    293.1 fF             244.5 fF
driver of that load                 ``place40008``       ``nco_entry[0]``     ``wire46311``
cell area (um2)                     524,578, round 2     519,301              520,994
==================================  ===================  ===================  ===================

In trial 032b the select path differs by 0.072 ns from global to detailed
route, the worst capture read-data endpoint by 0.090 ns (+1.231 and
+1.141 ns), and the worst endpoints after routing are ``position_calc``
registers. The capture buffer of ``read_data[5]`` drives 135 fF at global
route and 195 fF extracted, still 1.4 times, and its delay grows by 0.03 ns.

``signoff run signoff/creek.toml --only electrical`` on trial 032b's final
database passes; its worst capacitance is ``u_slope`` ``B_DOUT[1]`` at 52.93 of
64 fF and its worst slew ``u_capture_b`` ``A_DIN[48]`` at 0.5841 of 0.5952 ns:

::

    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_table_store.u_slope.u_macro/B_DOUT[1] 52.93 fF (at most 64)
    pass slew/func/slow_1p08V_125C: 0 pins over; worst u_capture_store.u_capture_b.u_macro/A_DIN[48] 0.5841 ns (at most 0.5952)

Stage times of trial 032b at four threads (s): place 25, tree 101, global
route 154, detailed route 1,090, antenna 1,337, ECO rounds 1,468, 931 and
882, final 13.

What is open
============

- The slew on the upper capture macro's write data is thinner than in
  release 1.0.1: ``A_DIN[48]`` reads 0.584 of 0.595 ns against 0.396 ns in
  the rebuild of run 029 (release: ``A_DIN[53]`` 0.502 ns). Its driver,
  ``place40967`` (``sg13g2_buf_2``), stands 430 um west of the pin, and its
  500 um route is the same in all three runs, while the wire's capacitance
  grew from 85 to 131 fF because neighbouring write-data bits of the same bus
  now run beside it (42 and 14 fF of coupling, against 12 fF before). Repair
  does not see it for the same reason as the channel nets. The electrical
  ECO round now buffers a macro input over 0.5 ns beside its pin, which
  neither trial ran.
- The global-route estimate still reads bus nets low (long ring and table
  nets at 1.3 to 1.8 times once extracted), and the ECO rounds repair the
  loads that it leaves. Its repair of a load plans on straight-line
  estimates too, and in trial 032b its first round made a 275.8 fF load
  (``wire46377``) that the later rounds removed.
- Neither trial was run twice, and trial 032a's and 032b's thread count
  differs from the flow's eight, so their spread against run 029 is not
  separated from the change's effect. Only the electrical check of sign-off
  was run.
- Both trials predate the spare-cell stage. The rules act only on placement
  buffers on ring node nets and on nets from pin channels, which no spare
  lies in.
