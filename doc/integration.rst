=====================
Creek-PSD integration
=====================

.. sectnum::

Creek-PSD is one flat hard block with seven SRAM macros inside. In the SoC it
sits between the read channel on its west edge and the servo controller on its
east edge, with the register ring on its north edge and test on its south
edge.

Every figure below names the run that made it. Run 029 is the closing run of
releases 1.0.1 and 1.1, one ``make signoff`` of commit 6aff125 from an empty
build folder that builds both and gives SIGNOFF PASS for both (run record
Closing run of releases 1.0.1 and 1.1). Release 1.0.1 rests on its base
database and release 1.1 on its ECO database; the figures below are release
1.0.1's, and section `Release 1.1`_ gives every figure that moved. Release
1.0 rested on run 021's database (run record Closing run, second part).
Figures marked (estimate) rest on the kit's SRAM models or on the typical
corner alone.

Outline
=======

The outline was fixed at RTL freeze and is set as numbers in the flow.

=============================  ==========================  =======
figure                         value                       run
=============================  ==========================  =======
die                            2,035.20 x 1,285.20 um      029
die area                       2,615,639 um2               029
core                           2,015.04 x 1,262.52 um      029
core origin in the die         (10.08, 11.34) um           029
=============================  ==========================  =======

The core margin is 10 um rounded up to the site width (0.48 um) and the row
height (3.78 um). The GDS holds the block alone, without a seal ring, and the
pin edges below are those of the block in R0.

Pins
====

The signal pins sit on the die edge, 134 in all. ``make views`` writes their
order and centres to the pin-order view (see `Hand-off views`_), one row per
pin with its edge, order, direction, layer and centre in um from the die's
lower-left corner. West and east run south to north, north and south run west
to east.

=====  =====  ========  ==========  ==============================================
edge   pins   layer     pitch (um)  placement
=====  =====  ========  ==========  ==============================================
west   60     Metal3    4           ``sclk`` at mid core height
east   34     Metal3    4           centred on mid core height
north  20     Metal2    8           centred between the north table pair and the
                                    east core edge
south  20     Metal2    4           centred in the gap between the alignment
                                    buffer and the capture pair
=====  =====  ========  ==========  ==============================================

Pitches are nominal and snap to the 0.42 um (west, east) and 0.48 um (north,
south) track grid, so neighbouring pins can be up to 0.32 um off the pitch.
Order on each edge, as ``flow/floorplan.tcl`` places it:

- West, south to north: ``rc_sample_a[0..23]``, ``srst_n``, ``sclk``,
  ``rc_servo_gate``, ``rc_head[0..3]``, ``rc_zone[0..4]``,
  ``rc_sample_b[0..23]``.
- East, south to north: ``sv_pos[0..31]``, ``sv_pos_valid``,
  ``sv_pos_consistent``.
- North, west to east: ``ring_in_data[0..7]``, ``ring_in_valid``, ``rrst_n``,
  ``rclk``, ``ring_out_valid``, ``ring_out_data[0..7]``.
- South, west to east: ``scan_en``, ``scan_mode``, ``scan_in[0..8]``,
  ``scan_out[0..8]``.

In run 029's pin-order views, equal for both releases, ``sclk`` sits at y = 642.60 um, the west pins
span y = 542.64 to 778.68 um, the east pins y = 576.66 to 708.54 um, the ring
pins x = 1,757.28 to 1,908.96 um and the scan pins x = 773.28 to 849.60 um.

Layers
======

=============  ==========================================================
layer          use
=============  ==========================================================
Metal1         cell wiring and the supply rails along the rows
Metal2         signal routing, north and south pins
Metal3         signal routing, west and east pins
Metal4         signal routing, SRAM supply pins
Metal5         signal routing, supply stripes over the macros
TopMetal1      supply stripes, ``VDD`` and ``VSS`` pins
TopMetal2      free for the SoC
=============  ==========================================================

