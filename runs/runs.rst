==============
Creek-PSD runs
==============

Runs 001, 002 and 004 are at ``CORDIC_ITERATIONS`` = 12, runs 003 to 009 at 10. Timing is at the
slow corner (1.08 V, 125 C) with placement parasitics and ideal clocks at the
planned insertion, before the clock tree and before any timing repair. Hold is
therefore not meaningful yet. Overflow is the global placer's final density
overflow and, where a trial global route was made, its total overflow. Cell area
is the placed standard-cell area without the macros.

.. csv-table::
   :header: "Run", "Stage reached", "WNS func / shift (ns)", "TNS func / shift (ns)", "Hold WNS (ns)", "Overflow", "DRC count", "Cell area (um2)"
   :widths: 18, 14, 14, 14, 10, 14, 8, 10

   "001_first_placement", "detailed placement", "-0.27 / not measured", "-3.74 / not measured", "-0.60", "not measured", "not routed", "476,218"
   "002_clock_reach", "detailed placement", "-0.388 / +1.322", "-3.197 / 0.000", "-0.698", "placer 0.231, trial route 129", "not routed", "475,456"
   "003_placement_n10", "detailed placement", "-0.119 / +1.350", "-0.332 / 0.000", "-0.702", "not measured", "not routed", "462,792"
   "004_first_clock_tree", "first detailed-route pass (stopped)", "-1.619 at global route (+0.065 after the tree)", "-32.2 at global route", "-0.280 slow, -0.199 fast", "28,783 (global route)", "83,902 after one pass", "505,409"
   "005_routable_floorplan", "global route", "-0.220 placed, -0.625 at global route", "-1.053 placed, -21.47 at global route", "+0.076 after the tree, -0.062 at global route", "54 (global route)", "not routed", "not measured"
   "007 (trial)", "global route", "-0.068 at global route", "-0.163 at global route", "+0.056 fast", "18 (global route)", "not routed", "not measured"
   "008 (trial)", "global route", "-0.104 at global route", "-0.214 at global route", "+0.050 fast", "125 (global route)", "not routed", "not measured"
   "009_first_routed_layout", "GDS, whole sign-off", "-0.169 extracted (shift met)", "-0.254 extracted", "+0.003 fast, extracted", "0 (global route)", "0 (router and sign-off)", "see record"
   "010, 011 (stopped)", "global route", "not kept", "not kept", "not kept", "0 (global route)", "not routed", "not measured"
   "012_closure_fixes", "detailed route, antenna stage failed", "+0.024 at global route", "0 at global route", "+0.083 fast, at global route", "0 (global route)", "0 (router)", "not measured"
   "013_closure_runs", "antenna stage (second round)", "-0.001 at global route, -0.681 extracted after detailed route", "-0.001 at global route, -13.732 extracted", "+0.079 fast at global route, +0.026 extracted", "0 (global route)", "0 (router)", "not measured"
   "014 (trial)", "global route", "-1.046 at global route", "-4.706 at global route", "+0.088 fast", "0 (global route)", "not routed", "not measured"
   "015 (trial)", "global route", "+0.057 at global route", "0 at global route", "+0.100 fast", "0 (global route)", "not routed", "not measured"
   "016_closing_run", "GDS, whole sign-off (electrical and clocks fail)", "+0.190 / +0.981 extracted", "0 / 0", "+0.046 fast", "0 (global route)", "0 (router and sign-off)", "517,427"
   "017 (closing run)", "GDS, whole sign-off (slack and electrical fail)", "-0.098 / +0.074 extracted", "-0.406 / 0", "+0.031 fast", "0 (global route)", "0 (router and sign-off)", "519,018"
   "018 (closing run)", "GDS, whole sign-off (electrical fails)", "+0.132 / +0.432 extracted", "0 / 0", "+0.035 fast", "0 (global route)", "0 (router and sign-off)", "519,214"
   "019 (closing run)", "GDS, whole sign-off (electrical fails on one macro)", "+0.139 / +0.432 extracted", "0 / 0", "+0.035 fast", "0 (global route)", "0 (router and sign-off)", "520,606"
   "020a (trial)", "global route", "+0.013 at global route", "0 at global route", "+0.101 fast", "0 (global route)", "not routed", "not measured"
   "020b (trial, stopped)", "global route, 5 iterations", "not reached", "not reached", "not reached", "218 (global route)", "not routed", "not measured"
   "020c (trial, stopped)", "global route repair", "-1.352 before repair, -0.495 in repair", "not kept", "not reached", "not reached", "not routed", "not measured"
   "020d (trial)", "global route", "+0.103 at global route", "0 at global route", "+0.099 fast", "0 (global route)", "not routed", "not measured"
   "021 (closing run)", "GDS, whole sign-off (SIGNOFF PASS)", "+0.051 / +0.042 extracted", "0 / 0", "+0.049 fast", "0 (global route)", "0 (router and sign-off)", "523,429"
   "022 (ECO trial)", "GDS of the release 1.1 ECO on run 021's final database, sign-off groups (bench fails on the ID revision)", "+0.027 / +0.041 extracted", "0 / 0", "+0.049 fast", "not measured", "0 (router and sign-off)", "523,450"
   "023 (rebuild of release 1.0, second machine)", "antenna stage fails on one router violation; sign-off without a final database", "-0.620 after the antenna rounds (-0.090 at global route)", "-2.587 / not reached", "+0.029 fast", "0 (global route)", "1 router violation", "not measured"
   "024 (closing run, empty folder)", "GDS, whole sign-off (clocks fail on one pin)", "+0.159 / +0.694 extracted", "0 / 0", "+0.053 fast", "0 (global route)", "0 (router and sign-off)", "526,045"
   "024r (repeat to global route)", "global route, equal to run 024 at every stage", "+0.238 at global route", "0 at global route", "+0.074 fast", "0 (global route)", "not routed", "not measured"
   "024h (global-route margin 0.1 ns)", "GDS, sign-off stopped in DRC (clocks fail on the same pin)", "+0.084 / +0.720 (flow's extraction)", "0 / 0", "+0.062 fast", "0 (global route)", "0 (router)", "not measured"
   "025 (restart from the last ECO round)", "GDS, whole sign-off (SIGNOFF PASS)", "+0.159 / +0.688 extracted", "0 / 0", "+0.053 fast", "0 (global route)", "0 (router and sign-off)", "526,080"
   "026 (ECO trial on run 024)", "GDS of the release 1.1 ECO, whole creek_eco sign-off (clocks fail on run 024's pin)", "+0.151 / +0.698 extracted", "0 / 0", "+0.053 fast", "not measured", "0 (router and sign-off)", "526,064"
   "027 (ECO trial on run 025)", "GDS of the release 1.1 ECO, whole creek_eco sign-off (SIGNOFF PASS)", "+0.158 / +0.688 extracted", "0 / 0", "+0.053 fast", "not measured", "0 (router and sign-off)", "526,098"
   "028 (chain trial on run 025)", "release 1.1 lane of make signoff: ECO stages, views, abstract comparison; sign-off stopped with 27 of 30 checks passed", "+0.158 at the ECO's route stage", "0 at the route stage", "+0.053 fast", "not measured", "0 (router)", "not measured"
   "029 (closing run, empty folder, releases 1.0.1 and 1.1)", "GDS of the base and of the ECO, whole sign-off of both (SIGNOFF PASS, SIGNOFF PASS)", "+0.159 / +0.688 extracted (ECO +0.158 / +0.688)", "0 / 0", "+0.053 fast", "0 (global route)", "0 (router and sign-off)", "526,080 (ECO 526,098)"
   "030 (trial, spares)", "GDS of release 1.2 with spares alone, base sign-off without --record (record fails, 29 pass); release 1.2.1 stages and sign-off groups on a copy", "+0.138 extracted (ECO +0.138)", "0 / 0", "+0.055 fast", "0 (global route)", "0 (router and sign-off)", "531,400 (report: 5.3139e5)"
   "031 (trial, empty folder, releases 1.2 and 1.2.1)", "GDS of both, whole sign-off (SIGNOFF FAIL for both on one SRAM input slew)", "+0.294 / +0.983 extracted (ECO +0.297)", "0 / 0", "+0.020 fast", "0 (global route)", "0 (router and sign-off)", "525,305"
   "031e (run 031 from the electrical round)", "GDS, sign-off groups electrical, slack, clocks, routing, antenna, placement pass", "+0.293 extracted", "0", "+0.020 fast", "not rerun", "0 (router and sign-off)", "525,400 (report: 5.2536e5)"
   "033 (trial, run 031 from the place stage)", "GDS of release 1.2, sign-off groups electrical, slack, clocks, routing, antenna, placement pass", "+0.276 extracted", "0", "+0.071", "0 (global route)", "0 (router and sign-off)", "526,700 (report: 5.2671e5)"
   "034 (repaired RTL, empty folder on c825cce, signed off on 2c72fba)", "GDS of the base and ECO databases, SIGNOFF PASS for both", "+0.064 / +1.374 extracted (base)", "0 / 0", "+0.073 fast", "0 (global route)", "0 (router and sign-off)", "523,754"
   "035 (acknowledge cleared by the sclk reset, empty folder on 4215e4a)", "GDS of the base database, SIGNOFF PASS; floorplan check failed (sclk reach, one spare in a channel exit); release 1.1's patch stopped", "+0.243 / +0.397 extracted (base)", "0 / 0", "+0.066 fast", "0 (global route)", "0 (router and sign-off)", "524,507"
   "036 (floorplan fixes and the patch for the inverted select, empty folder on 69a761a, ECO patch of 08108c4)", "GDS of the base and ECO databases, SIGNOFF PASS for both, own checks passing on both", "+0.273 / +0.128 extracted (base)", "0 / 0", "+0.059 fast", "0 (global route)", "0 (router and sign-off)", "525,267"
   "037 (the layout of run 036 rebuilt on e4da407, empty folder)", "GDS of the base database; antenna check of the GDS FAILED (250.1 and 200.5 at Metal4); lanes stopped", "+0.273 (flow's extraction, eco_electrical)", "", "", "", "", ""
   "038 (SRAM antenna diodes and trunk diodes on their nets, empty folder, global route on from 4535eb3)", "GDS of the base and ECO databases, SIGNOFF PASS for both, own checks and the antenna check of both GDS passing", "+0.119 / +0.345 extracted (base)", "0 / 0", "+0.045 fast", "0 (global route)", "0 (router and sign-off)", "528,598"
   "032a (capture channel and ring node buffers, 4 threads)", "last ECO round", "+0.280 / +1.132 (flow's extraction); +0.144 at global route, +0.284 after detailed route", "0 / 0", "+0.057 fast", "0 (global route)", "0 (router)", "519,301"
   "032b (channel nets and ring node buffers, 4 threads)", "last ECO round, electrical check of sign-off", "+0.295 / +1.142 (flow's extraction); +0.212 at global route, +0.270 after detailed route", "0 / 0", "+0.052 fast", "0 (global route)", "0 (router)", "520,994"

