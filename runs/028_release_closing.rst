==============================================
Closing run of releases 1.0.1 and 1.1
==============================================

This record covers the closing run of both releases, one ``make signoff`` that
builds the base flow and the release 1.1 ECO from an empty build folder and
signs both off, and the trial of the two-lane chain that came before it.

Every run used ``THREADS=8`` on a clean checkout with its own build folder,
on one machine with 15 cores and 47 GiB.

Runs
====

======  ========  =====================================================  =====================
run     commit    what                                                   result
======  ========  =====================================================  =====================
(none)  942525d   ``make signoff`` (base alone), empty build folder      stopped at the tree
                                                                         stage after 5 minutes
028     5f2a4f9   ``make signoff_eco``, the release 1.1 lane alone, on   chain works; sign-off
                  a copy of run 025's build folder                       stopped with 27 of 30
                                                                         checks passed
029     6aff125   ``make signoff``, clean checkout, empty build folder,  see `Run 029`_
                  nothing else on the machine
======  ========  =====================================================  =====================

The first line is a run of commit 942525d started at the beginning of the
session while the chain was written. It was stopped at the tree stage once
the chain was ready, so that the closing run could start on an idle machine;
nothing from it is used.

The chain
=========

Commit a10d4c3 makes ``make signoff`` build and sign off both configurations:

1. ``make final`` of the base flow.
2. Two lanes side by side. The release 1.1 lane runs at ``THREADS``: the
   patched synthesis (``eco_synth``), the ECO's stages (``make CONFIG=eco
   final``: ``eco_patch``, ``eco_route``, ``eco_final``), the views and the
   abstract against flat timing at three corners, ``signoff run
   signoff/creek_eco.toml --record --out build/signoff_eco``, and the own
   checks on the ECO database. The base lane runs at ``SIDE_THREADS`` (4):
   the views and abstract comparison, ``signoff run signoff/creek.toml
   --record --out build/signoff`` and the own checks on the base database.
3. ``make stage_hashes``, then one line a configuration with its steps
   passed and failed, both verdict lines and the elapsed time.

``CONFIG=eco`` points the targets at the patched copy's design description
and the ECO's folder. The base stages after synthesis have no rule in that
configuration, so no ECO target can rebuild them; a missing base database
stops make with its name. A base final stage that failed under the same
``make signoff`` stops the ECO's patch, which reports it. The own checks on
the ECO database are the base targets in that configuration: the reset
simulation of the patched synthesis, the floorplan check on the ECO's final
database (the base checks its placed database), the clock report on the
routed trunk, the scan shift of the ECO's final netlist through the base's
chains (the ECO adds no flop) and the power ratio with the patched bench.

Two script changes came with the chain. The floorplan check counted
TopMetal2 wires with a method that routed databases do not have, since it had
only read placed ones; it now decodes each net's wires. On a copy of run
025's final database with one TopMetal2 path added, it fails as it must
(``FAIL 1 shapes on TopMetal2, which belongs to the SoC``). The power ratio
read the bench from ``design.json`` whatever the configuration; it now takes
``DESIGN_JSON``, so release 1.1's ratio runs the patched bench.

``scripts/stage_hashes.sh`` lists every stage's database and netlist by the
first 16 hex digits of their SHA-256, and each database also as DEF, hashed
the same way (see `Trial 028`_ for why). On a folder holding a corrupt
database it reports ``def FAILED`` and exits 1.

``make -n signoff`` in an empty folder prints every step of both lanes and
the closing lines (8 steps base, 9 steps release 1.1), with the release 1.1
lane at ``-threads 8`` and the base lane at ``-threads 4``.

Trial 028
=========

``make signoff_eco THREADS=8`` on a copy of run 025's build folder, the base
stages up to date by content (``make final`` did nothing). Step times:

