===========
Closing run
===========

Run 016 is the first ``make signoff`` of the frozen design on a clean checkout,
on eight threads, with the ring node in its corner, the tree of run 015, the
antenna rounds and the ECO stage. It ran in two parts. The first started at
commit 8c2dda6 and was stopped as its ECO stage began, once run 013 had shown
that the ECO did not repair the shift mode's reset paths. The second started
on a clean checkout of commit 9ecd4a0, with the first part's build folder:
every stage input up to the antenna stage was identical, so make reused those
stages and rebuilt the ECO and everything after it.

.. image:: 016_closing_run.png

Stages
======

.. csv-table::
   :header: "Stage", "Setup slow (ns)", "Hold fast (ns)", "Other", "Time (s)"
   :widths: 22, 22, 16, 30, 10

   "synthesis to placement", "", "", "30 long scan hops buffered", "327"
   "tree", "+0.438 (estimate)", "+0.071", "125 trunk diodes", "161"
   "global route", "+0.020 (estimate)", "+0.100", "overflow 0", "280"
   "detailed route", "-0.384 (TNS -4.217), extracted", "-0.000", "0 violations, 228 antenna nets", "1,585"
   "antenna stage", "-0.280 (TNS -3.031), extracted", "+0.001", "228, then 2, then 0 antenna nets in two rounds", "1,592"
   "ECO", "+0.190 func, +0.230 shift, extracted", "+0.046", "49 cells, 98 nets routed again, 0 violations, 0 antenna nets", "1,931"

Setup after detailed routing read 0.40 ns worse than on the global routes,
on the merge adder of ``position_calc``, where ``sg13g2_o21ai_1`` and
``sg13g2_nand2b_1`` gates drove 59 to 66 fF. The ECO repaired 68 setup
endpoints with ten resized cells, 60 capacitance and 7 slew violations with
36 buffers, and one hold endpoint. With ``scan_mode`` free during the repair,
the reset ports' bypass paths of the shift mode met their 8.51 ns bound
(shift setup +0.230 ns at slow, against -2.141 ns on run 013 before that
change).

Sign-off
========

The whole ``make signoff`` took 3,958 s in its first part (to the ECO) and
5,047 s in its second (ECO, final, views, the sign-off run of 2,272 s with
DRC the longest at 2,266 s, and the own checks), 2 h 30 min in all.

