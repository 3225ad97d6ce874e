# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of the repaired design, run 034](runs/034_repaired.png)

The picture is the base final database of run 034 with its fill, and the red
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
crossings). At freeze the synthesized standard-cell area was 407,800 um2
(387,836 um2 without buffers), 425,139 um2 after scan replacement, and the
seven macros take 885,228 um2. The outline that 52% utilization at 1.6:1
gives is a core of 2,015.04 x 1,262.52 um inside a die of 2,035.20 x
1,285.20 um (2,615,639 um2), derived in doc/plan.rst and fixed as numbers in
the flow's settings.

Size: the specification plans about 31,000 cells. Sign-off counts 31,804
cells, buffers and ties aside, for the repaired design (run 034; 31,688 at
freeze, run 021). The locked limits carry `cells = 62000`, a ceiling at
twice the planned size, because synthesis settings alone move the count by
up to half.

## Targets and results

The figures below come from run 034 (run record Repair of the sclk reset
handshakes and two crossings). It started from a clean checkout of commit
c825cce with an empty build folder and built the repaired RTL through the
base flow to GDS, with the spare clusters. It was continued in the same
folder on commit 2c72fba, which adds the antenna_fix stage, the metal-only
patch's fixes and the testbench's alignment: every base stage up to the last
ECO round was kept by content, antenna_fix passed the database through, and
`make signoff THREADS=8` of 2c72fba made release 1.1's change on the base's
final database by rewiring spares and signed off both. The base database
has release 1.0.1's function and the ECO database release 1.1's, both with
the repair:

    run 034, base: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 034, ECO:  SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

| target | limit | base database | ECO database | source |
|---|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | 21 cycles | sign-off bench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | 100% | sign-off bench, workload run |
| size | about 31,000 cells | 31,804 cells, buffers and ties aside | 31,822 (resynthesized patched RTL) | sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.064 / +3.195 / +3.665 ns | +0.060 / +3.196 / +3.665 ns | sign-off slack |
| setup, shift, slow / typ / fast | 0 | +1.374 / +4.170 / +5.755 ns | +1.374 / +4.171 / +5.756 ns | sign-off slack |
| hold, func and shift, slow / typ / fast | 0 | +0.221 / +0.128 / +0.073 ns | +0.220 / +0.128 / +0.073 ns | sign-off slack |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off slack |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.067 to 2.531 / 0.900 to 1.081 ns | 2.066 to 2.532 / 0.900 to 1.081 ns | `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.464 / 0.180 ns | 0.465 / 0.180 ns | `clock_report.tcl` |
| gate arrival from the sclk pin, slow / fast | 1.0 ns | 0.149 / 0.066 ns | 0.149 / 0.066 ns | `clock_report.tcl` |
| clock-pin slew at typical | 150 ps | 102.68 ps | 102.69 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty | met; worst SRAM input slew 0.522 of 0.595 ns | met; same worst SRAM input slew | sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 13.9% / 13.9% / 13.9% (11.6% with the SRAMs), 13.9% without the spares | 13.9% / 13.9% / 13.9% (11.6% with the SRAMs) | `power_ratio.sh`, final netlist, extracted |
| power, workload, typical | none | 36.51 mW | 36.51 mW | sign-off power |
| static IR drop, VDD | 3% per rail | 0.362% | 0.362% | sign-off ir |
| cell area | none | 523,754 um2 | 523,754 um2 (spares counted in both) | sign-off |
| global-route overflow | 0 | 0 | no global route: the patch gives guides to its nets | flow |
| router violations, antenna nets | 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| ECO: cells added, moved; nets rerouted | 0 added, 0 moved, at most 50 nets | | 0 added, 0 removed, 0 resized, 0 moved; 37 nets | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, placement, base layers, clock tree | no change | | no change (7 of 7 kept) | sign-off frozen |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 (default draw) | 29 of 30, 17 of 20 (patched RTL) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | not run (the base RTL's) | sign-off coverage |
| sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

Own checks of run 034 on the base database, all passing: four-state reset
simulation on the RTL and the synthesized netlist, the floorplan check on the
placed and final databases (33 clusters of 627 spares, largest distance to a
spare of each type 188 um against 253 um), the clock report on the routed
trunk, the scan shift through all nine chains of the final netlist (2,575
flops, both self-tests caught) and the power ratio. The same checks pass on the ECO database, where the floorplan check
finds the 10 used spares equal to the change list and the unused spares
within 261 um of every point (bound 318 um).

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

The repaired design is not a release: no commit marks it, and releases 1.2
and 1.2.1 below are the planned releases that would carry it.

## Releases 1.2 and 1.2.1

Release 1.2 would have release 1.0.1's function (ID 0x4352_4B01) on new base
layers: 33 clusters of 19 spare gates each (627 cells, 5,509 um2, 0.22
points of utilization), placed by a stage of their own after global placement
(doc/plan.rst, section Spare cells). Release 1.2.1 would make release 1.1's
change on release 1.2's final database by rewiring spares, with no cell
added, moved or removed and the base layers, placement and clock tree
unchanged. Both come from one `make signoff`, and run 034 built both with the
repaired RTL. Neither is released: the release procedure asks for its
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

The figures here come from run 034, commit 2c72fba.

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and the design review with every set of
  findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, with the repair
  of the sclk reset handshakes, the capture read address and the capture
  status pair.
- Self-checking testbench (tb/): ten runs, with a test of each of the four
  defects that fails on the RTL before the repair (two through assertions that
  the RTL now carries) and passes after it.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/), with the spare step and the antenna_fix stage.
- Releases 1.0.1 and 1.1: run 029, one `make signoff` of commit 6aff125,
  SIGNOFF PASS for both. Both carry the defects above.
- Sign-off of the repaired design: run 034 gives SIGNOFF PASS for the base
  database (release 1.0.1's function) with the own checks passing, and
  SIGNOFF PASS for the ECO database (release 1.1's function by rewiring 6 spares and 4
  ties: 0 cells added or moved, 37 nets rerouted, ports, pins, pin order,
  outline, placement, base layers and clock tree unchanged).

Open:

- The repaired design is not a release (see Releases 1.2 and 1.2.1).
- After detailed routing setup fell to -0.472 ns at slow on
  `u_position_calc.merged_q[6]` (+0.227 ns at global route), where
  `sg13g2_nor2_1` stages of the merge path drive 64 to 106 fF at slews up to
  1.2 ns. The ECO rounds take it back (+0.064 ns at sign-off), but it is a
  thin margin.
- Three futile antenna rounds ran in each ECO round of run 034 on one trunk
  net whose diodes joined it through a Metal4 hop. The last ECO round cleared
  it by chance, and the antenna_fix stage would have resized the gate
  (tried on a copy). The rounds do not yet stop when a round changes nothing.
- The new reset cases ran at `CORDIC_ITERATIONS` = 10 only. The STATUS_CLEAR
  variant of the double-command case cannot fail at the ports.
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