===============================================  ======
step                                             s
===============================================  ======
``eco_synth`` (synthesis 51 s)                   51
``CONFIG=eco final`` (patch 25, route 603,       644
final 16)
``CONFIG=eco views abstract_compare``            303
``CONFIG=eco signoff_run``                       stopped
===============================================  ======

The patched synthesis and the patch's database equal trial 027's by SHA-256
(0fa881cf62577482, 72a853f052fa3c58). The routed database differs from trial
027's as a file (c0d67dfc4c3d2f69 against 1195577cb50a377b, same size,
12 MB of 73 MB differing), while everything written from it is equal: the
DEF of the final stage, the changed paths' report, the timing summaries and
the router's report, and the SPEF apart from its date line. The router fills
the database's wire tables in thread order, so the stage list also hashes
each database's DEF; both trials' route stage gives 3f6830b7dd723c67 there.
The route stage's log of trial 028 was later overwritten by a mistake in a
copy of its folder that shared its files (hard links), so the log comparison
above is the one made before that (equal apart from times).

The views and abstract comparison of the ECO database read back clean; the
abstract agrees with flat timing within +0.002 ns at slow (setup at
``sv_pos[4]``), and both self-tests fail at each corner as they must.

The sign-off run started in the ECO's configuration and had passed 27 of
its 30 checks (all but ``drc``, ``lvs`` and ``goals``) when it was stopped,
14 minutes in, to start the closing run on
an idle machine. Its verdict therefore is not known from this trial; trial
027 gave SIGNOFF PASS on a database with the same DEF.

The own checks of the ECO configuration ran on a full copy of that folder
(``make CONFIG=eco THREADS=2 reset_sim check clock_route scan_sim
power_ratio``): reset simulation 160 of 160 samples on the netlist and the
RTL; floorplan check passed (utilization without buffers 52.4%); clock
report at slow and fast; scan shift through 9 chains, 2,569 flops, with both
self-tests failing as they must; power ratio 14.0% at each corner (11.7%
with the SRAMs).

CI of commit 5f2a4f9 on a clean clone with an empty HOME passed both lanes
(base 8 of 8, release 1.1 4 of 4).

Run 029
=======

``make signoff THREADS=8`` on a clean checkout of commit 6aff125 with an empty
build folder, started at 01:40:46 UTC with nothing else running on the
machine (the stopped sign-off of trial 028 ended a few seconds before).

Stage times
-----------

=======================  ======  ==========================================
stage                    s       setup slow / hold fast after the stage (ns)
=======================  ======  ==========================================
synthesis                39
floorplan                5
scan                     1
grid                     7
global place             118
scan stitch              8
repair                   12
place                    30
tree                     115     +0.392 / +0.078
global route             225     +0.238 / +0.074 (RSZ-0062 at the 0.3 ns
                                 target)
detailed route           1,140   -0.325 / +0.025, 0 router violations
antenna                  1,541   -0.230 / +0.035
first ECO round          1,242   +0.096 / +0.071
second ECO round         1,143   +0.159 / +0.071
last ECO round           1,383   +0.159 / +0.071 (electrical)
final                    12
base to final            7,026
=======================  ======  ==========================================

After the base final stage the two lanes ran side by side (log lines of
``build/signoff_base.log`` and ``build/signoff_eco.log``):

=================================================  ======  =================================================  ======
release 1.1 lane (8 threads)                       s       base lane (4 threads)                              s
=================================================  ======  =================================================  ======
patched synthesis                                  52      views and abstract comparison                      380
ECO stages: patch 22, route 720, final 13          755     ``signoff run signoff/creek.toml --record``        2,025
views and abstract comparison                      347     reset simulation                                   11
``signoff run signoff/creek_eco.toml --record``    2,239   floorplan check (placed database)                  12
reset simulation                                   9       clock report, slow and fast                        95
floorplan check (final database)                   29      scan shift                                         137
clock report, slow and fast                        81      power ratio                                        448
scan shift                                         124
power ratio                                        388
lane                                               4,024   lane                                               3,108
=================================================  ======  =================================================  ======

