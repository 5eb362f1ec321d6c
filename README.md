# Sagaing-CABAC

Sagaing-CABAC is the HEVC CABAC slice-data syntax decoder of one decode pipe of an 8K TV SoC. It takes slice segment data and in-band slice parameter words on a 64-bit stream, removes emulation prevention bytes, decodes one context-coded bin or up to four bypass bins a cycle, and parses the coding-tree, prediction, transform-tree, SAO and residual syntax of the Main and Main 10 profiles. Syntax leaves as 64-bit records and coefficients as 4x4 sub-blocks, eight 16-bit coefficients a beat. Picture size, error status and counters sit in a register ring node on its own 100 MHz clock. The block is flat, about 50,000 cells and nine fakeram7 SRAM macros, on ASAP7. It comes in two speed grades from the same RTL, outline and pins: 850 MHz, the first release, and 950 MHz. From release 1.2 each grade carries spare cells, added by an ECO on its signed-off layout, and a scripted metal-only ECO flow that has been run once. Release 1.3 mends five faults of the RTL found at the ports and lays both grades out again behind release 1.2's abstract.

![Routed layout](doc/layout.png)

The routed 850 MHz release layout of run R35 (signal layers M1 to M7, the M8/M9 supply grid hidden): the input FIFO macro in the south-west, the column of four context snapshot banks on the south edge, the two above-row history macros in the north-east and the two coefficient FIFO macros in the south-east.

**Status: release 1.3, both grades signed off with spare cells.** Release 1.3 is the mended RTL (five faults, each with a failing bench case before its mend), laid out again in both grades with release 1.2's pins, with the spare ECO on each release layout. `make signoff` builds the 850 MHz release in build/, applies the spare ECO in build/spares/ and signs off the spare layout with signoff/sagaing_cabac_spares.toml; `make signoff GRADE=950` does the same in build/950/ and build/950/spares/. `make signoff SPARES=0` (with or without `GRADE=950`) signs off the release layout alone. The commits named below are commits of this repository; no release tag is in it.

- Release 1.3: both grades, signed off at commit 76ee19b from clean checkouts by run R35 (850 MHz, `make signoff RELEASE=1`, `SIGNOFF PASS sagaing_cabac_spares: 30 passed`) and run R36 (950 MHz, `make signoff GRADE=950 RELEASE=1`, `SIGNOFF PASS sagaing_cabac_950_spares: 30 passed`), with every own check, the views check and the spare check passing. The faults and their cases are in run R33, the layouts' first builds and the recorded figures in run R34. The abstract is release 1.2's pin for pin; the boundary timing is not (section Targets and results).
- Release 1.2: both grades with spare cells, signed off at commit 8672ab9 from clean checkouts by run R31 (850 MHz, `make signoff RELEASE=1`, `SIGNOFF PASS sagaing_cabac_spares: 30 passed`) and run R32 (950 MHz, `make signoff GRADE=950 RELEASE=1`, `SIGNOFF PASS sagaing_cabac_950_spares: 30 passed`), with every own check, the views check and the spare check passing, and the metal-only ECO flow with its dry run (run R29). Each run's release layout under the spares was equal byte for byte to a clean build at e51fcf3 or 91ba7fe (`make compare-layouts`). In a first try at commit 090e5f0 (run R30) the 950 MHz grade's views check failed on a fault in the make file, which 8672ab9 mends; that commit changes nothing else. Release 1.2 is rebuilt from its own commit: run R34 rebuilt it at 8672ab9 with R31's and R32's spare counts and timing.
- Release 1.1: the 950 MHz grade was signed off at commit 91ba7fe (run R25, `make signoff GRADE=950 RELEASE=1` from a clean checkout, SIGNOFF PASS), with the 850 MHz release of 1.0 unchanged. Both release layouts are rebuilt by the default build of commit 8672ab9, whose final DEF and GDS were equal byte for byte to those of clean builds at e51fcf3 and 91ba7fe (runs R27, R28, R31, R32).
- Release 1.0: the 850 MHz grade, signed off at commit e51fcf3 by run R20 (`make signoff RELEASE=1` from a clean checkout, SIGNOFF PASS). A clean checkout of e51fcf3 itself now fails sign-off's lock check, which asks for limits files that the commit lacks; commit 8672ab9 rebuilds its layout (runs R24, R27, R31).

