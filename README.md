# Sagaing-CABAC

Sagaing-CABAC is the HEVC CABAC slice-data syntax decoder of one decode pipe of an 8K TV SoC. It takes slice segment data and in-band slice parameter words on a 64-bit stream, removes emulation prevention bytes, decodes one context-coded bin or up to four bypass bins a cycle, and parses the coding-tree, prediction, transform-tree, SAO and residual syntax of the Main and Main 10 profiles. Syntax leaves as 64-bit records and coefficients as 4x4 sub-blocks, eight 16-bit coefficients a beat. Picture size, error status and counters sit in a register ring node on its own 100 MHz clock. The block is flat, about 50,000 cells and nine fakeram7 SRAM macros, on ASAP7 at 850 MHz.

![Routed layout](doc/layout.png)

The routed design of run R17 (signal layers M1 to M7, the M8/M9 supply grid hidden): the input FIFO macro in the south-west, the column of four context snapshot banks on the south edge, the two above-row history macros in the north-east and the two coefficient FIFO macros in the south-east.

**Status: signed off.** `make signoff` from a clean checkout of commit 9e8409c (run R17) rebuilt the design to GDS, ended with SIGNOFF PASS (29 checks passed, none open), and every check of the project's own passed. Since R12 the power grid has wide M9 straps, and sign-off feeds the supplies at rows of taps 20 um apart, the feed that the integration notes ask of the parent, instead of along every M9 pin (runs R13 and R15). Since R16 each macro supply stripe also has via stacks up to the wide straps. The RTL is frozen (commit eb2f5ea). The layout and sign-off figures below come from run R17, and the throughput from the bench in the same run. R17 rebuilt R16's layout unchanged, with the same figures, after the added pads took the grid generator's shape type for via landings. The synthesized netlist is proved equal to the RTL, and the placed netlist to the synthesized one, in CI from commit 6cad322. Run records are in [runs/](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1,176.47 ps), SS 0.63 V 100 C with 5% OCV | setup WNS +26.6 ps at SS, +191.9 ps at FF (flow, extracted); sign-off slack 36 of 36 items pass, worst setup +34.6 ps (func, SS) | R17 |
| Hold | met at SS and FF | +10.9 ps at SS, +8.1 ps at FF after the ECO (flow); sign-off worst hold +3.5 ps (FF), +11.5 ps at SS, both from `scan_in[5]` | R17 |
| Throughput on the workload | at least 1.25 bins a cycle | 1.338 bins a cycle (221,855 bins in 165,756 cycles; ideal at four lanes 1.374) | R17 bench `case=workload,traffic=full` |
| Cells | about 50,000 (ceiling 100,000) | 50,743 after synthesis (50,734 as sign-off counts them), 57,196 placed and routed | R17 |
| Utilization, outline | 52%, 1.4:1, fixed at RTL freeze | 7,575.1 um2 of cells after scan and 2,156.9 um2 of macros in a core of 163.296 x 116.640 um (19,046.9 um2): 51.09% at the floorplan, 52.23% with the placed cells (own check), aspect 1.400 | R17, floorplan |
| SLVT share | at most 35% of cells | 4.2% (2,402 of 57,196 cells) | R17, own check |
| Clock skew | at most 80 ps over every core_clk sink | 50.4 ps (flow report, macros included), 60.8 ps (own check over 9,206 sinks, macros included) | R17 |
| Port budgets, slew, capacitance, fanout | the specification's | sign-off electrical 13 of 13, clocks 16 of 16, constrained 19 of 19 | R17 |
| Static IR drop | at most 3% a rail at SS | 1.32% (VDD, 8.3 mV) and 1.23% (VSS, 7.7 mV), with the supplies fed at rows of V9 taps 20 um apart across every M9 stripe | R17 |
| Clock trunk wire on M6/M7 | 100%, pin-access stubs aside | 100%: 228 trunk nets, 5,986 um on M6/M7, 0 faults | R17 audit |
| Padding violations | zero | 0 (13,209 padded cells) | R17 audit |
| Reserved-track violations | zero | 0 of 113,720 M7 shapes | R17 audit |
| Bypass lanes | 4 planned, 2 to 4 accepted | 4; three also clear 1.25 (1.290) but come no nearer the planned size | R02 |