::

   SIGNOFF FAIL creek (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. csv-table::
   :header: "Check", "Func slow", "Func typ", "Func fast", "Shift slow", "Shift typ", "Shift fast"
   :widths: 16, 14, 14, 14, 14, 14, 14

   "setup (ns)", "+0.190", "+3.376", "+3.849", "+0.981", "+4.107", "+5.783"
   "hold (ns)", "+0.132", "+0.102", "+0.046", "+0.132", "+0.102", "+0.046"

TNS is 0 in every mode and corner. IR drop is 4.11 mV (0.343%) on VDD and
3.86 mV (0.322%) on VSS, from 52 and 54 feed points at the ends of the
TopMetal1 stripes; power on the workload at typical is 35.87 mW.

Own checks, all passing: reset simulation (netlist and RTL, 160 samples
each), floorplan check, scan shift through all nine chains (its two
self-tests fail as they must), the clock report and the power ratio:

.. csv-table::
   :header: "Region", "Flops", "Macros", "Slow min to max (ns)", "Slow skew", "Fast min to max (ns)", "Fast skew"
   :widths: 14, 10, 10, 20, 12, 20, 12

   "always-on", "293", "0", "2.326 to 2.449", "0.123", "0.999 to 1.035", "0.036"
   "BE", "1,130", "4", "2.056 to 2.366", "0.310", "0.939 to 1.091", "0.152"
   "CAP", "130", "2", "2.094 to 2.403", "0.309", "0.929 to 1.036", "0.107"
   "FE-A", "418", "2", "2.135 to 2.404", "0.269", "0.936 to 1.048", "0.112"
   "FE-B", "265", "0", "2.273 to 2.382", "0.109", "0.974 to 1.017", "0.043"
   "all sclk sinks", "2,236", "8", "2.056 to 2.449", "0.393", "0.929 to 1.091", "0.161"

The eight macro clock pins arrive at 2.056 to 2.193 ns at slow, the intended
0.2 ns ahead of the flops. The gates are clocked at 0.159 ns, and the port
registers lie within -29 and +29 ps (west) and -58 and +28 ps (east) of their
means of 2.259 and 2.156 ns. The idle-to-load cell power is 14.0% at slow,
typical and fast (3.324 mW idle, 23.760 mW load at slow), 11.7% with the
SRAMs, from the windows 74,037 to 99,567 ns (idle) and 25,760 to 73,424 ns
(load) of the workload run.

``signoff run signoff/creek.toml --record`` failed four classes:

- electrical: 25 outputs over 300 fF at slow (worst ``place40018/X``,
  365.6 fF), SRAM read-data outputs over their 64 fF limit at typical and fast
  (worst ``u_capture_store.u_capture_b.u_macro/A_DOUT[61]``, 89.88 fF at
  typical), and 10 input slews over 2.507 ns at slow (worst
  ``fanout42465/A``, 3.227 ns).
- clocks: one clock pin at 184.41 ps of slew at typical against 150 ps,
  ``u_table_store.a_addr_q[0]$_DFF_P_/CLK``, behind an rclk buffer that also
  drove three leaf buffers (251 ps at slow).
- slack and rtl: only their pending rows, since nothing failed under them
  any more ("nothing fails under the pending row ...: remove the row").

The ECO's repair had seen the capacitance and slew of its changed nets on
global routes, which read lower than the extraction, and the flow loads no
typical corner, at which the clock-pin limit applies. The fix (commit
d250972) repairs slew and capacitance with a 25% margin and gives a clock
buffer the next drive strength when a sink reads more than 180 ps at slow.
Run 017 judges it.

Run 017
=======

Run 017 is ``make signoff`` on a clean checkout of commit d250972, with the
build folder of run 016 up to its antenna stage, whose inputs were identical.
Its ECO found 266 capacitance and 90 slew violations with the 25% margin,
inserted 202 buffers in 305 nets, resized 53 cells, upsized two rclk clock
buffers (``clkbuf_4_1__f_rclk_regs`` and ``clkbuf_4_2__f_rclk_regs``, to
``sg13g2_buf_16``) and routed 582 nets again, with no router violation and no
antenna net left after one round. The new routes cost setup: the ECO's own
extraction read -0.098 ns (func) and -0.029 ns (shift) at slow.

Sign-off then passed the clocks class (no clock pin over 150 ps at typical)
and failed slack and electrical:

- slack: setup func slow -0.098 ns, 7 of 5,551 endpoints, TNS -0.406 ns, on
  the merge adder of ``position_calc``.
- electrical: 20 input slews over 2.507 ns at slow, on the ``fanout424*``
  buffers that repair put on ``scan_en``, which the ECO's repair does not see
  because ``scan_en`` stays constant under case analysis there; the read data
  of the upper capture macro over the SRAM's 64 fF limit at every corner
  (``A_DOUT[61]``, 98.58 fF at slow), which the repair does not buffer; and
  seven SRAM write-data slews over 0.476 ns at typical
  (``u_capture_b`` ``A_DIN[39]``, 0.563 ns), a corner that the flow does not
  load.

::

   SIGNOFF FAIL creek (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Run 018 adds a second ECO round (commit 1882ff9) on run 017's ECO result for
the setup.

Run 018
=======

Run 018 is ``make signoff`` on a clean checkout of commit 96bd1cc, with run
017's build folder up to its first ECO round. The second ECO round repaired
14 setup endpoints with 27 changed cells and routed 62 nets again (setup
+0.132 ns func and +0.329 ns shift at slow, hold +0.035 ns at fast, in the
flow's extraction). Sign-off passed slack and clocks:

::

   SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. csv-table::
   :header: "Check", "Func slow", "Func typ", "Func fast", "Shift slow", "Shift typ", "Shift fast"
   :widths: 16, 14, 14, 14, 14, 14, 14

   "setup (ns)", "+0.132", "+3.357", "+3.848", "+0.432", "+3.765", "+5.635"
   "hold (ns)", "+0.146", "+0.103", "+0.035", "+0.146", "+0.103", "+0.035"

Electrical still failed on the ``scan_en`` tree (nine input slews up to
3.256 ns at slow) and the upper capture macro's read data (up to 98.6 fF
against 64 fF). IR drop and power were unchanged (0.343% and 0.322%,
35.88 mW).

Run 019
=======

Run 019 is ``make signoff`` on a clean checkout of commit 3b6b824, with run
018's build folder up to its second ECO round. A third round
(``flow/eco_electrical.tcl``) repairs with ``scan_en`` free of its case
analysis and puts a buffer beside every SRAM output whose net spans more than
150 um (90 buffers); it changed 98 cells and routed 194 nets again, with no
router violation and no antenna net left after one round, and setup +0.139 ns
and hold +0.035 ns in the flow's extraction. Sign-off then passed slack and
the ``scan_en`` slews, but electrical still failed on the upper capture macro
(``u_capture_store.u_capture_b``): nine read-data outputs over 64 fF at slow
(``A_DOUT[53]``, 92.94 fF) and three write-data inputs over the 0.595 ns slew
limit at slow (``A_DIN[56]``, 0.776 ns). The buffers placed at its read-data
pins were legalized away from them in the capture pin channel, which holds
the read and write buses of both capture macros, so part of each net stays
long. That channel is the open cause. DRC, LVS and every other class pass:

::

   SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Run 019's own checks after the sign-off run had not finished when this record
was written.