Runs 001 and 002 are described in the record First placement, run 003 in the
record Placement at ten CORDIC iterations, run 004 in First clock tree and
routing, run 005 in Routable floorplan, runs 007 to 009 in First routed
layout, runs 010 to 012 in Closure fixes, runs 013 to 015 in Closure runs, runs 016 to 019 in Closing run, trials 020a to 020d and run 021 in Closing run, second part, runs 022, 026 and 027 in ECO trial for release 1.1, run 023 in Rebuild of
release 1.0, runs 024 to 025 in Repeatable closing run, and trial 028 and run 029 in
Closing run of releases 1.0.1 and 1.1, trial 030, run 031, run 031e and trial
033 in Trials of releases 1.2 and 1.2.1, trials 032a and 032b in Channel nets
and ring node buffers, run 034 in Repair of the sclk reset handshakes and
two crossings, run 035 in Repair of the stale sclk reset acknowledge, run 036 in Layout of the
repaired design, base and ECO databases, run 037 in Antenna ratios on the GDS of the layout without SRAM
diodes, and run 038 in SRAM antenna diodes, base and ECO databases to GDS, all in this folder. From run 007 on, timing at global route is with
the global routes' parasitics and a propagated tree, and timing after routing
is extracted at the sign-off corners. The testbench's
mutant and coverage runs are in Mutants and coverage.