## Closed and open

Closed:
- The whole block at full size: RTL of every unit with the nine macros, the reference model (checked on x265 streams), the bench (twelve runs, all passing on the RTL; line coverage 99.6%, branch coverage 98.9%; mutants 27 of 30 and 19 of 20), constraints for `func` and `shift`, and the flow from synthesis through placement, clock trees, routing, the ECO stage, extraction, GDS and the manufacturability audit.
- RTL freeze, declared in the specification (RTL freeze): the outline is fixed at 163.296 x 116.640 um from the measured cell area.
- The second review's four cases (doc/design_review.rst, DR-14 to DR-17): a fully coded 32x32 block and an error inside a block were already handled and now have directed tests; dependent segments after an error are now dropped, and after a core reset the core now waits for a picture start before it takes the picture size.
- Error-path faults found by a search of OVERRUN and EARLY_PARAM cuts (a hang before the ERROR record, a stalled next segment, a missing zero sub-block 0, wrong beats of a dropped block), the final 0x03 after two zero bytes, and `coef_out_ready` reaching the coefficient FIFO's walk: fixed, with cases in tests/cases/errors.
- Sign-off: `make signoff` from a clean checkout (runs R11, R12, R14, R15, R16 and R17) ends with SIGNOFF PASS, and the project's own checks pass: scan shift through all 22 chains, the four-state reset simulation, utilization, SLVT share, skew over every core_clk sink, the manufacturability audit, the supply taps against the layout and the hand-off views. The drc item, open since R05, closed once the GDS left the kit's macros empty (run R10): the kit has no layout of them, and the LEF abstracts that we had drawn in their place carried the abstract's own M4 spacing faults.
- Power grid and supply feed: with only the 0.064 um M9 fingers, the drop stayed under 3% only if the parent fed every finger at least every 10 um (run R13). Wide M9 straps between the finger pairs and M8 straps over the macros (run R15) brought the drop with rows of taps every 20 um to 1.89% and 2.23%, and sign-off now judges that feed, which the integration notes ask of the parent. Via stacks from the macros' M4 stripes to the wide straps (run R16) take it to 1.32% and 1.23%, within the 1.5% that the integration notes keep for the block out of the specification's 3%.
- Equivalence: `make equiv-rtl` proves the synthesized netlist equal to the RTL (EQUIVALENT after 718 s on 8 threads; it needs at least 4), and `make equiv-layout` proves the placed netlist equal to the synthesized one. Both run in CI.
- Parameter checks: the interface lists every value that raises PARAMETER, the model makes each check, and the errors case drives each with a segment that breaks it, followed by one that must decode.
- Hand-off views (`make views`, described in the specification's Hand-off views section): timing models for both modes at SS, TT and FF, each written with its own corner alone, each clock's insertion delay at each corner, the LEF abstract with the reserved M7 tracks open, per-mode SDC, netlists, SPEF and GDS, with a check that fails on a model or a latency report out of corner order or a blocked reserved track.
- Integration notes (doc/integration.rst): pin edges and layers, the supply stripes and the feed the parent must give, the reserved M7 tracks, clock insertion delays, port budgets, resets and scan chains.
- CI (model tests, bench with coverage and mutants, both equivalence proofs, flow through global placement with the floorplan check, early sign-off) passed from a clean clone in 13 minutes at commit 9e8409c, the RTL proof ending EQUIVALENT after 435 s beside the bench.

Open:
- Nothing of the specification's targets. signoff/pending is empty.
- Known weaknesses:
  - Four surviving mutants (27 of 30 and 19 of 20 are caught) were read and judged equivalent or unreachable, with no test that could show them: a Rice parameter above 4 in `res_run`, the reset term of a clock gate over unreset record data, the coefficient FIFO's drain ending while a sealed record waits, which cannot meet an abort, and a state constant in the copy of the sequencer's next-state logic for a bin of 1, which the state that uses it never selects.
  - Where OVERRUN or EARLY_PARAM strikes inside a bypass run, the block can end the segment up to three bins away from the model, which checks bin by bin (20 of 630 cuts of a search showed this, and no other difference).
  - The standard's constraints that the interface's Parameter checks list as not checked (for example a largest transform block above the CTB, or a width that is not a multiple of the minimum coding block) are outside the contract, and neither the block nor the bench tries them.
  - After a failure of the parameter words the block puts an earlier CTU address into the ERROR record, where the interface leaves the field undefined and the bench does not compare it.
  - The workload's I picture carries 47% of its bits, so its bypass share is above a long-GOP average.
  - Sign-off's drc sees 41 of the die's 204 windows in a run (two different samples were clean in R10, the first again in R11, R12, R14, R15, R16 and R17, and the second again on R16's GDS). Windows of both samples cover parts of the input FIFO, snapshot and coefficient FIFO macros with their new via stacks (R16), but none covers the above-row macros.
  - The worst hold at sign-off is +3.5 ps at FF (R16), from the `scan_in[5]` port to a scan input, with the port's least input delay of 0 after the mean clock arrival. The parent has almost no room to bring that input sooner.
  - Sign-off's rtl check rests 1,610 of its 29,278 compare points on random cycles, which the separate equivalence proof covers.
  - The RTL proof's time depends on the thread count, and it ended without an answer on 3 threads.
  - Power and IR drop rest on the kit's abstract SRAM models, whose Liberty power sign-off adds to the specification's estimates, and the drop report draws each macro's current from its stripes at a single point, the macro's centre. The worst point is always the column of snapshot banks on the south edge, where the four banks draw their current from one short stretch of the edge. With taps only every 40 um the block reads 2.91% and 2.38% (R16), inside the limit but over the block's 1.5% share.
  - The floorplan check tells a via landing from a supply strap on M3 to M7 by the shape type that the power grid generator gives its pads, not by the shape's size.
  - The power grid generator's failed-via report still lists 1,260 refused via stacks from the macros' M4 stripes to the wide M9 straps, and 33 to fingers. Its arrays there would cross the reserved M7 tracks, so the power grid stage adds 4,600 single stacks on the free tracks in their place.

## Use

The project needs the installed sign-off command `signoff` (the project's sign-off) and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Everything is built under `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, synthesis, the bench with coverage and mutants through sign-off beside the proof of the synthesized netlist against the RTL, the flow through global placement with the floorplan check, the proof of the placed netlist against the synthesized one, and the early sign-off on the placed DEF |
| `make equiv-layout`, `make equiv-rtl` | equivalence of the placed netlist to the synthesized one, and of the synthesized netlist to the RTL (both in CI); `make equiv` runs both |
| `make signoff` | a clean rebuild to GDS with the ECO stage, the whole sign-off run, the project's own checks and the hand-off views |
| `make place picture` | synthesis, floorplan, power grid, scan, placement and a picture |
| `make route eco route-timing audit gds` | clock trees, routing, the ECO stage, extraction and timing at both corners, the manufacturability audit, the GDS |
| `make scan-sim reset-sim own-checks` | the project's own checks |
| `make ir-taps` | the power and IR checks alone with the supplies fed at rows of taps every 10, 20 and 40 um (`TAP_PITCHES`), on the routed layout |
| `make views` | the hand-off views in build/views/ (GDS, LEF abstract, timing models for both modes at SS, TT and FF, SDC, netlists, SPEF) and their check; the specification's Hand-off views section describes them |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases/ |
| `python3 model/workload.py`, `python3 model/x265_check.py` | regenerate the workload and check the model on x265 streams (need Debian's x265) |

The design is flat, so flat timing across a hierarchy is not needed.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the floorplan, clocking, throughput budget and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, parameter words, records, coefficient beats, ring registers, resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, the core loop and unit ports
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place, feed, clock, time and test the block
- [doc/design_review.rst](doc/design_review.rst): the plan review table
- [tests/cases/README.rst](tests/cases/README.rst): the bench cases and the workload
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each