The LEF abstract blocks every layer that the block uses over the whole
outline, so the SoC crosses the block only on TopMetal2 and reaches the
supply pins from there.

Power grid
==========

Metal1 rails along the cell rows connect straight to TopMetal1 stripes that run
north to south over the whole die height. Over the macros a Metal5 grid
(2.0 um stripes at a 15 um pitch) joins the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins to TopMetal1. The TopMetal1 stripes are 2.2 um
wide and alternate ``VSS`` and ``VDD`` every 37.8 um, starting with ``VSS``
13.6 um from the core's west edge. Run 029 has 27 ``VSS`` and 26 ``VDD``
stripes, and each stripe is a supply pin.

The SoC must connect every TopMetal1 stripe at both its north end and its
south end. These are the 106 feed points of the sign-off IR analysis, 1 um
inside the die edge in run 029, and the drop below assumes nothing else.
Straps from TopMetal2 that also reach the stripes along their length can only
lower the block's drop.

The limit is 3% per rail (36 mV at 1.2 V). The block's sign-off applies the
whole limit from its own feed points, but in the SoC the drop of the SoC's
grid down to those points adds to the block's drop, so the SoC has the rest.

====  ==============  =============================  ==================
rail  limit           block, run 029 (estimate)      left for the SoC
====  ==============  =============================  ==================
VDD   36 mV (3%)      4.31 mV (0.359%)               31.69 mV (2.64%)
VSS   36 mV (3%)      4.22 mV (0.352%)               31.78 mV (2.65%)
====  ==============  =============================  ==================

The block's drop is static, at the workload's power at typical (36.57 mW,
run 029), with the SRAM power from the kit's models.

Clocks
======

sclk
----

``sclk`` (117.5 MHz, 8.51 ns) comes from the read channel's sample-clock
divider, one cycle for every four samples. The block times every ``rc_``
input as a single-cycle path from an sclk edge. The read channel must
therefore launch ``rc_sample_a``, ``rc_sample_b``, ``rc_servo_gate``,
``rc_head`` and ``rc_zone`` from registers on that divided clock, or on a
phase of it that the SoC's timing relates to sclk. Data launched from the
undivided sample clock, with a divider phase that timing does not see, is not
covered by the 3.8 ns budget.

The port budgets count from the mean clock arrival at the block's own
registers, not from the sclk pin. The SoC balances the read channel's launch
registers and the servo controller's capture registers against that arrival,
so it needs the block's insertion:

==================================  ===================  ===================  =====
figure                              slow                 fast                 run
==================================  ===================  ===================  =====
sclk pin to every sclk sink         2.018 to 2.430 ns    0.897 to 1.056 ns    029
skew over all sclk sinks            0.411 ns             0.159 ns             029
sclk pin to the macro clock pins    2.018 to 2.160 ns    0.897 to 0.969 ns    029
sclk pin to the clock gates         0.149 to 0.150 ns    0.066 ns             029
mean at the west port registers     2.237 ns             0.943 ns             029
west port registers about the mean  -0.032 to +0.040 ns  -0.014 to +0.021 ns  029
mean at the east port registers     2.176 ns             0.973 ns             029
east port registers about the mean  -0.026 to +0.023 ns  -0.007 to +0.011 ns  029
==================================  ===================  ===================  =====

The limits are 2.7 ns of insertion, 0.6 ns of skew, 1.0 ns to the gates and
300 ps about the mean at the port registers. The figures come from
``scripts/clock_report.tcl`` on the routed trunk with extracted parasitics
and the derates. The macro clock pins are clocked 0.2 ns ahead of the flops
on purpose, for the 512x32 read (*Creek-PSD specification*, section Macro
clock pins). The Liberty models carry the insertion as minimum and maximum
clock tree paths, which a clock tree tool can read for the pin.

rclk and the crossings
----------------------

