=============
Closure runs
=============

Runs 013 to 015 take the frozen RTL of commit c6ea891 on the frozen outline
(core 2,015.04 x 1,262.52 um) toward sign-off. Run 013 moves the ring node into
its north-east corner and finds the cause of run 012's antenna-stage failure.
Runs 014 and 015 try a trunk that reaches the whole core. All ran at
``CORDIC_ITERATIONS`` = 10; placement and global route on four threads
(runs 013) or six (runs 014 and 015), detailed route on eight.

Ring node corner
================

``ring_node`` and ``u_rrst_sync`` hold only rclk flops, so the sclk reach does
not bind them. Three ways of placing them in the north-east corner were run:

.. csv-table::
   :header: "Attempt", "Corner", "Result"
   :widths: 26, 26, 48

   "placement region (fence)", "x 1,641 to W, top 200 um", "global placement stopped with RSZ-2008 in its timing-driven repair; the region never spread"
   "own blockage, cells moved in after global placement", "x 1,641 to W, top 200 um", "placed, but global route did not converge (2,619 overflow after three rounds)"
   "the same", "x 1,641 to W, y 733 to H", "global route with no overflow, setup -0.001 ns at slow, hold +0.079 ns at fast"

The placer's log gave the cause of the first failure. It charged the region
with the area of every blockage in the core (638,772 um2 of fixed area in a
region of 74,812 um2), so the region's target density came out negative:

::

   [INFO GPL-0017] Fixed instances area:       638772.221 um^2
   [INFO GPL-0019] Utilization:                    -5.315 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0500.

The corner is therefore held empty by a blockage of its own through global
placement, and the ring cells move into it by rank in x and in y once the
placer is done. With only the top 200 um, the congestion report placed most of
the overflow over the slope table (x 1,000 to 1,600 um, y 700 to 1,000 um), on
repair-buffer chains and on the tables' read data that had to pass the corner
to reach the logic south of the pair. Running the corner down the north pair's
east side lets those nets leave it southward without crossing a macro. The
floorplan check then finds all 1,571 ring cells in the corner, and it fails on
run 012's placement, where none are.

Antenna stage
=============

The cause of run 012's failure was found in the database. Before the stage,
the ``sclk`` port net runs on Metal3 from the pin's access point (0.48,
642.6 um) to x = 20.64 um and drops there to the root buffer's input. After the
stage's detailed route it runs on Metal2 from the same point, and no via joins
the Metal3 pin to it, so the port is cut from its net and the extractor finds
neither end. The repair itself does not cause it: the port pin, its access
point, the root buffer's location (10.08, 642.6 um) and the net's three guides
are unchanged after the diodes go in and the cells are legalized. The router
does, when it starts from a routed database:

.. csv-table::
   :header: "Probe, from the repaired database", "First-pass markers", "``sclk`` port net"
   :widths: 46, 18, 36

   "old wires kept (the stage as in run 012)", "3,349", "Metal2 from the pin, no via (cut)"
   "old wires kept, non-default rule taken off the net", "3,349", "the same"
   "every signal wire dropped, routed from the guides", "10,794", "not finished (stopped once the next probe passed)"
   "only the ``sclk`` port net's wire dropped", "3,349", "Metal3 from the pin to x = 20.64 um, whole"

Extraction of the first probe's database warns on ``sclk`` alone, and of the
last probe's on no net:

::

   [WARNING ODB-0395] cannot order sclk
   [WARNING RCX-0114] Net 30818 sclk does not start from an iterm or a bterm.

The antenna stage and the ECO therefore drop the wires of every net on a block
port, together with the nets whose cells changed, before they route again. The
last probe ended with no router violation after six passes (37 minutes on four
threads, beside other runs) but left 18 antenna nets, at cumulative ratios of
203 to 336 against 200: the routes that follow a repair differ a little from
the ones that the diodes were chosen on. The stage now repairs with a ratio
margin of 30 instead of 10, and in rounds, each in a session of its own and
each ending with a detailed route, until no antenna net is left (three rounds
at most). A second repair in the router's own session had stopped with
GRT-0232 in run 012, which is why every round has a session of its own.

On run 013 the rounds went as follows (six threads, beside other runs):

.. csv-table::
   :header: "Round", "Antenna nets before", "After", "Router", "Note"
   :widths: 10, 16, 10, 24, 40

   "1", "244", "11", "0 violations", "changed nets and port nets routed again"
   "2", "11", "stopped", "DRT-0206", "28 trunk and rib nets kept from round 1 had unvisited pins"
   "2, again", "11", "3", "0 violations", "nets with a non-default rule routed afresh too"

::

   Error: rib_be_13_1_out 2 pin not visited #guides = 21
   Error: trunk_fe_a_1_out 4 pin not visited #guides = 52
   [ERROR DRT-0206] checkConnectivity error.

The three nets left after the second round were ribs into padding buffers, at
ratios of 200.4, 281 and 338: once they are routed afresh, every round lays
some rib on one layer for hundreds of microns at double width. The tree stage
therefore puts an antenna diode beside every load of a trunk or rib net
before any routing (125 diodes on run 013's placement, setup +0.437 ns and
hold +0.071 ns after the tree, all clock limits met).

A failed stage now keeps its database under its own name
(``antenna/repaired.odb``, ``eco/routed.odb``), which make does not delete, and
copies it to the stage's result only once its checks pass.

Trunk reach
===========

Runs 014 and 015 are described in the plan's Trunk budget section. Run 014
opened the whole core: its tree met every limit, but placement spread east and
setup at global route fell to -1.046 ns, so the keep-out stays. Run 015 kept
the keep-out and changed only the tree (no obstruction handling, repeaters
every 200 um, target 2.35 ns), and its figures at global route beat run 012's:

.. csv-table::
   :header: "Figure", "Run 012", "Run 014", "Run 015"
   :widths: 40, 20, 20, 20

   "sclk insertion after the tree, slow (ns)", "2.173 to 2.559", "2.083 to 2.389", "2.072 to 2.400"
   "skew after the tree, slow / fast (ns)", "0.386 / 0.209", "0.306 / 0.237", "0.328 / 0.191"
   "setup after the tree, slow (ns)", "+0.479", "-0.493", "+0.454"
   "setup at global route, slow (ns)", "+0.024", "-1.046", "+0.057"
   "hold at global route, fast (ns)", "+0.083", "+0.088", "+0.100"
   "overflow", "0", "0", "0"

Run 014 first built an inverter trunk. ``scripts/clock_report.tcl`` follows
buffer outputs only and stopped on it, so that tree was dropped. On run 014's
routes one CAP tap reached 2.845 ns at slow, because its local tree crossed the
upper capture macro to a register within 14 um of the macro's top edge, where
the tap zones do not separate it. That gap in the zoning is open.