The whole ``make signoff`` took 11,068 s (3 h 4 min): 7,026 s to the base
final database, 4,024 s in the release 1.1 lane on the critical path, and
the stage list. Its last lines:

::

    base (release 1.0.1): 8 passed, 0 failed
    eco (release 1.1): 9 passed, 0 failed
    base verdict: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    eco verdict: SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 11068 s

Against run 024 (12,300 s on a machine shared with a second run, the ECO
trials and CI), detailed routing took 1,140 s for 2,148, the antenna stage
1,541 s for 3,072 and the three ECO rounds 3,768 s for 3,889.

Stage outputs
-------------

``build/stage_hashes.txt`` of run 029 against the stage lists of run 024
(commit 5e9503e, empty build folder) and run 025 (commit e8666b8, run 024's
folder from the last ECO round on), both taken from their build folders with
the same script. Every stage from synthesis to the second ECO round has the
same inputs in all three (the commits after 5e9503e change none of those
stages' files), and the last ECO round and final stage have run 025's.

=====================  =========================  =========================  =========================
stage                  run 029 file / DEF         run 024                    run 025
=====================  =========================  =========================  =========================
synthesis netlist      d1a4200cdc62ca1d           equal                      equal (copied from 024)
floorplan              fca4268ac6f1face           equal                      equal (copied from 024)
scan                   7c566c3b53fb44e8           equal                      equal (copied from 024)
grid                   ad8377afc85fe873           equal                      equal (copied from 024)
global place           c15b85382453b60f           equal                      equal (copied from 024)
scan stitch            9830b51c4804427a           equal                      equal (copied from 024)
repair                 51e41a4f60fd500a           equal                      equal (copied from 024)
place                  9ccdf602f0fd8e21           equal                      equal (copied from 024)
tree                   425bdf192ec6d673           equal                      equal (copied from 024)
global route           6575b8c308854c06           equal                      equal (copied from 024)
detailed route         36ed65d9cb3f1e67           equal                      equal (copied from 024)
antenna                4affb6d609ff408c           equal                      equal (copied from 024)
first ECO round        852c05968caa538f           equal                      equal (copied from 024)
second ECO round       3da373fae7c5cf0d           equal                      equal (copied from 024)
last ECO round         83711748509cd81d /         differs (1)                equal
                       DEF 48b3980ec6a96559
final database         83711748509cd81d           differs (1)                equal
final netlist          c890aa9e3bdd8545           differs (2)                equal
=====================  =========================  =========================  =========================

(1) run 024's last round is commit 5e9503e's, before the fix of commit
e8666b8: 1350bd2119035031. (2) f593cd2e4f2cdb4b.

Release 1.1 against trial 027 (ECO on run 025's database, same ECO files):

=====================  =========================  ================================================
stage                  run 029 file / DEF         trial 027
=====================  =========================  ================================================
patched synthesis      0fa881cf62577482           equal
patch                  72a853f052fa3c58 /         equal
                       DEF 5fdc8ee9561bd876
route                  d574663005b7d5e3 /         file differs (1195577cb50a377b; trial 028:
                       DEF 3f6830b7dd723c67       c0d67dfc4c3d2f69), DEF equal
final netlist          4775e44f871d4021           equal
=====================  =========================  ================================================

Run 029's databases equal run 024's byte for byte at every stage from
synthesis to the second ECO round, and run 025's at the last ECO round and
the final stage. Detailed routing, the antenna rounds and the three ECO rounds
therefore repeat from an empty build folder at eight threads, which runs 024
and 024r had shown only to global route. Every database of run 029 also
equals run 024's or run 025's as DEF.

The release 1.1 stages use the ECO files of trial 027 on the same base
database. The patched synthesis, the patch and the final netlist are equal
by SHA-256. The ECO's routed database differs as a file in each of three
runs (trials 027 and 028 and run 029) while its DEF, the final stage's DEF
file, the changed paths' report, the timing summaries and the router's report
are equal in all three: the route stage repeats in layout, connectivity and
timing, and the database's internal order does not. The base stages repeat
even as files; the ECO's incremental route is the only stage seen to differ
this way.

Sign-off
--------

Both sign-off runs read the databases of this run (``build/signoff`` and
``build/signoff_eco``):

::

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Slack per mode and corner, extracted, in ns (``scripts/report_figures.py`` on
both ``report.json`` files). TNS is 0 in every mode and corner of both, since
no endpoint has negative slack.

===========================  =========================  =========================
figure                       release 1.0.1 (base)       release 1.1 (ECO)
===========================  =========================  =========================
setup func slow/typ/fast     +0.159 / +3.306 / +3.710   +0.158 / +3.306 / +3.710
hold func slow/typ/fast      +0.246 / +0.142 / +0.053   +0.246 / +0.142 / +0.053
setup shift slow/typ/fast    +0.688 / +3.869 / +5.572   +0.688 / +3.869 / +5.572
hold shift slow/typ/fast     +0.246 / +0.142 / +0.053   +0.246 / +0.142 / +0.053
clock-pin slew, typical      94.17 ps                   94.17 ps
worst load, slow             295.9 of 300 fF            295.9 of 300 fF
                             (``place40008/X``)         (``place40008/X``)
worst SRAM input slew, slow  0.502 of 0.595 ns          0.502 of 0.595 ns
                             (capture B ``A_DIN[53]``)  (same pin)
cell area                    526,080 um2                526,098 um2
placed cells                 40,826                     40,828
cells, buffers and ties      31,688                     31,876
aside (sign-off size)
power, workload, typical     36.57 mW                   36.58 mW
IR drop VDD / VSS            0.359% / 0.352%            0.359% / 0.352%
position latency             21 cycles                  21 cycles
mutants, default draw        29 of 30, 16 of 20         29 of 30, 16 of 20
coverage, lines / branches   100% / 100%                100% / 100%
===========================  =========================  =========================

Every figure above equals run 025's for the base and trial 027's for the ECO.
Sign-off's size counts the synthesized netlist, which for release 1.1 is
the resynthesized patched RTL (the reference for equivalence), so it moves by
more than the ECO's four cells (31,876 against 31,688). The mutant draw of
release 1.1 runs on the patched RTL: 29 of 30 with 2 proved equivalent and 2
set aside, against 3 and 1 on the base.

The ECO
-------

Cells added 4, removed 2, resized 0, moved 0; nets rerouted 20. The route
stage dropped the wires of 311 nets, the 13 patched nets with the port and
trunk nets (run record ECO trial for release 1.1), and routed them again;
sign-off counts 20 nets whose routes differ from the base's. Frozen
7 of 7 (ports, pins, pin order, outline, placement, clock tree, listed
exceptions). Goals: cells moved 0 (at most 0), cells added 4 (at most 4),
nets rerouted 20 (at most 50), latency 21 cycles (21 to 21).

=============================================  =======================================  ==========
cell                                           master                                   change
=============================================  =======================================  ==========
``u_position_calc.eco_clamp_nor``              ``sg13g2_nor3_1``                        added
``u_position_calc.eco_flag_and``               ``sg13g2_and2_1``                        added
``u_ring_node.cell_1126``                      ``sg13g2_nand2_1``                       removed
``u_ring_node.eco_id_bit1``                    ``sg13g2_o21ai_1``                       added
``u_ring_node.cell_1141``                      ``sg13g2_a21oi_1``                       removed
``u_ring_node.eco_id_bit0``                    ``sg13g2_nand2_1``                       added
=============================================  =======================================  ==========

The changed paths (``creek_eco/route/paths.rpt``, func mode, setup at slow
and hold at fast, extracted in the ECO's route stage):

=================================  ========================================  ===========  ==========
endpoint                           worst start                               setup slow   hold fast
=================================  ========================================  ===========  ==========
``u_position_calc.consistent_q``   ``value_q[5]`` / ``value_a_q[35]``        +0.567       +0.569
``u_ring_node.tab_wdata[8]``       ``u_capture_store.read_data[32]`` /       +2.897       +0.638
                                   ``counts[48]``
``u_ring_node.tab_wdata[9]``       ``u_capture_store.read_data[33]`` /       +3.230       +0.616
                                   ``counts[1]``
=================================  ========================================  ===========  ==========

Own checks
----------

Both databases pass every own check:

========================  ============================================  ============================================
check                     release 1.0.1                                 release 1.1
========================  ============================================  ============================================
reset simulation          netlist and RTL, 160 samples each             patched netlist and RTL, 160 samples each
floorplan check           passed on the placed database                 passed on the final database (placed
                          (utilization without buffers 52.4%)           utilization 55.5%, without buffers 52.4%)
clock report              see below                                     equal to the base
scan shift                9 chains, 2,569 flops; both self-tests fail   9 chains, 2,569 flops; both self-tests fail
                          as they must                                  as they must
power ratio               14.0% at slow, typ and fast (11.7% with       14.0% at slow, typ and fast (11.7% with
                          the SRAMs)                                    the SRAMs)
========================  ============================================  ============================================

Clock report on the routed trunk, extracted, both databases equal (ns):

=========  ========================  ========================
region     slow, min to max (skew)   fast, min to max (skew)
=========  ========================  ========================
always-on  2.305 to 2.430 (0.124)    0.984 to 1.043 (0.059)
BE         2.096 to 2.403 (0.307)    0.908 to 1.056 (0.148)
CAP        2.018 to 2.373 (0.354)    0.897 to 1.026 (0.130)
FE-A       2.071 to 2.390 (0.319)    0.913 to 1.027 (0.113)
FE-B       2.277 to 2.421 (0.144)    0.973 to 1.024 (0.051)
all        2.018 to 2.430 (0.411)    0.897 to 1.056 (0.159)
=========  ========================  ========================

Gate arrival 0.149 to 0.150 ns at slow and 0.066 ns at fast; port registers
about their mean -0.032 to +0.040 ns (west) and -0.026 to +0.023 ns (east)
at slow.

Views and abstract
------------------

Both releases' views (GDS, LEF, Liberty at slow, typical and fast, netlist
and LVS netlist, SPEF per corner, SDC for func and shift, pin order) were
written and read back clean inside the run; the two pin-order views are
equal. Abstract against flat timing, largest difference per corner (limit
50 ps; both self-tests fail at every corner as they must):

======  ====================================  ====================================
corner  release 1.0.1                         release 1.1
======  ====================================  ====================================
slow    +0.002 ns (``sv_pos[4]`` setup)       +0.002 ns (``sv_pos[4]`` setup)
typ     +0.002 ns (``sv_pos[4]`` setup)       +0.002 ns (``sv_pos[4]`` setup)
fast    +0.002 ns (``sv_pos_valid`` setup)    +0.002 ns (``sv_pos_valid`` setup)
======  ====================================  ====================================

Excerpts
--------

``runs/029_excerpts.txt`` holds the last lines of the run, each sign-off
run's check lines and the stage list as the run wrote them.

Picture
-------

``runs/029_release_1_1.png`` is release 1.1's final database
(``make CONFIG=eco image_final`` on run 029's folder after the run).

What is open
------------

- The drop from global route (+0.238 ns) to detailed route (-0.325 ns) on
  the capture read select stays; the ECO rounds close it.
- The worst load is 295.9 of 300 fF at slow.
- The timing models' clock tree paths are not compared with flat clock
  arrivals.
- The sign-off run of trial 028 was stopped before its verdict; the chain's
  sign-off step is shown by run 029 itself.