``rclk`` (25 MHz, 40 ns) enters on the north edge among the ring pins and is
asynchronous to sclk, so the SoC can take it from any source. It clocks the
ring node and the tables' write ports. At the 85 ring port registers its
mean arrival is 1.164 ns at slow, 0.731 ns at typical and 0.488 ns at fast,
with the registers within 0.132, 0.099 and 0.079 ns of it (run 029,
sign-off clocks).

Every crossing between the two clocks is inside the block. Single-bit levels
pass two-flop synchronizers, and everything else is held data qualified by a
synchronized level (*Creek-PSD specification*, section Resets and crossings).
No port is timed against both clocks. The block's SDC bounds every crossing at
8.51 ns with clock latency ignored and has no hold check between the clocks.
In flat timing the SoC should keep these exceptions rather than declare the
two clocks as asynchronous groups, which would drop the bound.

Resets
======

``srst_n`` (sclk side) and ``rrst_n`` (ring side) are active low, assert
asynchronously and are released inside the block through a two-flop
synchronizer in their own domain. The SoC needs no synchronizer of its own.
Either reset can be asserted alone, and the other domain keeps running. The
SDC bounds the path from each reset pin to every synchronizer at 8.51 ns. The
tables below give what the ports do (*Creek-PSD interface*, section Crossings
and resets).

.. list-table:: ``srst_n`` alone
   :header-rows: 1
   :widths: 20 80

   * - phase
     - ports
   * - asserted
     - ``sv_pos_valid`` goes low at once, ``sv_pos`` and ``sv_pos_consistent``
       read 0. The ``rc_`` inputs are ignored, and a wedge in flight is lost
       without a position. The ring keeps running. ``SCLK_RESET`` rises 2 to 3
       rclk edges later, for every pulse however short, and commands or
       capture reads still outstanding then end with ``COMMAND_ERROR``.
   * - released
     - The sclk side leaves reset at the second sclk edge after ``srst_n``
       rises. The east outputs stay at 0 until the first position. With
       ``SERVO_EN`` already 1, the first gate rise that can start a wedge comes
       about seven sclk cycles later, and earlier rises are ignored and not
       counted. ``SCLK_RESET`` falls at the fourth or fifth rclk edge
       after ``srst_n`` rises, or at the fourth or fifth after it rose if that
       is later.

.. list-table:: ``rrst_n`` alone
   :header-rows: 1
   :widths: 20 80

   * - phase
     - ports
   * - asserted
     - ``ring_out_valid`` goes low at once and cuts short any frame being sent.
       Ring input is ignored and every ring register is cleared, ``SERVO_EN``
       included. Wedges in flight finish, so ``sv_pos_valid`` can still pulse,
       and later gate rises are ignored. Counters and tables are kept.
   * - released
     - The ring side leaves reset at the second rclk edge after ``rrst_n``
       rises, and the first byte taken is the one sampled at the third. All
       window fields are 0, so ``SERVO_EN`` = 1 is refused with
       ``CONFIG_ERROR`` until firmware has written them.

In both resets ``scan_out`` stays low, because each chain ends on a flop with
a real reset.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are 0 on every port. The share left inside the block subtracts the
setup uncertainty from the period.

=======================  =====  ===========  ========  ====================
ports                    clock  direction    delay     inside the block
=======================  =====  ===========  ========  ====================
``rc_*`` (west)          sclk   input        3.8 ns    4.45 ns to the
                                                       register setup
``sv_*`` (east)          sclk   output       3.4 ns    4.85 ns from the
                                                       clock to the pin
``ring_in_*`` (north)    rclk   input        20 ns     of 40 ns
``ring_out_*`` (north)   rclk   output       20 ns     of 40 ns
``scan_in[0..7]``        sclk   input        2.0 ns    of 40 ns in shift
``scan_out[0..7]``       sclk   output       2.0 ns    of 40 ns in shift
``scan_in[8]``           rclk   input        2.0 ns    of 40 ns in shift
``scan_out[8]``          rclk   output       2.0 ns    of 40 ns in shift
``srst_n``, ``rrst_n``   own    input        0 ns      8.51 ns to every
                                                       synchronizer
