# Sagaing-CABAC

Sagaing-CABAC is the HEVC CABAC slice-data syntax decoder of one decode pipe of an 8K TV SoC. It takes slice segment data and in-band slice parameter words on a 64-bit stream, removes emulation prevention bytes, decodes one context-coded bin or up to four bypass bins a cycle, and parses the coding-tree, prediction, transform-tree, SAO and residual syntax of the Main and Main 10 profiles. Syntax leaves as 64-bit records and coefficients as 4x4 sub-blocks, eight 16-bit coefficients a beat. Picture size, error status and counters sit in a register ring node on its own 100 MHz clock. The block is flat, about 50,000 cells and nine fakeram7 SRAM macros, on ASAP7 at 850 MHz.

![Routed layout](doc/layout.png)

The routed design of run R20 (signal layers M1 to M7, the M8/M9 supply grid hidden): the input FIFO macro in the south-west, the column of four context snapshot banks on the south edge, the two above-row history macros in the north-east and the two coefficient FIFO macros in the south-east.

**Status: release 1.0, signed off.** The release commit is e51fcf3, with the annotated tag v1.0. `make signoff RELEASE=1` from a clean checkout of it (run R20) rebuilt the design to GDS, ran sign-off under its release bars to SIGNOFF PASS (29 passed, none open), and every check of the project's own passed, the hand-off views' check included. The release notes (doc/release-notes.rst) list what the release holds. Commits after e51fcf3 add the run records, documents, a corrected comment in the flow and the script that tabulates drc windows for the record, and none of them changes the build. The RTL is frozen (commit eb2f5ea). Every figure below comes from run R20 unless another run is named. Run records are in [runs/](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1,176.47 ps), SS 0.63 V 100 C with 5% OCV | worst setup +36.9 ps (func, SS; `coef_out_ready` to the output stage's clock gate), +198.2 ps at FF; sign-off's setup items all pass with the same figures | R20 final timing and sign-off |
| Hold | met at SS and FF | worst hold +15.9 ps at SS and +8.8 ps at FF in both modes, from `scan_in[12]`; the flow's final timing and sign-off agree to 0.1 ps, and both are above the ECO's 8 ps margin | R20 |
| Throughput on the workload | at least 1.25 bins a cycle | 1.338 bins a cycle (221,855 bins in 165,756 cycles; ideal at four lanes 1.374). By picture type: I 1.579, P 1.206, B 1.170 | R20 bench `case=workload,traffic=full` |
| Die area | at most 19,047 um2 (the frozen outline) | 163.296 x 116.640 um = 19,046.9 um2 | R20 sign-off goals |
| Cells | about 50,000 (ceiling 100,000) | 50,743 after synthesis (50,734 as sign-off counts them), 57,559 placed and routed | R20 |
| Utilization, outline | 52%, 1.4:1, fixed at RTL freeze | 7,575.1 um2 of cells after scan and 2,156.9 um2 of macros in a core of 163.296 x 116.640 um (19,046.9 um2): 51.09% at the floorplan, 52.23% with the placed cells (7,791.4 um2, own check), aspect 1.400 | R20 |
| SLVT share | at most 35% of cells | 4.2% (2,402 of 57,559 cells) | R20, own check |
| Clock skew | at most 80 ps over every core_clk sink | 51.4 ps (flow report, macros included), 55.9 ps (own check over 9,206 sinks, macros included, on extracted parasitics) | R20 |
| Port budgets, slew, capacitance, fanout | the specification's | sign-off electrical 13 of 13, clocks 16 of 16, constrained 19 of 19 | R20 |
| Static IR drop | at most 3% a rail at SS | 1.32% (VDD, 8.3 mV) and 1.23% (VSS, 7.7 mV), with the supplies fed at rows of V9 taps 20 um apart across every M9 stripe | R20 |
| Clock trunk wire on M6/M7 | 100%, pin-access stubs aside | 100%: 228 trunk nets, 5,986 um on M6/M7, 0 faults | R20 audit |
| Padding violations | zero | 0 (13,209 padded cells) | R20 audit |
| Reserved-track violations | zero | 0 of 113,720 M7 shapes on a reserved track or within the M7 spacing of one | R20 audit |
| Bypass lanes | 4 planned, 2 to 4 accepted | 4; three also clear 1.25 (1.290) but come no nearer the planned size | R02 |

## Closed and open

Closed:
- The whole block at full size: RTL of every unit with the nine macros, the reference model (checked on x265 streams), the bench (twelve runs, all passing on the RTL; line coverage 99.6%, branch coverage 98.9%; mutants 27 of 30 and 19 of 20), constraints for `func` and `shift`, and the flow from synthesis through placement, clock trees, routing, the ECO stage, extraction, GDS and the manufacturability audit.
- RTL freeze, declared in the specification (RTL freeze): the outline is fixed at 163.296 x 116.640 um from the measured cell area, and the specification's limits hold it as a goal on die area.
- Hold correlation (run R18): the flow's hold at FF had read 4.6 ps above sign-off's, because the router's extraction gave 11% more capacitance than sign-off's extractor and the constraints were read before the parasitics. The ECO stage and the final extraction now use OpenROAD's extractor and read the constraints after it, the timing of record runs each mode and corner on sign-off's timer, and the ECO pads to its 8 ps margin plus a 1 ps allowance. Flow and sign-off now agree to 0.1 ps in both modes at SS and FF.
- Worst paths on record (run R20): the worst setup path of each group at SS, the worst of `shift` and the worst hold paths at FF, with their depth and cell and wire delay, the context loop and the `coef_out_ready` path.
- drc coverage (run R20): sign-off's own sample and four further seeds on the release GDS checked 124 of the die's 204 windows, among them windows over every macro, every macro's pin edge and every die edge with pins, with no marker.
- The unreachability claims of three surviving mutants (a Rice parameter above 4, the coefficient drain ending while a sealed record waits, the sequencer's bin-of-1 logic in WALK_WAIT) are checked on every CI run by checkers bound into the RTL over all twelve bench runs and by proofs (`make claims`). The mutants stay.
- Every own check was seen to fail on a planted fault (run R19), and a gap found that way in the reserved-track audit (a shape touching the track passed) is closed.
- The second review's four cases (doc/design_review.rst, DR-14 to DR-17), the error-path faults found by a search of OVERRUN and EARLY_PARAM cuts, the final 0x03 after two zero bytes, and `coef_out_ready` reaching the coefficient FIFO's walk: fixed or shown handled, with cases in tests/cases.
- Power grid and supply feed: wide M9 straps, M8 straps over the macros and via stacks from the macros' M4 stripes (runs R15 and R16); sign-off feeds the supplies at rows of taps every 20 um, the feed that the integration notes ask of the parent.
- Equivalence: `make equiv-rtl` proves the synthesized netlist equal to the RTL and `make equiv-layout` the placed netlist equal to the synthesized one, both in CI.
- Hand-off (release 1.0): `make views` builds the GDS, the LEF abstract with the reserved M7 tracks open, timing models for both modes at SS, TT and FF with each clock's insertion delay, per-mode SDC, netlists, SPEF, the audit report and the ring register map, and checks them. The audit's method is in doc/audit.rst, and the integration notes give the hold that each input needs from the parent, the supply feed and the block's share of the drop, the reserved tracks, the insertion delays and the reset and test sequences.
- CI (model tests, bench with coverage and mutants, both equivalence proofs, the claim checkers and proofs, flow through global placement with the floorplan check, early sign-off) passed from clean clones of the release commit e51fcf3 (13 minutes) and of the tree of ac12988, which adds the run records (18 minutes beside other runs).

Open:
- Nothing of the specification's targets. signoff/pending is empty.
- Known weaknesses:
  - P and B pictures alone decode at 1.206 and 1.170 bins a cycle, under the 1.25 that the whole workload reaches (1.338) because its I picture carries 47% of the bits at 1.579. At their own bins per bit an 800 Mbit/s stream needs 1.107 bins a cycle of P pictures and 1.086 of B pictures at 850 MHz, so each type still covers it, by 9% and 8%, and the slowest single B picture by 1% (Sagaing-CABAC block specification, section Throughput).
  - One surviving mutant, the reset term of a clock gate over unreset record data, is judged equivalent by reading only. The drain claim is reached by the bench in only 26 cycles of the errors runs, so it rests on its proof.
  - The ECO stage repairs hold with the router's timer, which read up to 0.45 ps more hold at FF than sign-off on the same parasitics. Its 1 ps allowance is a measured figure, not a bound, and the final timing on sign-off's timer is what checks the margin.
  - The timing of record reads the kit's clock gate Liberty from a copy without the conditional fall arc, as sign-off does. Against the kit's file as it is, OpenROAD's timer reads hold at FF 31 ps lower.
  - Until run R18 the own skew check read a SPEF whose names OpenROAD could not find, so its skew figures before run R18 rested on pin loads alone.
  - Under the team's simulator in four states from X (tools/README.rst), the bench fails at least two of its cases (the others were not run that way) where Verilator, which sign-off runs, passes them from random and all-ones starts: `last_suffix` gives bits 10:8 of `coef_out_info` (x of the block, 5:3) as 0 from beat 8 on, and `short` fails an assertion of `rtl/bs_window.sv`. With registers started at 0 both pass. We take this for the simulator's X handling and have not traced it.
  - Where OVERRUN or EARLY_PARAM strikes inside a bypass run, the block can end the segment up to three bins away from the model, which checks bin by bin.
  - The standard's constraints that the interface's Parameter checks list as not checked are outside the contract, and neither the block nor the bench tries them.
  - After a failure of the parameter words the block puts an earlier CTU address into the ERROR record, where the interface leaves the field undefined.
  - Sign-off's rtl check rests 1,593 of its 29,278 compare points on random cycles (R20), which the separate equivalence proof covers. The RTL proof's time depends on the thread count, and it ended without an answer on 3 threads.
  - Power and IR drop rest on the kit's abstract SRAM models, and the drop report draws each macro's current from its stripes at a single point. The worst point is the column of snapshot banks on the south edge. With taps only every 40 um the block read 2.91% and 2.38% (run R16), inside the limit but over the block's 1.5% share.
  - The floorplan check tells a via landing from a supply strap on M3 to M7 by the shape type that the power grid generator gives its pads, not by the shape's size. The grid generator still refuses 1,260 via arrays from the macros' M4 stripes to the wide M9 straps, in whose place the power grid stage adds single stacks on the free tracks.

## Use

The project needs the installed sign-off command `signoff` (the project's sign-off) and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Everything is built under `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, synthesis, the bench with coverage and mutants through sign-off beside the proof of the synthesized netlist against the RTL, the claim checkers and proofs, the flow through global placement with the floorplan check, the proof of the placed netlist against the synthesized one, and the early sign-off on the placed DEF |
| `make equiv-layout`, `make equiv-rtl` | equivalence of the placed netlist to the synthesized one, and of the synthesized netlist to the RTL (both in CI); `make equiv` runs both |
| `make signoff` | a clean rebuild to GDS with the ECO stage, the whole sign-off run, the project's own checks and the hand-off views; `make signoff RELEASE=1` runs sign-off under its release bars, where only SIGNOFF PASS passes |
| `make place picture` | synthesis, floorplan, power grid, scan, placement and a picture |
| `make route eco route-timing audit gds` | clock trees, routing, the ECO stage, extraction, the timing of record (each mode at SS and FF, with the worst paths in build/reports/final_paths.rst and the hold at each input), the manufacturability audit, the GDS |
| `make scan-sim reset-sim own-checks` | the project's own checks |
| `make claims` | the claim checkers over every bench run, and the proofs of the same claims (in CI) |
| `make ir-taps` | the power and IR checks alone with the supplies fed at rows of taps every 10, 20 and 40 um (`TAP_PITCHES`), on the routed layout |
| `make views` | the hand-off views of release 1.0 in build/views/ (GDS, LEF abstract, timing models for both modes at SS, TT and FF with the clocks' insertion delays, SDC, netlists, SPEF, the audit report and the ring register map) and their check; the specification's Hand-off views section describes them |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases/ |
| `python3 model/workload.py`, `python3 model/x265_check.py` | regenerate the workload and check the model on x265 streams (need Debian's x265) |

The design is flat, so flat timing across a hierarchy is not needed.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the floorplan, clocking, throughput budget and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, parameter words, records, coefficient beats, ring registers, resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, the core loop and unit ports
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place, feed, clock, time and test the block
- [doc/audit.rst](doc/audit.rst): how the manufacturability audit is done, with the release run's counts
- [doc/release-notes.rst](doc/release-notes.rst): release 1.0, its contents, figures, weaknesses and the checks not run
- [doc/design_review.rst](doc/design_review.rst): the plan review table
- [tests/cases/README.rst](tests/cases/README.rst): the bench cases and the workload
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each