The release notes (doc/release-notes.rst) list what each release holds. The RTL was frozen at commit eb2f5ea, and release 1.3 is the one release that changes it (commit 61ad08c, the five mends). Figures below come from the runs named in each row. Run records are in [runs/](runs/runs.rst).

Spare clusters of release 1.3 (each spare red, each cluster framed; drawn by `eco/spares/picture.py` from the GDS and DEF of runs R35 and R36):

| 850 MHz | 950 MHz |
|---|---|
| ![Spare clusters, 850 MHz](doc/spares_850.png) | ![Spare clusters, 950 MHz](doc/spares_950.png) |

## Targets and results

### Release 1.3, both grades with spare cells

Each figure of release 1.3 comes from the grade's release run (R35 at 850 MHz, R36 at 950 MHz), whose layouts equal those of run R34 byte for byte, unless another run is named, beside release 1.2's (R31, R32). Every target of both grades holds. The rows that release 1.3 leaves as they were (throughput, die, outline, pins, bypass lanes) are in the tables of each grade below, which give release 1.1's figures; the workload's bins and cycles are unchanged (run R33).

| Figure | Specification | 850 MHz, 1.3 | 850 MHz, 1.2 | 950 MHz, 1.3 | 950 MHz, 1.2 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, every own check and the views check passing | PASS, 30 checks (R35) | PASS, 30 checks (R31) | PASS, 30 checks (R36) | PASS, 30 checks (R32) |
| Worst setup, func SS / FF | met, with 5% OCV and the specification's uncertainty | +24.1 / +205.8 ps | +32.8 / +198.1 ps | +4.7 / +173.6 ps | +14.4 / +165.5 ps |
| Worst hold at SS / FF, both modes | met | +22.4 / +9.0 ps | +11.7 / +8.7 ps | +26.8 / +9.1 ps | +33.1 / +9.0 ps |
| Worst setup path at SS | | the next-context loop, `u_seq/ctrl[32]` to the engine's context state | `coef_out_ready` into the output stage's clock gate | bit window through the engine and the run decoder into the coefficient FIFO's `u_gate_hold` enable | `coef_out_ready` into the output stage's clock gate |
| Least input hold at FF (integration notes) | | +10.0 ps (`scan_in[18]`) | +8.7 ps (`scan_in[12]`) | +9.4 ps (`ring_in_data[13]`) | +9.4 ps (`ring_in_node[5]`) |
| Abstract and boundary timing against 1.2 | | 1.2's pins; clock-to-output up to +74.4 ps, insertion up to -11.9 ps | | 1.2's pins; clock-to-output up to +108.9 ps, insertion up to +28.5 ps | |
| Cells after synthesis (sign-off's count); spares | about 50,000 | 51,155; 1,286 | 50,734; 1,278 | 50,870; 1,285 | 50,709; 1,286 |
| Utilization at placement, and of the final die with spares | 52% at placement | 52.46%, 55.29% | 52.23%, 55.27% | 52.56%, 55.35% | 52.30%, 55.33% |
| SLVT share | at most 35% | 4.4% (2,590 of 58,642 cells) | 4.1% | 8.8% (5,190 of 58,839 cells) | 8.1% |
| Clock skew, every core_clk sink | at most 80 ps | 52.2 ps | 55.9 ps | 30.8 ps | 50.3 ps |
| Power at SS on the workload, leakage | | 36.55 mW, 1.48 mW | 36.60 mW, 1.47 mW | 41.00 mW, 1.67 mW | 41.02 mW, 1.64 mW |
| Static IR drop at SS, VDD / VSS | 3%, of which the block keeps 1.5% | 1.32% / 1.23% | 1.32% / 1.23% | 1.12% / 1.14% | 1.12% / 1.14% |
| Audit: trunk, padding, reserved-track faults | 0, 0, 0 | 0, 0, 0 (240 trunk nets, 13,192 padded cells, 113,629 M7 shapes) | 0, 0, 0 | 0, 0, 0 (225 trunk nets, 13,180 padded cells, 123,046 M7 shapes) | 0, 0, 0 |
| Frozen: cells added, removed, resized, moved; nets rerouted | only spares added | 1,286, 0, 0, 0; 164 tie nets | 1,278, 0, 0, 0; 166 tie nets | 1,285, 0, 0, 0; 166 tie nets | 1,286, 0, 0, 0; 166 tie nets |
| Spares: share of the placed cells, clusters | about 2% | 2.24% of 57,356, 82 | 2.22%, 83 | 2.23% of 57,554, 83 | 2.23%, 83 |
| Largest distance from a placed cell to a cluster | about 10 um | 10.69 um | 10.62 um | 10.59 um | 10.55 um |

The ECO's own targets are in the specification (Sagaing-CABAC block specification, section Spare cells and ECOs) and are measured by `make spare-check`.

### 850 MHz, release 1.1

Release 1.0's figures, from run R20 unless another run is named. Run R24 rebuilt the same layout at commit e510763 and read the same setup and hold per mode and corner, the same hold at each input at FF, cells, drop and skew.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1,176.47 ps), SS 0.63 V 100 C with 5% OCV | worst setup +36.9 ps (func, SS; `coef_out_ready` to the output stage's clock gate), +198.2 ps at FF; sign-off's setup items all pass with the same figures | R20 final timing and sign-off |
| Hold | met at SS and FF | worst hold +15.9 ps at SS and +8.8 ps at FF in both modes, from `scan_in[12]`; the flow's final timing and sign-off agree to 0.1 ps, and both are above the ECO's 8 ps margin | R20 |
| Throughput on the workload | at least 1.25 bins a cycle | 1.338 bins a cycle (221,855 bins in 165,756 cycles; ideal at four lanes 1.363 by field, 1.374 by whole runs). By picture type: I 1.579, P 1.206, B 1.170 | R20 bench `case=workload,traffic=full` |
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

