# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of the repaired design, run 035](runs/035_stale_ack.png)

The picture is the base final database of run 035 with its fill, and the red
squares are the 33 spare-cell clusters. Macros: two table pairs along the
north edge, the alignment buffer in the south-west corner and the capture
pair stacked on the south edge, both with their pins facing north. The ring
node fills the north-east corner under the ring pins, and the empty
south-east strip is the keep-out beyond the sclk trunk's reach, crossed only
by the wires to the east pins.

## RTL freeze and outline

The RTL was frozen at commit c6ea891. Later RTL changes need a reason from a
report, a review or a failing test. The one since is the repair of the sclk
reset handshakes, the capture read address and the capture status pair at
commit 9970887 (run record Repair of the sclk reset handshakes and two
crossings), and the clearing of the reset acknowledge's sent copy by the
sclk reset at commit 4215e4a (run record Repair of the stale sclk reset
acknowledge). At freeze the synthesized standard-cell area was 407,800 um2
(387,836 um2 without buffers), 425,139 um2 after scan replacement, and the
seven macros take 885,228 um2. The outline that 52% utilization at 1.6:1
gives is a core of 2,015.04 x 1,262.52 um inside a die of 2,035.20 x
1,285.20 um (2,615,639 um2), derived in doc/plan.rst and fixed as numbers in
the flow's settings.

Size: the specification plans about 31,000 cells. Sign-off counts 31,877
cells, buffers and ties aside, for the repaired design (run 035; 31,688 at
freeze, run 021). The locked limits carry `cells = 62000`, a ceiling at
twice the planned size, because synthesis settings alone move the count by
up to half.

## Targets and results

The figures below come from run 035 (run record Repair of the stale sclk
reset acknowledge): `make signoff THREADS=8` from a clean checkout of commit
4215e4a with an empty build folder, with the crossing entries of commit
4fd2286 pulled in before the sign-off steps. The base database has release
1.0.1's function with every repair of the crossings, and it is signed off.
Release 1.1's change by spares did not run, because the metal-only patch no
longer finds the ID read mux in the new netlist (see Status), so run 035 has
no ECO database:

    run 035, base: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 035, ECO:  SIGNOFF FAIL creek_eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: rebuilt, levels, faults, record

Commit d6a6137 then changed the floorplan's sclk reach keep-out and fixed
the spares after placement, to clear the two misses of the floorplan check
below. The layout of that commit has been run through global route only
(setup +0.207 ns at slow, no overflow). It has not been routed or signed off,
so no figure here is of it.

