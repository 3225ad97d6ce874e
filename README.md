# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of run 009](runs/009_first_routed_layout.png)

The picture is the routed database of run 009 with its fill. Macros: two
table pairs along the north edge, the alignment buffer in the south-west
corner and the capture pair on the south edge. The empty east strip is the
keep-out beyond the clock reach of the sclk trunk, crossed only by the wires
to the east and ring pins (see Open items).

## RTL freeze

The RTL is frozen at commit c6ea891. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the synthesized standard-cell
area is 407,800 um2 (387,836 um2 without buffers, 31,690 cells without
buffers), 425,139 um2 after scan replacement, and the seven macros take
885,228 um2. The outline that 52% utilization at 1.6:1 gives is a core of
2,015.04 x 1,262.52 um inside a die of 2,035.20 x 1,285.20 um
(2,615,639 um2).

## Targets and results

Figures are from run 009 (RTL and flow of commit 745b150, sign-off
configuration of 64647bb), except where a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | testbench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | testbench, workload run |
| size | about 31,000 cells | 31,690 cells without buffers at freeze (31,016 in run 009) | synthesis |
| setup, func, slow, extracted | 0 | -0.169 ns, 2 of 5,552 endpoints (table read) | run 009 sign-off |
| hold, all modes and corners | 0 | met (+0.003 ns at fast) | run 009 sign-off |
| sclk insertion, routed trunk, slow | 2.7 ns | 2.160 to 2.588 ns | run 009, `clock_report.tcl` |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.428 / 0.187 ns | run 009 |
| gate arrival from the sclk pin, slow | 1.0 ns | 0.149 ns | run 009 |
| port registers about their mean | 300 ps | -66 to +129 ps | run 009 |
| idle-to-load cell power, slow / typ / fast | 15% | 13.3% / 13.3% / 13.3% | run 009, `power_ratio.sh` |
| static IR drop, VDD / VSS | 3% per rail | 0.35% / 0.32% | run 009 sign-off |
| global-route overflow | 0 | 0 | run 009 |
| router and antenna violations | 0 | 0 | run 009 sign-off |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (28 of 30 with `--seed 2`) | `signoff --only mutants` |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | run 009 sign-off |
| sign-off in every mode and corner | SIGNOFF PASS | not reached: electrical, slack, clocks, rtl fail | run 009 |

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst) and the design
  review with both sets of findings (doc/design_review.rst).
- Bit-accurate reference model and case generator (model/), with the case sets
  in tests/cases/.
- RTL of every unit (rtl/), sized at CORDIC_ITERATIONS = 10, frozen.
- Self-checking testbench (tb/): nine runs, all passing on the RTL and on the
  synthesized and final netlists.
- Constraints for both modes (constraints/) and the flow from synthesis to GDS
  (Makefile, flow/): scan chains stitched by placement, the planned sclk trunk,
  global and detailed route, an ECO stage and the hand-off views.
- Hand-off views of run 009 (`make views`): LEF abstract, Liberty models at
  three corners, SPEF, SDC for both modes, netlists and pin order per edge,
  each read back clean.
- Own checks: scan shift through every chain (scripts/scan_shift.sh), the
  four-state reset simulation (scripts/reset_sim.sh), the floorplan check, the
  per-region clock report and the idle-to-load power ratio.

Open:

- Run 009 fails four sign-off classes (see the run record First routed layout):
  `scan_en` had no buffer tree, five clock buffers drove 16 loads, 17 clock
  pins had 176 ps of slew at typical, two table reads miss setup by up to
  0.169 ns, and two constant registers of the RTL failed the RTL comparison.
  signoff/pending lists each with its figure. The fixes are in the RTL since
  c6ea891 and in the flow since 5d0539a.
- Run 012, with those fixes, routed without violation, but its antenna stage
  failed twice at extraction: the `sclk` port net's parasitics came out
  without its port and load (run record Closure fixes). No GDS of the fixed
  design exists yet, so the fixes are not signed off.
- `make signoff` has not been run as one command from a clean checkout; its
  stages have each been run.
- The keep-out beyond 1,990 um of the mid-west sclk pin empties the east strip,
  and the ring node sits in the centre, not in its north-east corner: a fence
  there made global placement diverge.
- Mutants: a third draw (`--seed 3`) catches 25 of 30 unless the prover
  settles two survivors; the survivors and their reasons are in the run
  record Mutants and coverage.
- The locked limits give a planned size of 62,000 cells, twice the
  specification's 31,000; signoff/pending lists it, and the design is sized
  to the specification.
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

It runs `signoff run signoff/creek.toml --only lock,design,bench,mutants`, the
model's self-tests, the flow through detailed placement with timing reports in
both modes, `signoff run --early` on the placed database, the floorplan
check, the four-state reset simulation and the scan shift on the placed
netlist.

`make signoff` rebuilds everything to GDS, writes the hand-off views, runs
`signoff run signoff/creek.toml` and then the own checks (reset simulation,
floorplan check, clock report on the routed trunk, scan shift on the final
netlist, power ratio). Other targets: the stages `make synth floorplan scan
pdn global_place scan_stitch repair place cts global_route detail_route antenna eco
final`, `make views`, `make timing`, `make check`, `make clock_cts`,
`make clock_route`, `make scan_sim`, `make power_ratio`, `make power_sources`,
`make gap_report`, `make reset_sim`, `make image` and `make image_final`.
`THREADS` (default 8) pins the thread count, and `CORDIC_ITERATIONS`
(default 10) sizes the CORDIC. A stage is redone when the content of its
inputs changes. Case sets are regenerated with `python3 model/generate.py`.

Runs are listed in runs/runs.rst, each with its record.
