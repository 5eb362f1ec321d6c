# Sagaing-CABAC

Sagaing-CABAC is the HEVC CABAC slice-data syntax decoder of one decode pipe of an 8K TV SoC. It takes slice segment data and in-band slice parameter words on a 64-bit stream, removes emulation prevention bytes, decodes one context-coded bin or up to four bypass bins a cycle, and parses the coding-tree, prediction, transform-tree, SAO and residual syntax of the Main and Main 10 profiles. Syntax leaves as 64-bit records and coefficients as 4x4 sub-blocks, eight 16-bit coefficients a beat. Picture size, error status and counters sit in a register ring node on its own 100 MHz clock. The block is flat, about 50,000 cells and nine fakeram7 SRAM macros, on ASAP7 at 850 MHz.

![Placed layout](doc/layout.png)

The placed design of run R03: the input FIFO macro in the south-west, the four context snapshot banks on the south edge, the two above-row history macros in the north-east and the two coefficient FIFO macros in the south-east, under the M8/M9 supply grid.

**Status: not signed off.** The design is synthesized, placed, routed, repaired by an ECO stage and through two whole sign-off runs; the open items are listed below and in [signoff/pending](signoff/pending). The layout figures come from run R06 at commit def85ed, the throughput from the bench in the CI run at commit 43b7abb; run records are in [runs/](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1,176.47 ps), SS 0.63 V 100 C with 5% OCV | setup WNS +18.6 ps at SS, +197.2 ps at FF, extracted; sign-off slack 36 of 36 items pass | R06 |
| Hold | met at SS and FF | +18.1 ps at SS, +8.2 ps at FF after the ECO | R06 |
| Throughput on the workload | at least 1.25 bins a cycle | 1.338 bins a cycle (221,855 bins in 165,757 cycles; ideal at four lanes 1.374) | bench `case=workload,traffic=full` |
| Cells | about 50,000 (ceiling 100,000) | 50,692 after synthesis, 56,621 placed and routed | R06 |
| Utilization, aspect | 52%, 1.4:1 | 51.08% at the floorplan, aspect 1.400, core 163.296 x 116.640 um | R06 |
| SLVT share | at most 35% of cells | 5.3% | R06, own check |
| Clock skew | at most 80 ps over every core_clk sink | 42.7 ps (flow report), 63.1 ps (own check, macros' clock pins included) | R06 |
| Port budgets, slew, capacitance, fanout | the specification's | sign-off electrical 13 of 13, clocks pass | R06 |
| Static IR drop | at most 3% a rail at SS | 1.25% (VDD, 7.9 mV) and 1.44% (VSS, 9.1 mV), with the supplies fed over the 71 M9 pin shapes of each net | R06 |
| Clock trunk wire on M6/M7 | 100%, pin-access stubs aside | 100%: 270 trunk nets, 4,960 um on M6/M7, 0 faults | R06 audit |
| Padding violations | zero | 0 | R06 audit |
| Reserved-track violations | zero | 0 of 98,669 M7 shapes | R06 audit |
| Bypass lanes | 4 planned, 2 to 4 accepted | 4; three also clear 1.25 (1.290) but come no nearer the planned size | R02 |

## Closed and open

Closed:
- The whole block at full size: RTL of every unit with the nine macros, the reference model (checked on x265 streams), the bench (twelve runs, all passing on the RTL, line and branch coverage above 90%), constraints for `func` and `shift`, and the flow from synthesis through placement, clock trees, routing, the ECO stage, extraction, GDS and the manufacturability audit.
- Whole sign-off run R06: lock, size, structure, placement, design, grid, coverage, crossings, LVS, equivalence of the final netlist to the synthesis netlist, macros, bench, electrical, parasitics, slack in both modes at both corners, corners, routing, power, clocks, SDC, constrained, exceptions, IR drop, and gate-level simulation of the synthesis and final netlists from random starts pass.
- The project's own checks: scan shift through all 22 chains, four-state reset simulation, utilization, SLVT share, skew over every core_clk sink, the audit.

Open:
- Mutants: 24 of 30 caught in the general draw, 26 needed (signoff/pending).
- The equivalence proof of the placed netlist against the RTL gives no answer within 40 minutes on the current RTL and is out of CI (signoff/pending, `equiv-rtl`).
- The DRC deck finds M4.S.2 spacing markers at the mirrored input FIFO macro's pins in R05 and R06 (32 in 41 of 204 windows); it stays in signoff/pending until a run shows it gone.
- Known weaknesses not yet fixed: a segment cut so that OVERRUN strikes at one point of the residual data was seen to hang without its ERROR record (found by a bench probe, not in the committed cases); the front end keeps a final 0x03 after two zero bytes that the standard and the model drop (it matters only for a truncated segment); `coef_out_ready` also steers the coefficient FIFO's sub-block walk, not only the output stage's load enables (it meets timing with 45 ps to spare); the GDS holds the fakeram7 macros as their LEF abstracts; the IR check feeds the grid over all M9 pins, not from bumps.

Not done: RTL freeze is not declared, and the sign-off's rtl check (final netlist against the RTL by random runs) had not reported when this was written. CI runs the bench with coverage and mutants, the flow through global placement with the floorplan check, and the early sign-off; from a clean clone it took 12 minutes at commit 43b7abb.

## Use

The project needs the installed sign-off command `signoff` (the project's sign-off) and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Everything is built under `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, the bench with coverage and mutants through sign-off, the flow through global placement with the floorplan check, and the early sign-off on the placed DEF |
| `make equiv` | equivalence of the placed netlist to the RTL (out of CI for now) |
| `make signoff` | a clean rebuild to GDS with the ECO stage, the whole sign-off run and the project's own checks |
| `make place picture` | synthesis, floorplan, power grid, scan, placement and a picture |
| `make route eco route-timing audit gds` | clock trees, routing, the ECO stage, extraction and timing at both corners, the manufacturability audit, the GDS |
| `make scan-sim reset-sim own-checks` | the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases/ |
| `python3 model/workload.py`, `python3 model/x265_check.py` | regenerate the workload and check the model on x265 streams (need Debian's x265) |

The design is flat, so flat timing across a hierarchy is not needed.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the floorplan, clocking, throughput budget and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, parameter words, records, coefficient beats, ring registers, resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, the core loop and unit ports
- [doc/design_review.rst](doc/design_review.rst): the plan review table
- [tests/cases/README.rst](tests/cases/README.rst): the bench cases and the workload
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each