=======================  =====  ===========  ========  ====================

The read channel's 3.8 ns covers its clock-to-output, its route to the west
pins and any skew between its launch registers and the block's mean arrival.
The servo controller's 3.4 ns covers the route from the east pins, its setup
and its own skew. Shift mode keeps the functional budgets on the ``rc_``,
``sv_`` and ring ports, so no port goes untimed in either mode.

The SDC of both modes assumes:

- an ``sg13g2_buf_4`` (pin ``X``) driving every input, the clock ports
  included,
- 20 fF on every output,
- a fanout of at most 8,
- setup uncertainty of 0.26 ns on sclk and 1.2 ns on rclk, and 0.05 ns of hold
  uncertainty on both,
- early and late derates of 0.95 and 1.05 on cells and nets.

In run 029 every port met its budget in both modes at every corner, the
least output setup slack being 3.461 ns at slow on ``sv_pos[16]``.

Scan
====

=====  ======================  =====  ========================
chain  ports                   clock  flops, run 029
=====  ======================  =====  ========================
0-7    ``scan_in[0..7]``,      sclk   279 or 280 each, 2,236
       ``scan_out[0..7]``             in all
8      ``scan_in[8]``,         rclk   333
       ``scan_out[8]``
=====  ======================  =====  ========================

The chains are stitched by placement, and none crosses between sclk and rclk.
``scan_en`` selects the scan input of every flop and holds all four clock gates
open. ``scan_mode`` bypasses both reset synchronizers, so in test the reset
pins reach the flops directly. The tester shifts at 25 MHz on both ``sclk``
and ``rclk``. In functional use ``scan_en`` and ``scan_mode`` must be held low.
Both are constant in each SDC mode, so the SoC treats them as static test
signals.

``scan_en`` has its own buffer tree. A scan hop longer than 100 um has a
buffer beside the launching flop (35 in run 029), so no functional output
carries a long scan wire.

Power
=====

Load is the testbench's back-to-back wedge workload, which also gives the
activity. With the servo gate low only the always-on branch, the clock root
and gates, the ring node at 25 MHz and leakage draw power.

=========================================  ===========  =====  ============
figure                                     value        run    note
=========================================  ===========  =====  ============
load, cells and SRAMs, typical (sign-off)  36.57 mW     029    estimate
load, cells, slow / typ / fast             24.317 /     029
                                           30.429 /
                                           37.839 mW
idle, cells, slow / typ / fast             3.395 /      029
                                           4.256 /
                                           5.279 mW
idle to load, cells, slow / typ / fast     14.0% each   029    limit 15%
idle to load, cells and SRAMs              11.7% each   029    estimate
=========================================  ===========  =====  ============

Hand-off views
==============

``make views`` builds the views from the final database, after running the
stages up to ``make final`` where their inputs have changed. Paths are under
``$(BUILD)/creek`` (``build/creek`` by default) for release 1.0.1 and under
``$(BUILD)/creek_eco`` for release 1.1, whose views ``make CONFIG=eco views``
builds from the ECO's final database.

