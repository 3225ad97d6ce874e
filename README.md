# Creek-PSD

Creek-PSD is the two-reader phase-pattern servo demodulator of an industrial
drive SoC. It takes four 6-bit samples per cycle from each of two readers while
servo gate is high, decodes the Gray-coded track ID with a joint two-reader
Viterbi detector, measures both readers' chevron field phases with quadrature
correlators and a pipelined CORDIC, and returns one merged position word per
wedge with a consistency flag. It is built flat in IHP SG13G2 at 117.5 MHz
(sclk, 8.51 ns) with seven SRAM macros, four gated regional branches of sclk
and an asynchronous 25 MHz ring clock (rclk) for its control registers.

![Routed layout of run 021](runs/021_closing_run.png)

The picture is the final database of run 021 with its fill. Macros: two
table pairs along the north edge, the alignment buffer in the south-west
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

Run 021 is the closing run: `make signoff THREADS=8` on a clean checkout of
commit 22a4e3a with an empty build folder. It rebuilt every stage from
synthesis to GDS, the three ECO rounds included, wrote the views, ran the
sign-off with `--record` and the own checks, in 18,341 s (run record Closing
run, second part). Every figure below comes from that run unless the row
says otherwise.

    SIGNOFF PASS creek: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

| target | limit | measured | source |
|---|---|---|---|
| position latency, last burst sample to `sv_pos_valid` | 24 cycles | 21 cycles | sign-off bench, workload run |
| positions returned, back-to-back wedges | 100% | 100% | sign-off bench, workload run |
| size | about 31,000 cells | 31,688 cells, buffers and ties aside | sign-off size |
| setup, func, slow / typ / fast, extracted | 0 | +0.051 / +3.339 / +3.716 ns | sign-off slack |
| setup, shift, slow / typ / fast | 0 | +0.042 / +3.491 / +5.439 ns | sign-off slack |
| hold, func and shift, slow / typ / fast | 0 | +0.053 / +0.053 / +0.049 ns | sign-off slack |
| TNS, every mode and corner | 0 | 0 | sign-off slack |
| sclk insertion, routed trunk, slow / fast | 2.7 ns | 2.073 to 2.455 / 0.925 to 1.090 ns | `clock_report.tcl`, extracted |
| skew over all sclk sinks, slow / fast | 0.6 ns | 0.381 / 0.166 ns | `clock_report.tcl` |
| gate arrival from the sclk pin, slow / fast | 1.0 ns | 0.159 / 0.071 ns | `clock_report.tcl` |
| port registers about their mean, slow | 300 ps | -66 to +57 ps | `clock_report.tcl` |
| clock-pin slew at typical | 150 ps | 144.99 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty | met; worst SRAM input slew 0.529 of 0.595 ns, worst load 294 of 300 fF | sign-off electrical |
| idle-to-load cell power, slow / typ / fast | 15% | 14.0% / 14.0% / 14.0% (11.7% to 11.8% with the SRAMs) | `power_ratio.sh`, final netlist, extracted |
| static IR drop, VDD / VSS | 3% per rail | 0.363% / 0.355% | sign-off ir |
| global-route overflow | 0 | 0 | flow |
| router violations, antenna nets | 0 | 0, 0 | sign-off routing, antenna |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (default draw) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100%, 100% (two reasoned exclusions) | sign-off coverage |
| sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS | sign-off |

Own checks of run 021, all passing: four-state reset simulation, floorplan
check, clock report on the routed trunk, scan shift through all nine chains
of the final netlist, and the power ratio. The commits after 22a4e3a change
no design, constraint or layout-flow file; on commit 9049451 with run 021's
build folder, the new testbench passed on the RTL and the netlists and
`make views abstract_compare` rewrote only the views.

The verdict lines of the earlier closing runs, which reused build folders:

    run 016: SIGNOFF FAIL creek (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 017: SIGNOFF FAIL creek (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 018: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    run 019: SIGNOFF FAIL creek (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0", and it rests
on run 021's database. The
commits after 22a4e3a change the testbench, the interface specification,
the timing-model script and the documents, not the design or the layout
flow. The hand-off views are rebuilt from run 021's final database with
`make views abstract_compare` (doc/integration.rst, section Hand-off views).
None of them is committed. The Liberty abstract at slow agrees with the flat
design's extracted timing within 0.001 ns on every port (limit 50 ps).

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
  (Makefile, flow/), with the capture pair stacked and both its macros facing
  north, the global-route estimate per layer and the macro-pin report.
- Sign-off: run 021 gives SIGNOFF PASS from an empty build folder, and its
  own checks pass.
- Hand-off views of release 1.0, each read back clean, and the timing
  abstract against flat timing.

Open:

- The global-route estimate still reads long nets about 30% low (median
  1.32 over nets above 100 fF in run 021), so the ECO still repaired a class
  of slew and capacitance misses at its margin (131 capacitance, 36 slew in
  its first round) and setup read 0.45 ns worse after detailed routing than
  on the global routes. A per-layer fit taken from one run does not carry to
  the next.
- Several sign-off figures pass with little room: clock-pin slew 144.99 of
  150 ps at typical, one register output at 294 of 300 fF, setup +0.042 ns
  in shift mode at slow.
- Mutants: the `--seed 3` draw reaches the bar of 26 of 30 only when one
  survivor is set aside; the survivors and their reasons are in the run
  record Mutants and coverage.
- The keep-out beyond 1,990 um of the mid-west sclk pin stays: a trunk that
  reaches the whole core met the clock limits, but placement then spread east
  and setup at global route fell to -1.046 ns (run 014, plan section Trunk
  budget).
- The IR drop assumes feed points at both ends of every TopMetal1 stripe,
  since the SoC's TopMetal2 straps are not known.
- The timing abstract is compared with flat timing at slow, typical and fast
  on every port, but its clock tree paths are not. Release 1.0's models have
  falling-edge clock tree paths half a period short; views written now carry
  the right ones (integration notes, section Abstract against flat timing).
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
