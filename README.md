# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of release 1.1, run 029](runs/029_release_1_1.png)

The picture is release 1.1's final database of run 029 with its fill. Macros:
two table pairs along the north edge, the alignment buffer in the south-west
corner and the capture pair stacked on the south edge, both with their pins
facing north. The ring node fills the north-east corner under the ring pins,
and the empty south-east strip is the keep-out beyond the sclk trunk's reach,
crossed only by the wires to the east pins.

## RTL freeze and outline

The RTL is frozen at commit c6ea891. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the synthesized standard-cell
area is 407,800 um2 (387,836 um2 without buffers), 425,139 um2 after scan
replacement, and the seven macros take 885,228 um2. The outline that 52%
utilization at 1.6:1 gives is a core of 2,015.04 x 1,262.52 um inside a die
of 2,035.20 x 1,285.20 um (2,615,639 um2), derived in doc/plan.rst and fixed
as numbers in the flow's settings.

Size: the specification plans about 31,000 cells. Synthesis gives 31,690
cells without buffers at freeze, and sign-off counts 31,688 cells, buffers and
ties aside (run 021). The locked limits carry `cells = 62000`, a ceiling at
twice the planned size, because synthesis settings alone move the count by up
to half.

## Targets and results

The figures below come from run 029, one `make signoff THREADS=8` on commit
6aff125 from a clean checkout and an empty build folder, with nothing else
on the machine (run record Closing run of releases 1.0.1 and 1.1). It built
the base flow to GDS, then release 1.1's functional ECO on the base's final
database, and signed off both:

    run 029, base (release 1.0.1): SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 029, ECO (release 1.1):    SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