========================  ====================================  ========================
view                      file                                  script
========================  ====================================  ========================
layout                    ``final/creek.gds``                   ``flow/final.tcl``
LEF abstract              ``views/creek.lef``                   ``flow/views.tcl``
Liberty, three corners    ``views/creek_{slow,typ,fast}.lib``   ``flow/views.tcl``
netlist                   ``views/creek.v``                     ``flow/views.tcl``
netlist with supplies     ``views/creek_lvs.v``                 ``flow/final.tcl``
SPEF, three corners       ``views/creek_{slow,typ,fast}.spef``  ``flow/views.tcl``
SDC, func and shift       ``views/creek_{func,shift}.sdc``      ``flow/views.tcl``
pin order                 ``views/creek_pins.csv``              ``flow/pin_order.tcl``
read-back reports         ``views/check/*.txt``                 ``flow/views_check.tcl``
========================  ====================================  ========================

Both netlists leave out the fill cells. The one with supply pins is the LVS
netlist of the final stage, copied into the views folder.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM views at -40 C, so the fast corner takes
the SRAMs at -55 C. The typical SPEF is the nominal extraction, and the slow
and fast files are the same extraction with capacitance 12% up and 12% down.
The written SDC names, for each port budget, the register whose clock arrival
lies nearest the mean at every corner, so the budgets keep their reference in
the SoC's flat timing with the netlist and SPEF.

The views of releases 1.0.1 and 1.1 are run 029's, written from each final
database inside its ``make signoff`` (commit 6aff125), and each read back
clean. Release 1.0's views are run 021's final database written by commit
9049451 (``make views abstract_compare`` on run 021's build folder, 386 s).

Timing abstract
===============

Each Liberty model is written in a session that loads its corner alone, from
the extracted database and the func constraints with the clocks propagated.
It contains:

- setup and hold of every input against its clock, ``scan_in`` included,
- clock-to-output of the ``sv_``, ``ring_out_`` and ``scan_out`` outputs,
- setup of ``srst_n`` and ``rrst_n`` against the clocks of their
  synchronizers,
- the insertion from ``sclk`` and ``rclk`` as minimum and maximum clock tree
  paths,
- the pin capacitances. An output's capacitance is the block's own wire to
  the pin, and its clock-to-output tables start from that load.

It leaves out:

- the delay of the SDC's input drivers. The drivers stay in while the model
  is written, so the clock and input slews are those of flat timing, and the
  driver delay at each port is then taken out of its arcs, because the SoC's
  own drivers add it.
- shift mode. The model is written with ``scan_en`` and ``scan_mode`` at 0.
  The scan ports still carry arcs in that state, since each ``scan_in`` reaches
  the scan input of its chain's first flop and each ``scan_out`` comes from
  the last flop. Shift itself is timed flat, with the netlist, the SPEF and
  the shift SDC.
- the internal paths and the sclk to rclk crossings, which are signed off
  inside the block.
- power. Use the figures in `Power`_.

Every ``rc_`` input is registered on entry and every ``sv_`` output comes
from a register, so no port arc passes through a macro. The internal table
reads rest on the kit's SRAM timing models, and their slack is an estimate.

Corrections
-----------

OpenROAD's ``write_timing_model`` drops the SDC's derates, subtracts the
capture clock's insertion even where a bound ignores clock latency, and counts
the outputs' external load twice. ``flow/views.tcl`` therefore times the flat
design in the same session, with the derates and without them, and writes one
correction for each arc to ``views/creek_{slow,typ,fast}.arcs.csv``.
``scripts/model_arcs.py`` applies them to the tool's model. It stops if an
arc has no correction, a correction matches no arc or is given twice, or a
corrected delay comes out negative, and then writes no model.
``make model_arcs_test`` runs it on a small model and its corrections
(``tests/cases/model_arcs``) and on broken copies of them, each of which must
fail.

- A setup or hold arc moves by the change in its worst slack when the derates
  are taken away, with the budget's reference register held at its derated
  arrival.
- The reset bounds count from the port, with clock latency ignored, so the
  setup arcs of ``srst_n`` and ``rrst_n`` hold the derated path and the setup
  time alone.
- Clock-to-output arcs stay underated, because the SoC's derates apply to
  them as cell delays.
- Clock tree paths and clock-to-output arcs lose the delay of the SDC's
  driver on the clock port, measured from the clock edge that each arc
  starts on (the fall comes half a period after the rise).
- The outputs' external load is left out while the model is written, since
  the tool takes it away from the tables but not from the reduced parasitics.

The model therefore matches flat timing when it is read with the func SDC,
derates and drivers included, and each budget starts at the reference
register's clock arrival in flat timing (the late arrival for maximum delays,
the early one for minimum delays).

Abstract against flat timing
----------------------------

``make abstract_compare`` checks this at slow, typical and fast, and
``make abstract_compare_<corner>`` checks one corner. Each corner runs in
sessions of its own, because with several corners loaded the fast timing
takes the slow clock arrivals. The flat session reads the netlist, that
corner's SPEF and cell libraries and the func SDC. The abstract session
reads that corner's model in a wrapper with one port for each port of the
block, together with the SDC's port constraints, and each port budget starts
at the reference register's arrival from the flat session. Every port's
worst setup and hold slack must agree within 50 ps. The report of each
corner is ``views/check/abstract_compare_<corner>.txt``, with a table per
port and per bus.

Each report also holds two self-tests, which must fail:

- one output budget (``sv_pos[0]``) 100 ps longer in the abstract session,
- another corner's model in place of the corner's own (fast at slow, and
  slow at typical and at fast), as a session with several corners loaded
  would write it.

Run 029's models of both releases, written from their final databases, give
these figures. Slacks are in ns, a difference is abstract minus flat, and the
two releases' columns are equal at every corner.

=======  ======  ===========  ===========  ==========  ==========  ========================  ============
release  corner  setup flat   setup        hold flat   hold        largest difference        another
                              abstract                 abstract                              corner's
                                                                                             model
=======  ======  ===========  ===========  ==========  ==========  ========================  ============
1.0.1    slow    2.573        2.573        0.396       0.396       +0.002 (``sv_pos[4]``     fails, 256
                                                                   setup)                    problems
1.0.1    typ     3.306        3.305        0.201       0.201       +0.002 (``sv_pos[4]``     fails, 256
                                                                   setup)                    problems
1.0.1    fast    3.710        3.709        0.085       0.086       +0.002                    fails, 256
                                                                   (``sv_pos_valid`` setup)  problems
1.1      slow    2.573        2.573        0.396       0.396       +0.002 (``sv_pos[4]``     fails, 256
                                                                   setup)                    problems
1.1      typ     3.306        3.305        0.201       0.201       +0.002 (``sv_pos[4]``     fails, 256
                                                                   setup)                    problems
1.1      fast    3.710        3.709        0.085       0.086       +0.002                    fails, 256
                                                                   (``sv_pos_valid`` setup)  problems
=======  ======  ===========  ===========  ==========  ==========  ========================  ============

The slack columns give the worst port: ``rc_sample_a[19]`` in setup at every
corner, ``rc_head[0]`` in hold at slow and ``scan_in[5]`` in hold at typical and
fast. Every corner passes, and the lengthened budget fails by 0.099 ns in
setup and in hold at each of them. Another corner's model reads up to 8.6 ns
away from flat timing, which would hide misses in the SoC. ``scan_en`` and
``scan_mode`` are constant in func mode and have no path, and the resets have
no hold check.

Run 021's models (release 1.0) agreed with its flat timing within 0.001 ns at
every corner (run record Closing run, second part), and run 025's within
0.002 ns.

Run 021's own slow model, written without the arc corrections, fails the
same check with 207 problems: ``srst_n`` and ``rrst_n`` setup +1.002 and
+0.972 ns, ``ring_in_`` setup up to +0.588 ns, the other inputs +0.12 to
+0.18 ns in setup and hold, and the outputs up to -0.084 ns in setup and
+0.063 ns in hold.

The models of release 1.0 have falling-edge clock tree paths half a period
short, and negative (``sclk`` minimum -2.349 ns at slow), because that
correction measured the fall from the rising edge. The comparison does not
see them, since every register of the block is clocked on the rising edge.
Written again from run 021's database, the slow model gives 1.906 ns there,
and every other arc is unchanged in each model.

Release 1.1
===========

Release 1.1 flags every clamped position inconsistent: a merged value below 0
or of 2^32 or more gives ``sv_pos_consistent`` = 0 whatever ``|V_A - V_B|``
is, and ``COUNT_INCONSISTENT`` counts those positions too. ``ID`` reads
0x4352_4B02 (0x4352_4B01 in releases 1.0 and 1.0.1). Ports, pins, pin order,
outline, placement, clock tree, latency and every budget are release 1.0.1's
(*Creek-PSD interface*, section Position word).

It is a functional ECO on release 1.0.1's routed database: two cells in front
of ``u_position_calc.consistent_q`` take the existing clamp selects, and two
cells of the ring node's read data change for the ID; 4 cells added, 2
removed, none resized or moved, 20 nets rerouted (run 029). The figures that
moved from release 1.0.1 to release 1.1, both from run 029:

=======================================  ==================  ==================
figure                                   release 1.0.1       release 1.1
=======================================  ==================  ==================
setup, func, slow                        +0.159 ns           +0.158 ns
cell area                                526,080 um2         526,098 um2
placed cells                             40,826              40,828
wire length                              2,651,640 um        2,651,700 um
vias                                     270,169             270,179
power, workload, typical (sign-off)      36.57 mW            36.58 mW
rclk port registers about their mean,    0.132 / 0.099 /     0.132 / 0.099 /
slow / typ / fast (sign-off clocks)      0.079 ns            0.079 ns (0.13187,
                                         (0.13202, 0.09945,  0.09937, 0.07942)
                                         0.07946)
load, cells and SRAMs, typical           36.540 mW           36.541 mW
(power ratio)
cells, buffers and ties aside            31,688              31,876 (the
(sign-off size)                                              resynthesized
                                                             patched RTL)
=======================================  ==================  ==================

The changed registers' worst paths in the ECO (func mode, setup at slow, hold
at fast): ``consistent_q`` +0.567 / +0.569 ns, ``tab_wdata[8]`` +2.897 /
+0.638 ns, ``tab_wdata[9]`` +3.230 / +0.616 ns. Every other figure in this
document is the same for both releases at the precision given: slack in
every mode and corner apart from the line above, hold, clock insertion,
skew and gate arrival, the electrical worst cases, the IR drop, the idle to
load ratios, the pins and the abstract against flat timing. The timing models
of release 1.1 name other reference registers for some budgets (rclk at
typical ``u_ring_node.sticky[3]`` for ``u_ring_node.cons_limit[13]``, at fast
``u_ring_node.state[4]`` for ``u_ring_node.counts[32]``, sclk at slow
``...u_y_first.a[7]`` for ``a[4]``), each at the same arrival within 1 ps.

Spare cells
===========

From release 1.2 the block carries 33 clusters of spare gates for later
metal-only changes. The figures in this section are run 036's, the layout of
the repaired design that releases 1.2 and 1.2.1 would carry (run record
Layout of the repaired design, base and ECO databases); the rest of this
document is on run 029, releases 1.0.1 and 1.1.

Each cluster holds 19 cells: two ``sg13g2_inv_1``, two ``nand2_1``, two
``nor2_1``, ``nand3_1``, ``nor3_1``, ``and2_1``, ``or2_1``, ``a21oi_1``,
``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, two ``antennanp``, one
``tielo`` and one ``tiehi``. No cluster holds a flop, so a change that needs
a register cannot be made in metal alone. Cells are named
``spare_<column>_<row>_<type>_<k>``, where column and row count 110 um steps
from the core's lower-left corner, and each cluster's inputs are tied to its
own nets ``spare_<column>_<row>_lo`` and ``_hi``: first inputs (``A``,
``A1``, ``A0``, ``S``) and the diodes low, the others high. Outputs are open.
Every spare and tie net is dont_touch. A change clears that on the cells it
takes and lists them, as release 1.2.1 does in its change list.

Clusters by place, in um from the core's lower-left corner, with the cells
that release 1.2.1 took:

.. Generated by scripts/spare_table.tcl (make spare_table CONFIG=eco) from build/creek_eco/final/creek.odb of run 036.

=======  ======  ======  ===========  ===========  =============================================
cluster  x (um)  y (um)  extent (um)  region       cells used
=======  ======  ======  ===========  ===========  =============================================
1_3      109.9   328.9   29.8 x 7.6   front_end_a  none
3_3      329.8   327.0   27.8 x 18.9  front_end_a  none
5_3      546.7   330.8   34.6 x 18.9  front_end_a  none
7_3      769.2   334.5   25.4 x 18.9  centre       none
9_3      988.8   374.2   32.6 x 22.7  capture      none
11_3     1209.4  370.4   30.2 x 22.7  capture      none
13_3     1429.2  372.3   23.5 x 11.3  capture      none
15_3     1651.0  374.2   23.5 x 15.1  capture      none
1_5      138.7   540.5   25.0 x 15.1  always_on    none
3_5      331.0   550.0   27.4 x 18.9  front_end_a  none
5_5      550.1   551.9   25.0 x 15.1  front_end_a  none
7_5      775.4   544.3   62.9 x 37.8  centre       none
9_5      989.5   553.8   27.4 x 11.3  centre       none
11_5     1210.1  548.1   38.4 x 30.2  position     none
13_5     1431.6  550.0   28.3 x 18.9  position     none
15_5     1651.0  550.0   23.5 x 11.3  position     none
17_5     1865.5  551.9   23.5 x 15.1  -            none
4_6      424.3   631.3   25.9 x 15.1  nco          none
13_6     1467.1  646.4   29.3 x 30.2  position     and2_1_0, inv_1_0, nor2_1_0, tiehi_0, tielo_0
1_7      144.0   720.1   25.0 x 18.9  always_on    none
3_7      329.5   718.2   23.5 x 15.1  front_end_b  none
5_7      543.8   716.3   36.5 x 26.5  front_end_b  none
7_7      773.5   720.1   26.4 x 18.9  centre       none
9_7      990.2   718.2   22.1 x 7.6   centre       none
11_7     1209.4  718.2   26.4 x 15.1  position     none
13_7     1428.0  718.2   32.6 x 22.7  position     none
15_7     1665.1  771.1   22.1 x 7.6   ring         none
17_7     1866.7  769.2   33.6 x 18.9  ring         none
15_9     1664.4  992.2   23.5 x 11.3  ring         none
17_9     1869.1  990.4   24.0 x 15.1  ring         and2_1_0, inv_1_0, mux2_1_0, tiehi_0, tielo_0
16_10    1804.6  1137.8  24.5 x 7.6   ring         none
15_11    1665.1  1209.6  22.1 x 7.6   ring         none
17_11    1870.1  1209.6  22.1 x 7.6   ring         none
=======  ======  ======  ===========  ===========  =============================================

Release 1.2.1 takes the inverter, nor2 and and2 of cluster 13_6 for the
clamp flag, and the mux2, inverter and and2 of cluster 17_9 for the ID bits,
with the ties of both clusters; it cuts no cell. A spare of every type lies
within 190 um of every point of the standard-cell area outside the pin
channels in release 1.2, and within 257 um among the spares left in release
1.2.1 (floorplan check, run 036). The spares' power is leakage alone,
0.263 uW at slow.

Open items
==========

- Some sign-off figures pass with little room: the worst load at 295.9 of
  300 fF at slow (``place40008/X``, both releases), and setup +0.158 ns in
  func mode at slow in release 1.1.
- The clock tree paths of the timing models are not compared with the flat
  clock arrivals.
- The IR drop assumes feed points only at both ends of every TopMetal1
  stripe, because the SoC's TopMetal2 straps are not known. The block's share
  is recomputed once they are.
- The keep-out beyond the sclk trunk's reach leaves the south-east strip
  empty (*Creek-PSD specification*, section Trunk budget).
- The SRAM models for timing, power and simulation are the kit's, and every
  figure that rests on them is an estimate.
