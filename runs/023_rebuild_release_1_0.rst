========================
Rebuild of release 1.0
========================

Release 1.0 rests on run 021. Its commit (c87c1d1) was rebuilt as an
integrator would rebuild it: ``make signoff THREADS=8`` on a clean checkout,
with an empty build folder, on a second machine of the same kind (15 cores,
48 GB) with nothing else running. The rebuild did not reach a final database.
This record gives its failure, the cause and the fixes. The runs that show
the fixes are in the record Repeatable closing run.

Failure
=======

Synthesis to detailed route took 2,127 s and the antenna stage about
2,650 s. The antenna stage stopped on one router violation::

    Error: antenna.tcl, 73 antenna: 1 router violations, see build/creek/antenna/route_drc.rpt
    violation type: Short
        srcs: net:VDD net:offset_entry\[4\]
        bbox = (1098.0400, 972.8200) - (1098.2400, 974.8200) on Layer Metal5

``make views`` and ``make scan_sim`` each ran the failed antenna stage again
on the same detailed-routed database, about 45 minutes each time, and gave
the same summary. The sign-off then had no final database
(``error run: files.odb: there is no file build/creek/final/creek.odb``)::

    SIGNOFF FAIL creek (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================  =========================
stage                                  run 021                rebuild of c87c1d1
=====================================  =====================  =========================
tree, setup slow (estimate) / hold     +0.316 / +0.075        +0.317 / +0.075
global route, setup slow / hold fast   +0.076 / +0.100        -0.090 / +0.089
detailed route, setup slow (TNS)       -0.374 (-1.646)        -0.530 (-2.774)
detailed route, router violations      1                      1
antenna stage, setup slow (TNS)        -0.408 (-1.481)        -0.620 (-2.587)
antenna stage, router violations       0                      1 (stage fails)
=====================================  =====================  =========================

At global route the rebuild's repair left one endpoint short of its margin
(RSZ-0062, ``u_correlator_a.cos_sum_q[14]``).

Where the runs part
===================

The rebuild's stage outputs, compared with run 021's build folder by the
SHA-256 of each file:

==============  ====================  ====================
stage           run 021               rebuild
==============  ====================  ====================
synthesis       d1a4200cdc62ca1d      d1a4200cdc62ca1d
floorplan       fca4268ac6f1face      fca4268ac6f1face
scan            7c566c3b53fb44e8      7c566c3b53fb44e8
grid            d961bcc522afc2e0      d961bcc522afc2e0
global place    42f45960c21cf01e      42f45960c21cf01e
scan stitch     458e7fc7e4bf2850      458e7fc7e4bf2850
repair          41bb777117ae78ca      41bb777117ae78ca
place           eb6d6cbb520404a3      eb6d6cbb520404a3
tree            1c9ae57907980339      bacaaf66fcceec86
global route    45603dfdcb060f7e      0e6452ed49a01574
==============  ====================  ====================

Everything up to the placed database is equal on both machines, so a
database holds nothing that changes from run to run by itself. The tree
stage is the first that differs.

We ran the tree stage twice more on run 021's placed database, side by side
at eight threads on one machine. The logs agree line by line, and the
databases have the same size (22,879,721 bytes) but differ in 65 bytes.
Written out as DEF, they differ only here::

    <     - trunk_diode_0 sg13g2_antennanp + PLACED ( 908160 332640 ) S ;
    <     - trunk_diode_1 sg13g2_antennanp + PLACED ( 48000 650160 ) FS ;
    >     - trunk_diode_0 sg13g2_antennanp + PLACED ( 48000 650160 ) FS ;
    >     - trunk_diode_1 sg13g2_antennanp + PLACED ( 50880 627480 ) S ;

and in the two nets on each of the three diodes. The tree script collected
the trunk nets as database handles and took them through
``lsort -unique`` before it put a diode at each load. A handle's text holds
its memory address, which differs from run to run, so the diodes were made
in a different order. Every later stage takes cells in the order that the
database holds them, so global route, its repair and the detailed router
made other choices from there. A third run of the stage at one thread
differed already at the tree's legalization (legalized HPWL 2,311,062.0 um
against 2,311,072.8 um), so the thread count is part of the result too.

The fix keeps the trunk nets by name in the order they are built. A search
of every flow script for ``lsort``, ``dict`` and ``array`` keys found no
other ordering of handles.

Short at the SLOPE table
========================

Run 021's own detailed route had ended with one short at the same place,
``scan_hop_34_net`` against the VDD stripe at y = 972.82 to 974.82 um on
Metal5 (x = 1,009 um), which its antenna rounds happened to route away.
The stripe is the outermost Metal5 stripe of the SLOPE table (MX, north edge
at y = 974.09 um), and it overhangs the macro edge by 0.73 um into the pin
channel. The macro blocks Metal1 to Metal4, so Metal5 between its stripes can
be reached only from the macro's east and west ends. The gcell row across
the macro edge offers Metal5 capacity that lies partly above the macro, and a
global route that uses it leaves the detailed router a wire from the channel
that must cross the edge stripe. ``offset_entry[4]`` runs from its register in
the channel (x = 1,331, y = 991 um) to ``position_calc`` south of the table
(x = 1,328, y = 713 um); in run 021 it went round the table's east end
(1,221 um of wire), and in the rebuild it tried the channel edge.

The grid stage now blocks Metal5 over every macro from its north and south
edges to the second stripe inside them (plan, section Power grid). A stage
that ends with a router violation first drops the wires of the signal nets
in the router's report and routes them again, in two sessions at most,
before it fails (plan, section Routing). On run 021's detailed-routed
database this mend routed ``scan_hop_34_net`` again and left no violation
(one session, 12 minutes at eight threads).

A step that fails in a ``make signoff`` writes the run's identifier next to
its log, and a later target of the same run reports the failure instead of
running the step again.

Margins
=======

The runs above moved by 0.17 ns at global route and by 0.21 ns after the
antenna rounds from a change in the names of three cells. The global-route
repair now takes 0.3 ns of setup margin (was 0.1), the ECO rounds 0.1 ns of
setup and 0.05 ns of hold margin (were 0.03 and 0.03), and a clock buffer
whose sink reads over 160 ps at slow (was 180) takes the next size.
