# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of the repaired design, run 038](runs/038_sram_diodes.png)

The picture is the base final database of run 038 with its fill, and the red
squares are the 33 spare-cell clusters. Macros: two table pairs along the
north edge, the alignment buffer in the south-west corner and the capture
pair stacked on the south edge, both with their pins facing north. The ring
node fills the north-east corner under the ring pins, and the empty
south-east strip is the keep-out beyond the sclk trunk's reach, crossed only
by the wires to the east pins.

## RTL freeze and outline

The RTL was frozen at commit c6ea891. Later RTL changes need a reason from a
report, a review or a failing test. The changes since are the repairs of the
sclk/rclk crossings (commits 9970887 and 4215e4a, listed under Defects of
releases 1.0.1 and 1.1). At freeze the synthesized standard-cell area was
407,800 um2 (387,836 um2 without buffers), 425,139 um2 after scan
replacement, and the seven macros take 885,228 um2. The outline that 52%
utilization at 1.6:1 gives is a core of 2,015.04 x 1,262.52 um inside a die
of 2,035.20 x 1,285.20 um (2,615,639 um2), derived in doc/plan.rst and fixed
as numbers in the flow's settings.

Size: the specification plans about 31,000 cells. Sign-off counts 31,877
cells, buffers and ties aside (run 038). The locked limits carry
`cells = 62000`, a ceiling at twice the planned size, because synthesis
settings alone move the count by up to half.

## Targets and results