| target | limit | release 1.0.1 | release 1.1 | source |
|---|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | 21 cycles | sign-off bench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | 100% | sign-off bench, workload run |
| size | about 31,000 cells | 31,688 cells, buffers and ties aside | 31,876 (resynthesized patched RTL) | sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.159 / +3.306 / +3.710 ns | +0.158 / +3.306 / +3.710 ns | sign-off slack |
| setup, shift, slow / typ / fast | 0 | +0.688 / +3.869 / +5.572 ns | same | sign-off slack |
| hold, func and shift, slow / typ / fast | 0 | +0.246 / +0.142 / +0.053 ns | same | sign-off slack |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off slack |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.018 to 2.430 / 0.897 to 1.056 ns | same | `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.411 / 0.159 ns | same | `clock_report.tcl` |
| gate arrival from the sclk pin, slow / fast | 1.0 ns | 0.150 / 0.066 ns | same | `clock_report.tcl` |
| port registers about their mean, slow | 300 ps | -32 to +40 ps | same | `clock_report.tcl` |
| clock-pin slew at typical | 150 ps | 94.17 ps | 94.17 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty | met; worst SRAM input slew 0.502 of 0.595 ns, worst load 295.9 of 300 fF | same | sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 14.0% / 14.0% / 14.0% (11.7% with the SRAMs) | same | `power_ratio.sh`, final netlist, extracted |
| power, workload, typical | none | 36.57 mW | 36.58 mW | sign-off power |
| static IR drop, VDD | 3% per rail | 0.359% | 0.359% | sign-off ir |
| cell area | none | 526,080 um2 | 526,098 um2 | sign-off |
| global-route overflow | 0 | 0 | no global route: the patch gives guides to its nets | flow |
| router violations, antenna nets | 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 4 added, 0 moved, 50 nets | | 4, 2, 0, 0; 20 | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, placement, clock tree | no change | | no change | sign-off frozen |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (default draw) | 29 of 30, 16 of 20 (patched RTL) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | 100%, 100% | sign-off coverage |
| sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

Own checks of run 029 on both databases, all passing: four-state reset
simulation, floorplan check, clock report on the routed trunk, scan shift
through all nine chains of the final netlist, and the power ratio. The
timing abstract agrees with flat timing within 0.002 ns on every port at
slow, typical and fast for both releases (limit 50 ps).

Run 029's databases equal run 024's byte for byte at every stage from
synthesis to the second ECO round, and run 025's at the last ECO round and
the final stage, so the whole base flow, detailed routing and the ECO rounds
included, repeats from an empty build folder at eight threads. The release
1.1 stages equal trial 027's, the routed database as DEF (its file differs
from run to run in the order of its wire tables, while its DEF, timing and
reports are equal; plan, section Repeatability).

The verdict lines of the earlier closing runs:

    run 016: SIGNOFF FAIL creek (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 017: SIGNOFF FAIL creek (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 018: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 019: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 021: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 024: SIGNOFF FAIL creek (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    run 025: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    trial 027: SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Run 024 was the whole flow of commit 5e9503e from an empty build folder and
missed one clock pin; run 025 restarted from its last ECO round with the fix
(commit e8666b8); trial 027 was the ECO on run 025's database (run records
Repeatable closing run and ECO trial for release 1.1).

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0" (c87c1d1), and
it rests on run 021 (`make signoff` on commit 22a4e3a from an empty build
folder, SIGNOFF PASS). A rebuild of its commit from an empty build folder on
a second machine failed at the antenna stage, so the release cannot be
reproduced from its own commit:

    Error: antenna.tcl, 73 antenna: 1 router violations, see build/creek/antenna/route_drc.rpt
    SIGNOFF FAIL creek (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, rebuilt, levels, faults, record

The causes and fixes are in the run record Rebuild of release 1.0. The
timing models handed out with release 1.0 also carry falling-edge clock tree
paths that are half a period short and negative (sclk minimum -2.349 ns at
slow). Every register is clocked on the rising edge, so no port's timing
changes, but the models are corrected from commit 9918fc0 on.

## Release 1.0.1

Release 1.0.1 is commit 6aff125 with its base database, as run 029 built it
from an empty build folder and signed it off (SIGNOFF PASS creek, own checks
passing). The commit whose message begins "Release 1.0.1" marks it; the
commits after 6aff125 change documents and `scripts/report_figures.py` (which
lists sign-off figures for the records), no file that a stage, a view or a
sign-off configuration reads. Its function is release 1.0's; it repeats from its
own commit, and its timing models carry the corrected falling-edge clock tree
paths. Its hand-off is `build/creek/final/` (GDS, database, netlists) and
`build/creek/views/` (LEF, Liberty at slow, typical and fast, netlist, LVS
netlist, SPEF per corner, SDC for func and shift, pin order), each read back
clean in run 029 (doc/integration.rst). What stays open for it is listed
under Status.

## Release 1.1

Release 1.1 flags every clamped position inconsistent and reads `ID` as
0x4352_4B02 (doc/interface.rst, section Position word). It is commit 6aff125
with its ECO database: a functional ECO on release 1.0.1's routed database
(eco/ holds the RTL, model and testbench patches, the hand-written netlist
patch and its stages; signoff/creek_eco.toml is its sign-off configuration).
Run 029 built and signed it off in the same `make signoff` as release 1.0.1
(SIGNOFF PASS creek_eco, own checks passing). The commit whose message begins
"Release 1.1" marks it, after the one of release 1.0.1. The ECO added 4 cells,
removed 2, resized and moved none, and rerouted 20 nets, with ports, pins,
pin order, outline, placement and clock tree unchanged; func setup is
+0.158 ns at slow and the latency stays at 21 cycles. Its hand-off is
`build/creek_eco/final/` and `build/creek_eco/views/`, the same set as release
1.0.1's, each read back clean in run 029; the pin order is equal to release
1.0.1's. Every figure that moved from release 1.0.1 is in doc/integration.rst,
section Release 1.1. Open for it: the items under Status that concern the
base database hold for it too, and besides them its routed database repeats
in layout but not as a file, and no reachable input catches a clamp mutant
that drops the sign bit.

## Releases 1.2 and 1.2.1

Release 1.2 has release 1.0.1's function (ID 0x4352_4B01) on new base
layers: 33 clusters of 19 spare gates each (627 cells, 5,508.5 um2, 0.22
points of utilization), placed by a stage of their own after global
placement (doc/plan.rst, section Spare cells), and the two thin margins of
release 1.0.1 taken at their cause in the placement stages (section Channel
nets). Release 1.2.1 makes release 1.1's change on release 1.2's final
database by rewiring four spares, with no cell added, moved or removed and
the base layers, placement and clock tree unchanged. Both come from one
`make signoff`.

Neither is released yet. The trials are in the run records Trials of
releases 1.2 and 1.2.1 and Channel nets and ring node buffers. Run 031, a
`make signoff` of commit 684c92e from an empty build folder, passed every
check but one on both databases; both failed on one SRAM input slew
(`A_DIN[37]` of the upper capture macro, 0.601 of 0.595 ns at slow), which
the electrical round now buffers (run 031e: electrical and slack pass). Run
031's worst load on a 300 fF output was 274.7 fF, over the goal of 270 fF,
so the channel rule of trial 032b (244.5 fF) replaced its capture-only rule.
Trial 033 ran the two together from run 031's place stage to the final
database (commit c540db9): electrical, slack, clocks, routing, antenna and
placement pass in sign-off, setup +0.276 ns and hold +0.071 ns, the read
select's path reads +1.669 ns at global route and +1.600 ns after detailed
routing, and the worst load on a 300 fF output is 236.7 fF. The closing run of
both releases is one `make signoff THREADS=8` of the closing commit on a
clean checkout with an empty build folder.

## Rebuilding releases 1.0.1 and 1.1

Both are commit 6aff125, which builds and signs off both in one run (run
029):

    git clone <repository> creek && cd creek
    git checkout 6aff125
    make signoff THREADS=8

Start with an empty `build/` folder. The base database is release 1.0.1
(`build/creek/`), the ECO database release 1.1 (`build/creek_eco/`). Later
commits build releases 1.2 and 1.2.1 in the same folders instead.

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and the design review with every set of
  findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, frozen.
- Self-checking testbench (tb/): nine runs, passing on the RTL and on the
  synthesized and final netlists.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/), which repeats from its commit at eight threads at every
  stage (run 029 against runs 024 and 025).
- Sign-off: run 029, one `make signoff` of commit 6aff125 from an empty build
  folder, gives SIGNOFF PASS for release 1.0.1 and for release 1.1, with the
  own checks passing on both databases, the views read back and the abstract
  compared at three corners for both.
- Release 1.1 patches, case sets, testbench, mutant draws on the patched RTL
  (29 of 30 and 16 of 20 by default) and the netlist ECO with its stages.

- Release 1.2 flow: the spare step, the spare count in every later stage,
  the floorplan check's spare rules (seen to fail on a cluster in a channel
  and on an unlisted spare used), the channel nets' buffers and the ring
  node's stranded buffers removed before repair, the SRAM input buffers of
  the electrical round. Release 1.2.1: the metal-only patch and route stage
  and its frozen table (base layers kept, 0 cells added or moved).

Open:

- Releases 1.2 and 1.2.1 are not signed off: the closing run is still to be
  made, and the channel rule and the SRAM input buffers have run together
  only from run 031's place stage (trial 033), without the release 1.2.1
  stages.
- In releases 1.0.1 and 1.1, setup reads about 0.5 ns worse after detailed
  routing than at global route on the capture read select (+0.238 ns at
  global route, -0.325 ns after detailed routing in run 029), whose
  `sg13g2_nor2_1` drives 197 fF round the upper capture macro, and the worst
  load is 295.9 of 300 fF (`place40008`, a buffer of global placement left
  far from the ring node's corner). Both causes are fixed from release 1.2
  on: trial 032b reads +0.212 ns at global route and +0.270 ns after detailed
  routing, and its worst load on a 300 fF output is 244.5 fF.
- The worst SRAM input slew in trial 032b was 0.584 of 0.595 ns; the
  electrical round now buffers any SRAM input over 0.5 ns.
- Mutants: the `--seed 3` draw reaches the bar of 26 of 30 only when one
  survivor is set aside, on the base and on the patched RTL. A mutant that
  drops the sign bit from the release 1.1 clamp term would survive, because
  no reachable merged value has the sign without the overflow bits.
- The ECO's routed database differs as a file from run to run while its DEF,
  timing and reports are equal, so the ECO repeats in layout only (run
  record Closing run of releases 1.0.1 and 1.1).
- The keep-out beyond 1,990 um of the mid-west sclk pin stays (plan, section
  Trunk budget).
- The IR drop assumes feed points at both ends of every TopMetal1 stripe,
  since the SoC's TopMetal2 straps are not known.
- The timing models' clock tree paths are not compared with flat clock
  arrivals.
- The SRAM models for simulation and timing are the kit's; every figure that
  rests on them is an estimate.

## Use

Required tools: the `signoff` command (sign-off of this block; only its
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, KLayout,
Icarus Verilog 13, Python 3, make and jq, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow platform in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The base lane runs `signoff run
signoff/creek.toml --only lock,design,bench,mutants,coverage`, the model's
self-tests, the flow through detailed placement with timing reports in both
modes, `signoff run --early` on the placed database, the floorplan check, the
four-state reset simulation, the scan shift on the placed netlist and the
timing-model script's self-test (`make model_arcs_test`). The release 1.1
lane makes the patched copy and runs `signoff run signoff/creek_eco.toml
--only lock,design,bench,mutants`, checks the 1.1 case sets against the
patched model (`make eco_cases_check`), runs the patched model's tests and
runs the 1.1 bench on the 1.0 RTL, which must fail at the clamped wedges,
their count and the ID (`make eco_bench_base_rtl`).

`make signoff` rebuilds everything to GDS and signs off both releases
(from release 1.2 on, releases 1.2 and 1.2.1). After
the base final stage, two lanes run side by side: the ECO (patched
synthesis, `eco_patch`, `eco_route`, `eco_final`), its views, the abstract
against flat timing at slow, typical and fast, `signoff run
signoff/creek_eco.toml --record` and the own checks on the ECO database run at
`THREADS`; the base views, abstract comparison, `signoff run
signoff/creek.toml --record` and the own checks on the base database run
beside them at `SIDE_THREADS` (default 4). The own checks are the reset
simulation, the floorplan check, the clock report on the routed trunk, the
scan shift through every chain and the power ratio; the base lane also runs
the floorplan check on its final database (`make check_final`). A step whose input failed
in the same run reports that and is not run again. The last lines count each
configuration's steps and give both verdict lines; `build/stage_hashes.txt`
lists every stage's database and netlist by content (`make stage_hashes`).
`make signoff_base` and `make signoff_eco` run one lane alone on a final base
database at hand. `CONFIG=eco` points `views`, `abstract_compare`,
`signoff_run`, `reset_sim`, `check`, `clock_route`, `scan_sim` and
`power_ratio` at the ECO database. Other targets: the stages `make synth
floorplan scan pdn global_place spares scan_stitch repair place cts global_route
detail_route antenna eco eco_second eco_electrical final`, `make eco_patch
eco_route eco_final`, `make views`, `make timing`, `make check`, `make
clock_cts`, `make clock_route`, `make scan_sim`, `make power_ratio`, `make
power_sources`,
`make gap_report`, `make reset_sim`, `make spare_table` (the spare clusters
of a final database as a table), `make image` and `make image_final` (spare
clusters drawn as red squares).
`THREADS` (default 8) pins the thread count, and `CORDIC_ITERATIONS`
(default 10) sizes the CORDIC. A stage is redone when the content of its
inputs changes. Case sets are regenerated with `python3 model/generate.py`.

Runs are listed in runs/runs.rst, each with its record.
