# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of run 016](runs/016_closing_run.png)

The picture is the final database of run 016 with its fill. Macros: two
table pairs along the north edge, the alignment buffer in the south-west
corner and the capture pair on the south edge. The ring node fills the
north-east corner under the ring pins, and the empty south-east strip is the
keep-out beyond the sclk trunk's reach, crossed only by the wires to the east
pins.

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
ties aside (run 016). The locked limits carry `cells = 62000`, a ceiling at
twice the planned size, because synthesis settings alone move the count by up
to half.

## Targets and results

Runs 016 to 019 are `make signoff` runs on clean checkouts at eight threads
(run record Closing run). Run 016 built every stage from an empty build
folder (commit 8c2dda6 to the antenna stage, then commit 9ecd4a0 from the
ECO on). Runs 017, 018 and 019 (commits d250972, 96bd1cc and 3b6b824) each
added an ECO fix and reused the earlier run's build folder up to the stage
that the fix changed, since make redoes a stage only when the content of its
inputs changes. The clock, power and scan figures are from run 016, whose own
checks all ran; the later runs change only ECO cells and their routes.

| target | limit | measured | run |
|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | testbench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | testbench, workload run |
| size | about 31,000 cells | 31,688 cells, buffers and ties aside | 018, sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.132 / +3.357 / +3.848 ns | 018, sign-off slack |
| setup, shift, slow / typ / fast | 0 | +0.432 / +3.765 / +5.635 ns | 018 |
| hold, func and shift, slow / typ / fast | 0 | +0.146 / +0.103 / +0.035 ns | 018 |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.056 to 2.449 / 0.929 to 1.091 ns | 016, `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.393 / 0.161 ns | 016 |
| gate arrival from the sclk pin, slow | 1.0 ns | 0.159 ns | 016 |
| port registers about their mean, slow | 300 ps | -58 to +29 ps | 016 |
| clock-pin slew at typical | 150 ps | met (184.41 ps on one pin in run 016) | 017, 018, sign-off clocks |
| slew, capacitance, fanout | Liberty | 9 SRAM read-data outputs over 64 fF, 3 SRAM write-data slews over 0.595 ns (fail) | 019, sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 14.0% / 14.0% / 14.0% (11.7% with the SRAMs) | 016, `power_ratio.sh`, final netlist, extracted |
| static IR drop, VDD / VSS | 3% per rail | 0.343% / 0.322% | 018, sign-off ir |
| global-route overflow | 0 | 0 | flow |
| router violations, antenna nets | 0 | 0, 0 | 018, sign-off routing, antenna |
| DRC and LVS | clean | clean | 018, sign-off drc, lvs |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (default draw) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | sign-off coverage |
| sign-off in every mode and corner | SIGNOFF PASS | not reached: electrical fails | 016 to 019 |

The verdict lines:

    run 016: SIGNOFF FAIL creek (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 017: SIGNOFF FAIL creek (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 018: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 019: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Run 019's own checks had not finished when these figures were written.

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and the design review with both sets of
  findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, frozen.
- Self-checking testbench (tb/): nine runs, passing on the RTL and on the
  synthesized and final netlists.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/): fixed outline, the ring node in its north-east corner,
  scan chains stitched by placement, the planned sclk trunk with antenna
  diodes on its loads, global and detailed route, antenna rounds, the ECO
  stage and the hand-off views.
- In run 018 every sign-off class but electrical passes: setup and hold in
  both modes at every corner, clocks, DRC, LVS, routing, antennas, IR drop,
  crossings, equivalence, gate-level simulation, coverage and mutants. In run
  016 the clock report, scan shift, reset simulation, floorplan check and
  power ratio pass.
- Hand-off views of run 016 (`make views`): LEF abstract, Liberty models at
  three corners, SPEF, SDC for both modes, netlists and pin order per edge,
  each read back clean.

Open:

- Electrical: in run 019 nine read-data outputs of the upper capture macro
  exceed the SRAM's 64 fF limit (92.94 fF at slow) and three of its
  write-data inputs exceed the 0.595 ns slew limit (0.776 ns). The ECO's
  buffers at the read-data pins are legalized away from them in the crowded
  capture pin channel, and the write-data nets are not repaired. Every other
  sign-off class passes in run 018. signoff/pending lists the miss.
- The design is therefore not signed off, and no release has been made.
- Runs 017 to 019 reused earlier build folders; one `make signoff` from an
  empty build folder with the final flow has not been run.
- The keep-out beyond 1,990 um of the mid-west sclk pin stays: a trunk that
  reaches the whole core met the clock limits, but placement then spread east
  and setup at global route fell to -1.046 ns (run 014, plan section Trunk
  budget).
- Mutants: the `--seed 3` draw reaches the bar of 26 of 30 only when one
  survivor is set aside; the survivors and their reasons are in the run
  record Mutants and coverage.
- The IR drop assumes feed points at both ends of every TopMetal1 stripe,
  since the SoC's TopMetal2 straps are not known.
- The SRAM models for simulation and timing are the kit's; every figure that
  rests on them is an estimate.

## Use

Required tools: the `signoff` command (sign-off of this block; only its
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, KLayout,
Icarus Verilog 13, Python 3, make and jq, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow platform in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/creek.toml --only lock,design,bench,mutants,coverage`, the
model's self-tests, the flow through detailed placement with timing reports in
both modes, `signoff run --early` on the placed database, the floorplan
check, the four-state reset simulation and the scan shift on the placed
netlist.

`make signoff` rebuilds everything to GDS, writes the hand-off views, runs
`signoff run signoff/creek.toml --record` and then the own checks (reset simulation,
floorplan check, clock report on the routed trunk, scan shift on the final
netlist, power ratio). Other targets: the stages `make synth floorplan scan
pdn global_place scan_stitch repair place cts global_route detail_route antenna eco
eco_second eco_electrical final`, `make views`, `make timing`, `make check`, `make clock_cts`,
`make clock_route`, `make scan_sim`, `make power_ratio`, `make power_sources`,
`make gap_report`, `make reset_sim`, `make image` and `make image_final`.
`THREADS` (default 8) pins the thread count, and `CORDIC_ITERATIONS`
(default 10) sizes the CORDIC. A stage is redone when the content of its
inputs changes. Case sets are regenerated with `python3 model/generate.py`.

Runs are listed in runs/runs.rst, each with its record.