The figures below come from run 038 (run record SRAM antenna diodes, base
and ECO databases to GDS): `make signoff THREADS=8` from a clean checkout
with an empty build folder, its stages from global route on run on commit
4535eb3 (synthesis to the tree stage on commit 624b3d1, whose files for those
stages are the same), with the report reader of the antenna check of commit
ae4b38b. The commits after 4535eb3 change that reader, `flow/views.mk` and the
`antenna_gds` target of the Makefile (files that no stage reads), documents
and run records. The run built and signed off both databases of the repaired
design: the base database (release 1.0.1's function) and the ECO database
made from it by spares (release 1.1's function).

    run 038, base: SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 038, ECO:  SIGNOFF PASS creek_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every target of the specification is met on both databases:

| target | limit | run 038, base database | run 038, ECO database | source |
|---|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | 21 cycles | sign-off bench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | 100% | sign-off bench, workload run |
| every region clocked after a servo gate rise | 4 cycles | met in every bench run (first gated edge at cycle 3) | met | gate monitor in the sign-off bench |
| size | about 31,000 cells | 31,877 cells, buffers and ties aside | 31,898 cells | sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.119 / +3.411 / +3.868 ns | +0.119 / +3.411 / +3.868 ns | sign-off slack |
| setup and recovery, shift, slow / typ / fast | 0 | +0.345 / +3.624 / +5.461 ns | +0.345 / +3.624 / +5.462 ns | sign-off slack |
| hold, func and shift, slow / typ / fast | 0 | +0.187 / +0.101 / +0.045 ns | +0.186 / +0.100 / +0.044 ns | sign-off slack |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off slack |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.057 to 2.626 / 0.909 to 1.148 ns | 2.054 to 2.626 / 0.909 to 1.148 ns | `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.569 / 0.239 ns | 0.572 / 0.239 ns | `clock_report.tcl` |
| gate arrival from the sclk pin, slow / fast | 1.0 ns | 0.157 / 0.069 ns | 0.157 / 0.069 ns | `clock_report.tcl` |
| clock-pin slew at typical | 150 ps | 87.24 ps | 87.24 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty | met; worst SRAM input slew 0.464 of 0.595 ns, worst SRAM output load 53.33 of 64 fF | met, the same | sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 13.8% / 13.8% / 13.8% (11.5 to 11.6% with the SRAMs) | 13.8% at every corner | `power_ratio.sh`, final netlist, extracted |
| power, workload, typical | none | 36.21 mW | 36.21 mW | sign-off power |
| static IR drop, VDD | 3% per rail | 0.362% | 0.362% | sign-off ir |
| outline and starting utilization | about 1.6:1, 52% | 1.60:1, 52.6% without buffers (55.6% placed, final) | the base's | floorplan check |
| sclk sinks within the planned reach | 2,000 um | 1,985 um, placed and final | 1,985 um | floorplan check |
| signal layers | Metal1 to Metal5 | signal wire on Metal2 to Metal5 only, none on TopMetal1 or TopMetal2 | the same | sign-off wire lengths by layer, floorplan check |
| cell area | none | 528,598 um2 | 528,598 um2 | sign-off |
| global-route overflow | 0 | 0 | incremental route of the 16 patched nets | flow |
| antenna ratio on the GDS, SRAM contents included, a diode or driver counted from the metal that joins it | 200 (kit rule Ant.b) | 0 gates over | 0 gates over | `antenna_gds.sh` |
| router violations, antenna nets | 0 | 0, 0 | 0, 0 | sign-off routing, antenna |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 (default draw) | 28 of 30, 17 of 20 | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | 100%, 100% | sign-off coverage |
| sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

The sclk skew at slow is 0.569 ns of 0.6 (0.396 ns in run 036), and the
latest sink 2.626 ns of 2.7, in region fe_a: the trunk loads now carry their
antenna diodes (the tree script had connected all of them to one stale net).
Both are met; the cause inside fe_a has not been looked into.

Own checks of run 038 pass on both databases: the four-state reset
simulation on the RTL and the synthesized netlist, the floorplan check (on
the base's placed and final databases, and on the ECO's final database with
its change list, 10 spares used and 10 listed), the clock report on the
routed trunk (every limit met), the scan shift through all nine chains of the
final netlist (2,576 flops, both self-tests caught), the power ratio, and the
antenna check of the GDS (0 gates over the limit on either GDS). The run's
GDS lane failed at once on a stamp file and the base GDS was checked beside
the lanes (Status, and the run record).

The ECO database makes release 1.1's change by rewiring 6 spare cells and 4
tie cells of two clusters, with no cell added, removed, resized or moved and
pins, pin order, outline, placement, base layers and clock tree unchanged
(sign-off frozen: 0 changes); 37 nets are rerouted. Its netlist is proved
equivalent to the synthesized patched RTL.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0" (c87c1d1), and
it rests on run 021 (`make signoff` on commit 22a4e3a from an empty build
folder, SIGNOFF PASS). A rebuild of its commit from an empty build folder on
a second machine failed at the antenna stage, so the release cannot be
reproduced from its own commit (run record Rebuild of release 1.0). The
timing models handed out with release 1.0 also carry falling-edge clock tree
paths that are half a period short and negative (sclk minimum -2.349 ns at
slow). Every register is clocked on the rising edge, so no port's timing
changes, but the models are corrected from commit 9918fc0 on.

## Release 1.0.1

Release 1.0.1 is commit 6aff125 with its base database, as run 029 built it
from an empty build folder and signed it off (SIGNOFF PASS creek, own checks
passing; run record Closing run of releases 1.0.1 and 1.1). The commit whose
message begins "Release 1.0.1" marks it; the commits between 6aff125 and that
one change documents and `scripts/report_figures.py` only. Its function is
release 1.0's, it repeats from its own commit, and its timing models carry
the corrected falling-edge clock tree paths. Its hand-off is
`build/creek/final/` (GDS, database, netlists) and `build/creek/views/` (LEF,
Liberty at slow, typical and fast, netlist, LVS netlist, SPEF per corner, SDC
for func and shift, pin order), each read back clean in run 029
(doc/integration.rst).

## Release 1.1

Release 1.1 flags every clamped position inconsistent and reads `ID` as
0x4352_4B02 (doc/interface.rst, section Position word). It is commit 6aff125
with its ECO database: a functional ECO on release 1.0.1's routed database
that added 4 cells, removed 2, resized and moved none and rerouted 20 nets,
with ports, pins, pin order, outline, placement and clock tree unchanged;
func setup +0.158 ns at slow, latency 21 cycles. Run 029 built and signed it
off in the same `make signoff` as release 1.0.1 (SIGNOFF PASS creek_eco, own
checks passing). The commit whose message begins "Release 1.1" marks it.
That functional ECO's scripts are those of commit 6aff125 and run there; the
tree's `eco/` now holds the metal-only patch of the repaired design, and every
script in it is used by `make signoff`. Its hand-off is `build/creek_eco/final/`
and `build/creek_eco/views/`, the same set as release 1.0.1's, each read back
clean in run 029, with a pin order equal to release 1.0.1's. Every figure
that moved from release 1.0.1 is in doc/integration.rst, section Release 1.1.

## Defects of releases 1.0.1 and 1.1

Both releases carry four defects at the sclk/rclk crossings:

- A short `srst_n` pulse, one that no rclk edge sees included, could let a
  command act twice, let a command that ended with `COMMAND_ERROR` act after
  the reset, leave a command pending, or put the counter snapshot loop out of
  phase so that a counter read showed a count one rclk edge after it was made.
- The gate monitor, a simulation-only check, stopped the run on a gate rise
  that starts no wedge while a capture read was pending.
- A ring reset during a capture read moved the capture macros' address and
  enables under the sclk side's synchronized request.
- One STATUS read could show `CAPTURE_BUSY` and `CAPTURE_DONE` both 0 at the
  end of a capture, or both 1 after an arm.

The repaired design (commits 9970887 and 4215e4a) removes all four. Every
sclk reset clears `sclk_up`, which stays low until the ring node's
acknowledge has crossed back, and the acknowledge copy that crosses is also
cleared by the sclk reset, so every `srst_n` pulse sets `SCLK_RESET` and every
handshake restarts from it. The gate monitor leaves a pending read's wake of
CAP out of its wake window; the registers that give the capture macros'
read address (`cap_reader`, `cap_word`) have no reset; and STATUS takes `CAPTURE_BUSY` and `CAPTURE_DONE` only as
a pair that both synchronizers have shown at two successive rclk edges. The
bench has a test of each defect, and of the acknowledge cleared by the sclk
reset, that fails on the RTL before its repair and passes after it (run
records Repair of the sclk reset handshakes and two crossings, and Repair of
the stale sclk reset acknowledge). Run 038 lays the repaired design out and
signs it off (Targets and results).

## Releases 1.2 and 1.2.1

Releases 1.2 and 1.2.1 are the planned releases of the repaired design.
Release 1.2 is its base database: release 1.0.1's function (ID 0x4352_4B01)
on new base layers with 33 clusters of 19 spare gates each (627 cells,
5,509 um2, 0.22 points of utilization), placed by a stage of their own after
global placement (doc/plan.rst, section Spare cells). Release 1.2.1 makes
release 1.1's change on release 1.2's final database by rewiring spares, with
no cell added, moved or removed and the base layers, placement and clock tree
unchanged. Both come from one `make signoff`, and run 038 built and signed
off both from an empty build folder. No commit marks either as a release yet.

## Rebuilding

Releases 1.0.1 and 1.1 are commit 6aff125, which builds and signs off both
in one run (run 029). The repaired design of run 038 is built the same way
from commit f075c00 or any later one:

    git clone <repository> creek && cd creek
    git checkout 6aff125        # releases 1.0.1 and 1.1; omit for the repaired design
    make signoff THREADS=8

Start with an empty `build/` folder. The base database is in `build/creek/`,
the ECO database in `build/creek_eco/`, each with its `final/` and `views/`.

## Status

The figures in this README come from run 038 (stages from global route on
run on commit 4535eb3); the commits after 4535eb3 change the antenna check's
report reader, `flow/views.mk`, the Makefile's `antenna_gds` target,
documents and run records, none of them a file that a stage reads.

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and the design review with every set of
  findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, with the repair
  of the sclk/rclk crossings.
- Self-checking testbench (tb/): ten runs, with a test of each repaired
  defect that fails on the RTL before its repair (two through assertions that
  the RTL now carries) and passes after it.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/), with the spare step and the antenna_fix stage.
- Releases 1.0.1 and 1.1: run 029, one `make signoff` of commit 6aff125,
  SIGNOFF PASS for both. Both carry the defects above.
- The repaired design, base and ECO databases: run 038, one `make signoff`
  from an empty build folder, SIGNOFF PASS for both and every own check
  passing on both, the floorplan check on the placed and final databases
  and the antenna check of both GDS files included.
- Antennas at the SRAMs: diodes at the SRAM inputs that logic drives and at
  the gates that SRAM outputs drive (766 in run 038), the trunk diodes on
  their own nets, and the antenna check of the GDS, which failed on the
  layout before them (run 037: 250.1 at Metal4 behind capture_b's
  `A_ADDR[7]`, and 200.5 in `u_correlator_b.cell_4486`) and passes on both
  GDS files of run 038.

Open:

- The repaired design is not a release (see Releases 1.2 and 1.2.1).
- 31 pins have no antenna diode, since no free window of sites lay within
  reach (9 inputs of the capture_a SRAM within 120 um, 22 gates behind SRAM
  outputs within 40 um; list in `build/creek/global_route/sram_diodes.txt`),
  and 53 SRAM inputs have theirs 40 to 120 um away. The GDS check passes on
  run 038's routes; another route may differ. Inputs held by tie cells have
  no diode.
- Func setup at slow is +0.119 ns in run 038 (+0.273 ns in run 036). Detailed
  routing takes setup at slow from +0.211 ns (global route) to -0.348 ns,
  and the ECO rounds take it back to +0.119 ns. Detailed routing took 1,837 s
  (1,100 s for the layout without SRAM diodes on the same machine); the cause
  was not looked into.
- The sclk skew at slow is 0.569 ns of 0.6 and the latest sink 2.626 ns of
  2.7 (region fe_a), up from 0.396 and 2.485 ns since the trunk diodes load
  the trunk nets; not looked into.
- Run 038's `make signoff` ended with status 1 (base 9 passed, 1 failed; ECO
  10 passed): its GDS lane's `make antenna_gds` stopped at once on a stamp
  file that the base lane's make removed. The target no longer builds
  anything (commit f075c00), not yet seen in a whole run. The base GDS was
  checked by the same script beside the lanes, and the ECO GDS beside them
  and by the ECO lane's own step; all passed.
- The antenna rounds do not stop when a round changes nothing. In run 036 one
  antenna net stayed through seven rounds of three nets each, in the antenna,
  eco and eco_second stages, and the eco_electrical stage's second round
  cleared it.
- The reset cases ran at `CORDIC_ITERATIONS` = 10 only. The STATUS_CLEAR
  variant of the double-command case cannot fail at the ports. The resets
  run's checks of the `SCLK_RESET` fall accept the third rclk edge after
  `srst_n` rises, one edge looser than the interface (fourth or fifth).
- Mutants: the `--seed 3` draw reaches the bar of 26 of 30 only when one
  survivor is set aside (releases 1.0.1 and 1.1; not redrawn on the repaired
  RTL). A mutant that drops the sign bit from the release 1.1 clamp term would
  survive, because no reachable merged value has the sign without the
  overflow bits.
- The ECO's routed database differed as a file between two runs whose DEF,
  timing and reports were equal (run 029), so the ECO repeats in layout only.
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
the floorplan check on its final database (`make check_final`). A third lane
runs the antenna check of the GDS (`make antenna_gds`, about half an hour
each) on the base GDS at once and on the ECO GDS once the ECO lane is past
its final stage: the kit's antenna deck, edited at run time so that a diode
or driver counts only from the metal that joins it and every layer is held to
the limit of 200, over the whole GDS with the SRAMs' own metal and gates,
which the flow's `check_antennas` does not see. A step whose input failed
in the same run reports that and is not run again. The last lines count each
configuration's steps and give both verdict lines; `build/stage_hashes.txt`
lists every stage's database and netlist by content (`make stage_hashes`).
`make signoff_base` and `make signoff_eco` run one lane alone on a final base
database at hand. `CONFIG=eco` points `views`, `abstract_compare`,
`signoff_run`, `reset_sim`, `check`, `clock_route`, `scan_sim`,
`power_ratio` and `antenna_gds` at the ECO database. Other targets: the stages `make synth
floorplan scan pdn global_place spares scan_stitch repair place cts global_route
detail_route antenna eco eco_second eco_electrical antenna_fix final`, `make eco_patch
eco_route eco_final`, `make views`, `make timing`, `make check`, `make
clock_cts`, `make clock_route`, `make scan_sim`, `make antenna_gds`, `make power_ratio`, `make
power_sources`,
`make gap_report`, `make reset_sim`, `make spare_table` (the spare clusters
of a final database as a table), `make image` and `make image_final` (spare
clusters drawn as red squares).
`THREADS` (default 8) pins the thread count, and `CORDIC_ITERATIONS`
(default 10) sizes the CORDIC. A stage is redone when the content of its
inputs changes. Case sets are regenerated with `python3 model/generate.py`.

Runs are listed in runs/runs.rst, each with its record.