| target | limit | run 035, base database | source |
|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | sign-off bench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | sign-off bench, workload run |
| size | about 31,000 cells | 31,877 cells, buffers and ties aside | sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.243 / +3.367 / +3.755 ns | sign-off slack |
| setup, shift, slow / typ / fast | 0 | +0.397 / +3.595 / +5.415 ns | sign-off slack |
| hold, func and shift, slow / typ / fast | 0 | +0.187 / +0.120 / +0.066 ns | sign-off slack |
| TNS, every mode and corner | 0 | 0 | sign-off slack |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.037 to 2.449 / 0.898 to 1.056 ns | `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.412 / 0.158 ns | `clock_report.tcl` |
| gate arrival from the sclk pin, slow / fast | 1.0 ns | 0.149 / 0.066 ns | `clock_report.tcl` |
| clock-pin slew at typical | 150 ps | 104.75 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty | met; worst SRAM input slew 0.484 of 0.595 ns | sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 13.9% / 13.9% / 13.9% (11.6% with the SRAMs), 13.9% without the spares | `power_ratio.sh`, final netlist, extracted |
| power, workload, typical | none | 36.37 mW | sign-off power |
| static IR drop, VDD | 3% per rail | 0.370% | sign-off ir |
| cell area | none | 524,507 um2 | sign-off |
| global-route overflow | 0 | 0 | flow |
| router violations, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 (default draw) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | sign-off coverage |
| sclk sinks within the planned reach | 2,000 um | missed: one flop at 2,020 um | floorplan check |
| sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS | sign-off |

Own checks of run 035 on the base database: the four-state reset simulation
on the RTL and the synthesized netlist, the clock report on the routed trunk
(every limit met), the scan shift through all nine chains of the final
netlist (2,576 flops, both self-tests caught) and the power ratio pass. The
floorplan check fails on the placed and on the final database. On both,
`u_position_calc.value_q[33]` lies 2,020 um from the sclk pin, because the
keep-out band that straddles the ring node corner's lower edge left a strip
open east of the reach. On the final database one cell of spare cluster 7_3
also lies in a pin channel's exit, where the clock tree stage's legalization
had moved it. Both causes are fixed at commit d6a6137, whose placement
passes the check (farthest sclk sink 1,985 um), but that layout is not yet
routed.

The last signed-off ECO database is run 034's (commit 2c72fba, before this
repair): release 1.1's function by rewiring 6 spares and 4 ties, 0 cells
added or moved, 37 nets rerouted, SIGNOFF PASS creek_eco with 30 passed.

Releases 1.0.1 and 1.1 were signed off by run 029 (commit 6aff125), whose
figures are in the run record Closing run of releases 1.0.1 and 1.1. The
verdict lines of the closing runs:

    run 016: SIGNOFF FAIL creek (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 017: SIGNOFF FAIL creek (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 018: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 019: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 021: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 024: SIGNOFF FAIL creek (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    run 025: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    trial 027: SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    run 029, release 1.0.1: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 029, release 1.1:   SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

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

## Defects of releases 1.0.1 and 1.1

Both releases carry four defects at the sclk/rclk crossings, repaired from
commit 9970887 on and laid out in run 034:

- A short `srst_n` pulse, one that no rclk edge sees included, could let a
  command act twice, let a command that ended with `COMMAND_ERROR` act after
  the reset, leave a command pending, or put the counter snapshot loop out of
  phase so that a counter read showed a count one rclk edge after it was made.
  The ring node learned of an sclk reset only from `srst_n` sampled at rclk
  edges, and the sclk side's request synchronizers and acknowledges restarted
  from reset while the ring node's acknowledge synchronizers did not.
- The gate monitor, a simulation-only check, stopped the run on a gate rise
  that starts no wedge while a capture read was pending.
- A ring reset during a capture read moved the capture macros' address and
  enables under the sclk side's synchronized request.
- One STATUS read could show `CAPTURE_BUSY` and `CAPTURE_DONE` both 0 at the
  end of a capture, or both 1 after an arm.

The design of commit 9970887 still let one `srst_n` pulse pass without
`SCLK_RESET`: a short pulse in the rclk cycle in which the ring node had seen
`sclk_up` high but still held its acknowledge, with the sclk side's restart
between two rclk edges, was acknowledged by the earlier reset, and a command
taken just after it acted. The acknowledge that crosses to the sclk side is
cleared by the sclk reset from commit 4215e4a on, laid out in run 035.

The repaired design is not a release: no commit marks it, and releases 1.2
and 1.2.1 below are the planned releases that would carry it.

## Releases 1.2 and 1.2.1

Release 1.2 would have release 1.0.1's function (ID 0x4352_4B01) on new base
layers: 33 clusters of 19 spare gates each (627 cells, 5,509 um2, 0.22
points of utilization), placed by a stage of their own after global placement
(doc/plan.rst, section Spare cells). Release 1.2.1 would make release 1.1's
change on release 1.2's final database by rewiring spares, with no cell
added, moved or removed and the base layers, placement and clock tree
unchanged. Both come from one `make signoff`. Run 034 built both with the
RTL of commit 9970887. Run 035 built release 1.2's database with the RTL of
commit 4215e4a, and release 1.2.1's patch stopped on it. Neither is released: the release procedure asks for its
closing run at the start of a session on the commit that it marks. The
trials before the repair are in the run records Trials of releases 1.2 and
1.2.1 and Channel nets and ring node buffers.

Every ECO script in `eco/` is used by `make signoff`. Release 1.1's own
functional ECO, which added four cells, runs at commit 6aff125 (below).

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

The figures here come from run 035, commit 4215e4a (sign-off configuration
of commit 4fd2286). The layout of the current commit, which changes the
floorplan keep-out and fixes the spares after placement (d6a6137), has not
been routed or signed off.

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and the design review with every set of
  findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, with the repair
  of the sclk reset handshakes, including the acknowledge that the sclk reset
  clears, the capture read address and the capture status pair.
- Self-checking testbench (tb/): ten runs, with a test of each of the five
  defects that fails on the RTL before its repair (two through assertions that
  the RTL now carries) and passes after it.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/), with the spare step and the antenna_fix stage.
- Releases 1.0.1 and 1.1: run 029, one `make signoff` of commit 6aff125,
  SIGNOFF PASS for both. Both carry the defects above.
- Sign-off of the repaired design's base database: run 035, SIGNOFF PASS
  (release 1.0.1's function).

Open:

- The floorplan check failed on run 035's placed and final databases (one
  sclk flop 2,020 um from the sclk pin, one spare in a pin channel's exit).
  The fixes of commit d6a6137 pass the check through placement and reach
  global route with no overflow, but the layout that they give is not routed
  or signed off, so the current commit's layout is not signed off.
- Release 1.1's change by spares stops in the metal-only patch on the new
  netlist: the ID's bit-1 read select reaches its mux through an inverter
  into an `o21ai`, and the patch finds no single pin beside the select. A
  trial that ORed the decode into the pin beside the inverted select failed
  equivalence on `u_ring_node.tab_wdata[9]` (that pin carries the value
  inverted), and a second one with the inverted decode as a mask did not
  finish routing in time. Both were dropped. No
  ECO database of the repaired RTL of commit 4215e4a is signed off; the last
  one is run 034's, of commit 2c72fba.
- The repaired design is not a release (see Releases 1.2 and 1.2.1).
- Detailed routing of run 035 fell to -0.411 ns at slow (+0.154 ns at global
  route). The ECO rounds take it back to +0.243 ns. Shift-mode setup at slow
  fell from +1.374 ns (run 034) to +0.397 ns, met but not looked into.
- The antenna rounds do not stop when a round changes nothing (run 034 ran
  three futile rounds on one trunk net; run 035 needed none).
- The reset cases ran at `CORDIC_ITERATIONS` = 10 only. The STATUS_CLEAR
  variant of the double-command case cannot fail at the ports. The resets
  run's checks of the `SCLK_RESET` fall still accept the third rclk edge
  after `srst_n` rises, one edge looser than the interface.
- Mutants: the `--seed 3` draw reaches the bar of 26 of 30 only when one
  survivor is set aside (releases 1.0.1 and 1.1; not redrawn on the repaired
  RTL). A mutant that drops the sign bit from the release 1.1 clamp term would
  survive, because no reachable merged value has the sign without the
  overflow bits.
- The ECO's routed database differs as a file from run to run while its DEF,
  timing and reports are equal, so the ECO repeats in layout only (run
  record Closing run of releases 1.0.1 and 1.1).
- Tie nets of the spare clusters drive 16 to 18 inputs, over Liberty's fanout
  of 8; sign-off passes them as constant nets.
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
detail_route antenna eco eco_second eco_electrical antenna_fix final`, `make eco_patch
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