### 950 MHz, release 1.1

The grade's targets are the specification's with the clock and what follows from it scaled (Sagaing-CABAC block specification, section Speed grade 950 MHz). Figures from run R25, the grade's sign-off from a clean checkout, unless another run is named; its layout is run R23's, byte for byte.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 950 MHz (1,052.63 ps), SS 0.63 V 100 C with 5% OCV | worst setup +15.1 ps (func, SS; `coef_out_ready` to the output stage's clock gate), +164.6 ps at FF; register to register +22.2 ps; sign-off's setup items all pass | R25 final timing and sign-off |
| Hold | met at SS and FF | worst hold +33.1 ps at SS and +9.0 ps at FF in both modes; at the inputs at FF at least +10.3 ps (`ring_in_node[5]`) | R25 |
| Port budgets | bitstream 475 ps, syntax 528 ps, coefficient 685 ps, ring 4 ns, scan 3 ns (shift); crossings and resets bounded to 1,052.63 ps | met: sign-off's slack, sdc and constrained items all pass | R25 |
| Throughput on the workload | at least 1.25 bins a cycle | 1.338 bins a cycle, the same cycles as at 850 MHz; at 950 MHz the workload covers 800 Mbit/s by 1.40, P pictures by 1.22 and B pictures by 1.20 | R25 bench |
| Die area, pins | at most 19,047 um2; the release's outline, pins and reserved tracks | 163.296 x 116.640 um = 19,046.9 um2; the abstract equals the release's pin for pin (469 pins) with the same 851 reserved M7 tracks | R25 goals and views check |
| Cells | about 50,000 (ceiling 100,000) | 50,718 after synthesis (50,709 as sign-off counts them), 57,694 placed and routed | R25 |
| Utilization, outline | 52%, 1.4:1 | 52.30% with the placed cells (7,804.1 um2), aspect 1.400 | R25, own check |
| SLVT share | at most 35% of cells | 8.3% (4,795 of 57,694 cells) | R25, own check |
| Clock skew | at most 80 ps over every core_clk sink | 50.3 ps (own check, macros included, extracted parasitics) | R25 |
| Static IR drop | at most 1.5% a rail at SS (the block's share), the release's taps | 1.12% (VDD, 7.04 mV) and 1.14% (VSS, 7.19 mV), on 41.0 mW | R25 |
| Clock trunk wire on M6/M7 | 100%, pin-access stubs aside | 100%: 224 trunk nets, 6,673 um on M6/M7, 0 faults | R25 audit |
| Padding and reserved-track violations | zero | 0 (13,237 padded cells), 0 of 123,045 M7 shapes | R25 audit |

## Closed and open

Closed:
- Decoding fixes (release 1.3): a stale merge_idx on an uncoded PU with MaxNumMergeCand 1, a transform split inferred below depth 0 that was lost when the parent's chroma flags were 0, a hang on a segment without a parameter word, an MVD out of range reported one operation late behind wrapped records, and a counter snapshot that a core reset turned into zeros. Each has a case in the bench (`inter`, `intra`, `errors` and `resolution` runs) that fails on release 1.2's RTL and with its own mend taken out, and passes on the mended RTL, with coverage and mutants (run R33). Both grades were laid out again with release 1.2's pin table, the spare ECO applied and signed off (runs R34, R35, R36).
- Throughput rule (Sagaing-CABAC block specification, section Throughput): the engine decodes bypass runs field by field, and the field table, counted on the workload, gives exactly the 162,815 cycles with a bin that the bench's workload run measures (BUSY_COUNT less BUBBLE_COUNT). The bubble table lists the design's events and costs, and the workload's 2,878 bubbles are derived from it. It gives the second bubble of a node after a skipped CU with MaxNumMergeCand 1 and the most that an intra TU waits for its modes (2 cycles a TU, 3 an NxN CU), and the section gives the cycles between segments that BUSY_COUNT leaves out (7 for a segment of three parameter words), measured with a probe in runs R37 and R39. The interface now states the ERROR_STATUS crossing of two causes, the picture size copy's completion and eleven other rules that were open.
- Spare cells (release 1.2): `make spares` adds 83 clusters of 16 RVT kinds (inverters and buffers of two drives, NAND2, NOR2, NAND3, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, tie cells and an `SDFHx1` scan flip-flop) on a 15 um grid to the final layout of either grade, into the sites of fillers and decaps, with every input on the cluster's tie nets and every output open. Only the tie nets are routed, on M2 to M5, in a scratch session that holds every other net as fixed wiring, and their wiring is spliced into the DEF. 1,278 spares at 850 MHz and 1,286 at 950 MHz (2.2% of the placed cells), every placed cell within 10.62 um of a cluster, no released cell moved and no released net rerouted (runs R27, R28, and the release runs R31, R32). Each grade's spare configuration holds a `[frozen]` table against the release's final DEF. `make spare-check` measures the ECO's targets, and the views add the spare map, which the views check compares with the final DEF (seen to fail on a spare moved by one site and on a missing row).
- Drop-in: `make port-comparison` compares each input's hold at FF, each output's clock-to-output delay, the timing models' input arcs and each clock's insertion delay of the spare layout with the release layout of the same commit (seen to fail on the other grade's views). In release 1.3 the timing models and insertion delays moved by under 1 ps but for one clock-to-output delay at 950 MHz (+1.03 ps at SS), and at 850 MHz the inputs' hold at FF moved by up to 1.65 ps because the budgets' reference register changed (runs R35, R36). Against release 1.2 the abstract is the same pin for pin (`scripts/check_views.py --compare` with 1.2's abstract, run R35), but the boundary timing is a new layout's (run R34), as the integration notes say.
- The metal-only ECO flow (`make metal-eco ECO=NAME`, either grade) and its dry run, revision 2 of the ID register on the 850 MHz grade with one spare NAND2 and one spare tie-high net (run R29): sign-off's frozen, structure, equiv, rtl, routing, lvs, parasitics, slack, corners, electrical and drc checks all passed, with drc seeds added until every window under a changed wire had been checked. The change touched 5 nets on M2 to M5 and their vias, no cell and nothing on M6 to M9, and proved equal to the patched RTL synthesized again. It is not released.
- The four-state bench failures (run R26): both cases, and all twelve runs, fail from X because of one unreset register, `nxn` of the intra mode pipeline, whose two values both give `busy` = 0 after reset. Four-state rules make `issued < (nxn ? 4 : 1)` unknown, and the unknown enable is then held by an `if` while a clock gate passes it. That is X pessimism and optimism of the simulation, shown on a module of 70 lines, not a defect: with `nxn` given either value all twelve runs pass, and in silicon it powers up 0 or 1.
- The plan review of release 1.2 (doc/design_review.rst, EP-01 to EP-05): each finding has its run or check.
- The 950 MHz grade (release 1.1): the same RTL and bench with the grade's constraints (period, port budgets and one-period bounds chosen by grade in the one set of constraints), synthesized at its clock, laid out in build/950/ and signed off (runs R21 to R23 and R25). Two layout settings differ from the release's. The snapshot banks' stripes take via stacks along their whole length, which took the grade's drop from 1.47% to 1.12% of its 1.5% (run R22). The pins are placed from a table of the release's floorplan, because the pin placer had put 434 of them elsewhere on the grade's netlist (run R23). `make views GRADE=950` builds its views and compares its abstract with the release's pin for pin; the comparison found those 434 pins, and was also seen to fail on a single pin moved by one track (run R23).
- The 850 MHz build did not move: the default build rebuilt at commits e510763 and b49291d gave a final DEF and GDS equal byte for byte to those rebuilt at the release commit e51fcf3 (`make compare-layouts`, seen to fail on two differing builds), and its sign-off at e510763 gave R20's figures (run R24).
- The grade's review (doc/design_review.rst, SG-01 to SG-05): each finding has its run or check.
- The whole block at full size: RTL of every unit with the nine macros, the reference model (checked on x265 streams), the bench (twelve runs, all passing on the RTL; line coverage 99.61%, branch coverage 99.00%; mutants 27 of 30 and 20 of 20 in run R33), constraints for `func` and `shift`, and the flow from synthesis through placement, clock trees, routing, the ECO stage, extraction, GDS and the manufacturability audit.
- RTL freeze, declared in the specification (RTL freeze): the outline is fixed at 163.296 x 116.640 um from the measured cell area, and the specification's limits hold it as a goal on die area.
- Hold correlation (run R18): the flow's hold at FF had read 4.6 ps above sign-off's, because the router's extraction gave 11% more capacitance than sign-off's extractor and the constraints were read before the parasitics. The ECO stage and the final extraction now use OpenROAD's extractor and read the constraints after it, the timing of record runs each mode and corner on sign-off's timer, and the ECO pads to its 8 ps margin plus a 1 ps allowance. Flow and sign-off now agree to 0.1 ps in both modes at SS and FF.
- Worst paths on record (run R20): the worst setup path of each group at SS, the worst of `shift` and the worst hold paths at FF, with their depth and cell and wire delay, the context loop and the `coef_out_ready` path.
- drc coverage (run R20): sign-off's own sample and four further seeds on the release GDS checked 124 of the die's 204 windows, among them windows over every macro, every macro's pin edge and every die edge with pins, with no marker.
- The unreachability claims of three surviving mutants (a Rice parameter above 4, the coefficient drain ending while a sealed record waits, the sequencer's bin-of-1 logic in WALK_WAIT) are checked on every CI run by checkers bound into the RTL over all twelve bench runs and by proofs (`make claims`). The mutants stay. The proofs run ABC's PDR without its anytime schedule, whose time slices had made the drain proof run past its timeout on some runs of the same model and failed a CI run of commit e1e34d1; without it, none of 78 runs of the drain model went past 15 s (run R38).
- Every own check was seen to fail on a planted fault (run R19), and a gap found that way in the reserved-track audit (a shape touching the track passed) is closed.
- The second review's four cases (doc/design_review.rst, DR-14 to DR-17), the error-path faults found by a search of OVERRUN and EARLY_PARAM cuts, the final 0x03 after two zero bytes, and `coef_out_ready` reaching the coefficient FIFO's walk: fixed or shown handled, with cases in tests/cases.
- Power grid and supply feed: wide M9 straps, M8 straps over the macros and via stacks from the macros' M4 stripes (runs R15 and R16); sign-off feeds the supplies at rows of taps every 20 um, the feed that the integration notes ask of the parent.
- Equivalence: `make equiv-rtl` proves the synthesized netlist equal to the RTL and `make equiv-layout` the placed netlist equal to the synthesized one, both in CI.
- Hand-off (releases 1.0 to 1.3): `make views` builds the GDS, the LEF abstract with the reserved M7 tracks open, timing models for both modes at SS, TT and FF with each clock's insertion delay, per-mode SDC, netlists, SPEF, the audit report and the ring register map, and checks them. The audit's method is in doc/audit.rst, and the integration notes give the hold that each input needs from the parent, the supply feed and the block's share of the drop, the reserved tracks, the insertion delays and the reset and test sequences. The spare layouts' views add the spare map, and the integration notes give release 1.2's input hold beside 1.1's and how a metal-only ECO is made and signed off.
- CI (model tests, bench with coverage and mutants, both equivalence proofs, the claim checkers and proofs, flow through global placement with the floorplan check, early sign-off, then the 950 MHz grade's synthesis, placement with the floorplan check and early sign-off) passed on commit d643bec in 11 minutes (`.ci/run` in a clean clone with an empty HOME). Since the release commit 76ee19b, where it passed in 10 minutes, only the claim proofs' PDR engine has changed in it (run R38). It leaves out the spare ECO, the metal-only ECO and their sign-off, which the release runs (R35, R36) and the dry run (R29) cover, as well as the grade's equivalence proofs, its bench on netlists and everything after placement.

Open:
- Nothing of the specification's targets in either grade. signoff/pending is empty.
- Known weaknesses:
  - The 950 MHz grade's worst setup slack is +4.7 ps, a clock gating check from the bit window through the bin engine and the residual decoder's run decoder into the enable of the coefficient FIFO's `u_gate_hold`, whose clock comes from a high level of the tree. None of the mended logic is on it, and release 1.2's worst path (`coef_out_ready` into the output stage's gate) gained 21 ps in the new layout. At 850 MHz the worst, +24.1 ps, is the next-context loop from the sequencer's state (run R34).
  - Release 1.3 keeps release 1.2's pins, but its timing at the boundary is that of a new layout: clock-to-output delays moved by up to +74.4 ps at 850 MHz and +108.9 ps at 950 MHz, and the insertion delays by up to -11.9 and +28.5 ps. The parent times it again with 1.3's views (integration notes).
  - NODE_INFO reads revision 1 in release 1.3 as in 1.2, because the locked register case reads that value, so software can't tell the releases apart by the register.
  - The metal-only ECO's dry run (eco/revision2) names cells, nets and a spare cluster of release 1.2's netlist and spare layout. Release 1.3's layout has other ones, so that change applies only at commit 8672ab9, and it was not derived again for 1.3.
  - The snapshot case tries two delays from the SNAPSHOT answer to the core reset a bench run, set by the seed. It sees a mix of two captures only through the counters' bounds and the bins-busy-bubbles rule, so a mix in which SEGMENT_COUNT and CTU_COUNT happen to agree would pass.
  - The bench's workload run prints its last-position suffixes as the model's report counts them, 32x32 blocks only (65), while the design's bubble comes with every block that has a suffix (569 in the workload).
  - The `errors` case holds 94,671 bins against the generator's limit of 100,000 a case.
  - The throughput rule's costs of an intra TU (at most 2 cycles a TU and 3 a CU) and between segments come from a probe on 22 bench runs and streams made for them (run R37), with the pipeline's order as the reason that they don't grow. That the node's second bubble follows skipped CUs with MaxNumMergeCand 1 and no others rests on the RTL's skip flag as read and on the probe's runs (R37, R39). No proof was run, and streams with gaps at the input or back-pressure were not measured. No bench item checks these costs one by one; a change to them would show only in the workload's cycles.
  - After a picture start whose parameter words fail, the model keeps the previous picture's state, so an independent segment that is not a picture start, sent next, would be decoded against the older picture. The interface does not say what the block does then, and no case sends it.
  - Both grades' pins come from release 1.2's 850 MHz floorplan, so their order was chosen for that netlist, not for release 1.3's or for the 950 MHz grade's.
  - The 950 MHz grade's grid over the snapshot banks differs from the release's below M9. Sign-off's drc sampled windows over it in runs R22 and R25, not all of it, and the drop at tap pitches other than 20 um was not run for the grade.
  - P and B pictures alone decode at 1.206 and 1.170 bins a cycle, under the 1.25 that the whole workload reaches (1.338) because its I picture carries 47% of the bits at 1.579. At their own bins per bit an 800 Mbit/s stream needs 1.107 bins a cycle of P pictures and 1.086 of B pictures at 850 MHz, so each type still covers it, by 9% and 8%, and the slowest single B picture by 1% (Sagaing-CABAC block specification, section Throughput).
  - One surviving mutant, the reset term of a clock gate over unreset record data, is judged equivalent by reading only. The drain claim is reached by the bench in only 26 cycles of the errors runs, so it rests on its proof.
  - The ECO stage repairs hold with the router's timer, which read up to 0.45 ps more hold at FF than sign-off on the same parasitics. Its 1 ps allowance is a measured figure, not a bound, and the final timing on sign-off's timer is what checks the margin.
  - The timing of record reads the kit's clock gate Liberty from a copy without the conditional fall arc, as sign-off does. Against the kit's file as it is, OpenROAD's timer reads hold at FF 31 ps lower.
  - Until run R18 the own skew check read a SPEF whose names OpenROAD could not find, so its skew figures before run R18 rested on pin loads alone.
  - Under the team's simulator in four states from X (tools/README.rst), all twelve bench runs fail, while Verilator, which sign-off runs, passes them from random and all-ones starts. The cause is the unreset `nxn` of the intra mode pipeline (run R26), which is not a defect, but the bench can't run in four states from X until that register has a reset or `busy` is written so that it does not read `nxn` after reset. Release 1.3 changed the RTL only for its five faults, so neither was done, and no metal-only ECO is needed.
  - Release 1.2 at 950 MHz was not a drop-in for 1.1 by the inputs' hold at FF, whose slack grew, to more margin, by up to 1.34 ps. The port budgets count from the register nearest the mean clock arrival, and fractions of a picosecond of coupling from the tie wires changed that choice in both grades. At 850 MHz the same change moved every input's setup and hold at SS by 4.1 ps (within 1 ps at FF). The timing models, which count from the clock pins, moved by 0.31 ps at most. Why the new reference costs both setup and hold at SS was not traced.
  - Sign-off's frozen check counts no filler or decap, and a name in `except` that matches no change fails it, so the spare configurations name only the spare flip-flops, which the check counts as added to the clock tree. The fillers and decaps that give way are counted by `make spare-check` (1,260 and 1,280 in release 1.3).
  - Where released M2 wires cross a cluster's rows, its flip-flop had no room (9 of 82 clusters at 850 MHz, 11 of 83 at 950 MHz in release 1.3), and spares whose pins the router could not reach were left out (8 and 10). Of the 88 grid points, 6 and 5 have no cluster, over macros or with no room for the tie cells.
  - The spare ECO routes tie nets on M2 to M5 and the metal-only ECO its nets on M2 to M6, so that M7's reserved tracks and the trunks stay as they are. A metal fix that needs a long wire across the die would have to route on M7 between the reserved tracks, which the flow does not do.
  - In release 1.2 the first whole sign-off run of the 850 MHz spare configuration was killed for memory after 21 passing checks, so its figures were recorded by two runs of the checks that give them (run R27); run R31's record check passed against those rows.
  - The dry run's bench was not run: the lock holds the bench at revision 1, and its register case would fail on the patched RTL. Sign-off's equiv and rtl checks prove the changed netlist against the patched RTL instead.
  - Where OVERRUN or EARLY_PARAM strikes inside a bypass run, the block can end the segment up to three bins away from the model, which checks bin by bin.
  - The standard's constraints that the interface's Parameter checks list as not checked are outside the contract, and neither the block nor the bench tries them.
  - After a failure of the parameter words the block puts an earlier CTU address into the ERROR record, where the interface leaves the field undefined.
  - Sign-off's rtl check proves 7,882 of 9,502 registers' next states at 850 MHz and 7,903 at 950 MHz and rests the others on random cycles (runs R35, R36), which the separate equivalence proof covers. The RTL proof's time depends on the thread count, and it ended without an answer on 3 threads.
  - Power and IR drop rest on the kit's abstract SRAM models, and the drop report draws each macro's current from its stripes at a single point. The worst point is the column of snapshot banks on the south edge. With taps only every 40 um the block read 2.91% and 2.38% (run R16), inside the limit but over the block's 1.5% share.
  - The floorplan check tells a via landing from a supply strap on M3 to M7 by the shape type that the power grid generator gives its pads, not by the shape's size. The grid generator still refuses 1,260 via arrays from the macros' M4 stripes to the wide M9 straps, in whose place the power grid stage adds single stacks on the free tracks.

## Use

The project needs the installed sign-off command `signoff` (the project's sign-off) and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Everything is built under `build/`, which is never committed. Every target takes `GRADE=950` to work on the 950 MHz grade in build/950/ with its sign-off configuration (signoff/sagaing_cabac_950.toml); without it a target works on the 850 MHz release.

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, synthesis, the bench with coverage and mutants through sign-off beside the proof of the synthesized netlist against the RTL, the claim checkers and proofs, the flow through global placement with the floorplan check, the proof of the placed netlist against the synthesized one, and the early sign-off on the placed DEF, then the 950 MHz grade's synthesis, placement with the floorplan check and early sign-off in build/950/ |
| `make equiv-layout`, `make equiv-rtl` | equivalence of the placed netlist to the synthesized one, and of the synthesized netlist to the RTL (both in CI); `make equiv` runs both |
| `make signoff` | a clean rebuild to GDS with the ECO stage, the spare ECO, the whole sign-off run of the spare layout, the project's own checks on it, the hand-off views and the spare check; `make signoff RELEASE=1` runs sign-off under its release bars, where only SIGNOFF PASS passes; `make signoff GRADE=950 RELEASE=1` does the same for the 950 MHz grade; `SPARES=0` signs off the release layout alone |
| `make place picture` | synthesis, floorplan, power grid, scan, placement and a picture |
| `make route eco route-timing audit gds` | clock trees, routing, the ECO stage, extraction, the timing of record (each mode at SS and FF, with the worst paths in build/reports/final_paths.rst and the hold at each input), the manufacturability audit, the GDS |
| `make scan-sim reset-sim own-checks` | the project's own checks |
| `make claims` | the claim checkers over every bench run, and the proofs of the same claims (in CI) |
| `make ir-taps` | the power and IR checks alone with the supplies fed at rows of taps every 10, 20 and 40 um (`TAP_PITCHES`), on the routed layout |
| `make views` | the hand-off views of the grade in build/views/ or build/950/views/ (GDS, LEF abstract, timing models for both modes at SS, TT and FF with the clocks' insertion delays, SDC, netlists, SPEF, the audit report and the ring register map) and their check; the specification's Hand-off views section describes them; with `GRADE=950` the check also compares the grade's abstract with the release's pin for pin, building the release's first where it is missing |
| `make spares`, `make spare-check`, `make port-comparison` | the spare ECO on the grade's final layout in build/spares/ (or build/950/spares/) with its extraction, timing of record, GDS and picture; the ECO's own targets; each port's timing against the release's |
| `make metal-eco ECO=NAME` | a metal-only ECO from eco/NAME/ on the grade's spare layout, in build/metal/NAME/; sign-off with `signoff run signoff/sagaing_cabac_metal_eco.toml -D eco=NAME --only ...` (the specification's Spare cells and ECOs section lists the checks) |
| `make pin-table PIN_SOURCE=ODB` | writes the pin table that both grades place their pins from (flow/release_pins.txt, release 1.2's 850 MHz floorplan at commit 8672ab9) from a floorplan database |
| `make compare-layouts OTHER=DIR` | compares the final DEF and GDS with those of another build folder byte for byte, the GDS's dates aside |
| `python3 model/gen_cases.py` | regenerates the bench cases in tests/cases/ |
| `python3 model/workload.py`, `python3 model/x265_check.py` | regenerate the workload and check the model on x265 streams (need Debian's x265) |

The design is flat, so flat timing across a hierarchy is not needed.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the floorplan, clocking, throughput budget, derived budgets, the 950 MHz grade, and the spare cells and ECOs
- [doc/interface.rst](doc/interface.rst): ports, parameter words, records, coefficient beats, ring registers, resets
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, the core loop and unit ports
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place, feed, clock, time and test the block
- [doc/audit.rst](doc/audit.rst): how the manufacturability audit is done, with both grades' counts
- [doc/release-notes.rst](doc/release-notes.rst): releases 1.3, 1.2, 1.1 and 1.0, their contents, figures, weaknesses and the checks not run
- [doc/design_review.rst](doc/design_review.rst): the review tables of the plan, of the 950 MHz grade and of the spare cells and ECOs
- [tests/cases/README.rst](tests/cases/README.rst): the bench cases and the workload
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each
