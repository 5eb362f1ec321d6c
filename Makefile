include tools/tools.mk

DESIGN := sagaing_cabac
THREADS ?= 8

# SPEED GRADE
# The release is the 850 MHz grade. GRADE=950 builds the faster grade from the same RTL in a
# folder of its own, with the constraints' figures, layout settings and sign-off configuration
# of that grade.
GRADE ?= 850
ifeq ($(GRADE),850)
BUILD_DIR ?= build
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
else ifeq ($(GRADE),950)
BUILD_DIR ?= build/950
SIGNOFF_CONFIG := signoff/$(DESIGN)_950.toml
else
$(error GRADE is $(GRADE), and must be 850 or 950)
endif
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := rtl/cabac_pkg.sv $(filter-out rtl/cabac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).sdc
FLOW_SETTINGS := flow/settings.tcl

export THREADS BUILD_DIR PLATFORM_DIR RTL_FILES GRADE

.PHONY: register-map supply-taps ir-taps synth floorplan pdn global-place place picture cts route eco route-timing gds views audit ci-flow equiv equiv-layout equiv-rtl early bench model-test test clean-flow signoff

# FLOW
synth: $(BUILD_DIR)/synth/$(DESIGN).v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
picture: $(BUILD_DIR)/place.png
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
route-timing: $(BUILD_DIR)/reports/final_paths.rst
gds: $(BUILD_DIR)/$(DESIGN).gds $(BUILD_DIR)/route.png

# Synthesis through global placement, then the floorplan and scan check.
ci-flow: $(BUILD_DIR)/global_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
		|| { tail -40 $(LOG_DIR)/check_floorplan.log; exit 1; }
	tail -20 $(LOG_DIR)/check_floorplan.log

$(BUILD_DIR)/synth/$(DESIGN).v: $(RTL_FILES) $(SDC) $(FLOW_SETTINGS) tools/synth.tcl | $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -40 $(LOG_DIR)/synth.log; exit 1; }
	cat $(BUILD_DIR)/synth/cells_by_unit.rpt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth/$(DESIGN).v flow/floorplan.tcl flow/scan.tcl
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/checks.tcl
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb flow/place.tcl flow/checks.tcl
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock.tcl flow/reports.tcl flow/checks.tcl $(PNR_HOOKS)
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/clock.tcl flow/reports.tcl flow/checks.tcl $(PNR_HOOKS)
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl flow/extract.tcl flow/clock.tcl flow/reports.tcl flow/checks.tcl $(PNR_HOOKS)

# Both grades place their pins from the pin table of release 1.2's 850 MHz floorplan (commit
# 8672ab9), so that later releases keep its abstract. The pin placer orders the pins by the
# netlist, and another synthesis moves most of them. The table is written from a floorplan
# database by `make pin-table PIN_SOURCE=ODB`.
RELEASE_BUILD_DIR := build
export RELEASE_PINS := flow/release_pins.txt

$(BUILD_DIR)/floorplan.odb: $(RELEASE_PINS)

.PHONY: pin-table
pin-table: | $(LOG_DIR)
	@test -n "$(PIN_SOURCE)" || { echo "pin-table: PIN_SOURCE names no floorplan database FAIL"; exit 1; }
	PINS_INPUT=$(PIN_SOURCE) PINS_OUTPUT=$(RELEASE_PINS) $(PNR_RUN) scripts/write_pins.tcl > $(LOG_DIR)/pin_table.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/pin_table.log; exit 1; }

# Each stage starts from the database of the one before and writes its own. A stage also writes
# its DEF, whose date is set again after the stage, so that the steps that read it run again.
$(BUILD_DIR)/%.odb: $(SDC) $(FLOW_SETTINGS) | $(LOG_DIR)
	$(PNR_RUN) flow/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || { tail -40 $(LOG_DIR)/$*.log; exit 1; }

$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb
	touch -c $@

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.def flow/picture.tcl
	$(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -40 $(LOG_DIR)/picture.log; exit 1; }

$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.odb
	touch -c $@
$(BUILD_DIR)/eco.def: $(BUILD_DIR)/eco.odb
	touch -c $@

# The final layout is the ECO's. Timing, the audit, the GDS and sign-off read it. A layout that an
# ECO script writes (ECO_LAYOUT) has its final database already.
ifndef ECO_LAYOUT
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb
	cp $< $@

$(BUILD_DIR)/final.def: $(BUILD_DIR)/eco.def
	cp $< $@
endif

# Extraction, then skew and the router's view of timing at both corners.
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb flow/route_timing.tcl flow/extract.tcl flow/clock.tcl flow/reports.tcl \
		flow/checks.tcl $(SDC)
	$(PNR_RUN) flow/route_timing.tcl > $(LOG_DIR)/route_timing.log 2>&1 || { tail -40 $(LOG_DIR)/route_timing.log; exit 1; }
	cat $(BUILD_DIR)/reports/route_timing.rpt $(BUILD_DIR)/reports/route_skew.rpt

# The timing of record: each mode at SS and FF on sign-off's timer, a session each, with the worst
# paths and the hold at each input port. A hold under the ECO's margin fails.
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD_DIR)/reports/final_timing_$(mode)_$(corner).rpt))

$(FINAL_TIMING): $(BUILD_DIR)/reports/final_timing_%.rpt: $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.def \
		flow/final_timing.tcl $(FLOW_SETTINGS) $(SDC)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) $(TIMER_RUN) flow/final_timing.tcl \
		> $(LOG_DIR)/final_timing_$*.log 2>&1 || { tail -20 $(LOG_DIR)/final_timing_$*.log; exit 1; }
	test -s $@

$(BUILD_DIR)/reports/final_paths.rst: $(FINAL_TIMING) scripts/path_table.py
	$(PYTHON) scripts/path_table.py $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD_DIR)/reports/final_paths_$(mode)_$(corner).rpt)) > $@
	cat $(FINAL_TIMING)

$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.def flow/gds.py design.json
	$(LAYOUT_PYTHON) flow/gds.py --def $< --out $@ --design design.json --platform $(PLATFORM_DIR) \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -40 $(LOG_DIR)/gds.log; exit 1; }
	tail -1 $(LOG_DIR)/gds.log

$(BUILD_DIR)/route.png: $(BUILD_DIR)/final.def flow/route_picture.tcl
	$(VIEW_RUN) flow/route_picture.tcl > $(LOG_DIR)/route_picture.log 2>&1 || { tail -40 $(LOG_DIR)/route_picture.log; exit 1; }

# HAND-OFF VIEWS
# A timing model for each mode and corner, each written in a session of its own, then the
# abstract, the netlists, the parasitics and the GDS beside them.
VIEW_DIR := $(BUILD_DIR)/views
AUDIT_REPORT := $(BUILD_DIR)/reports/audit.rpt
VIEW_CORNERS := SS TT FF
TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

$(TIMING_VIEWS): $(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.spef flow/timing_view.tcl $(SDC) | $(LOG_DIR)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_RUN) flow/timing_view.tcl \
		> $(LOG_DIR)/view_$*.log 2>&1 || { tail -20 $(LOG_DIR)/view_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v &: $(BUILD_DIR)/final.odb flow/views.tcl | $(LOG_DIR)
	$(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views.log 2>&1 || { tail -20 $(LOG_DIR)/views.log; exit 1; }

# The ring register map comes from the ring node's address decode. It must agree with the
# interface's register table, and the bench's copy in tests/cases with a fresh one.
register-map: | $(LOG_DIR)
	mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/register_map.py rtl/ring_node.sv doc/interface.rst $(VIEW_DIR)/$(DESIGN)_registers.csv \
		--check-bench tests/cases/ring_registers.hex

# The 950 MHz grade drops into the release's place: its abstract must agree with the release's pin
# for pin, and the release's abstract is built first where it is missing.
ifeq ($(GRADE),950)
VIEW_COMPARE := --compare $(RELEASE_BUILD_DIR)/views/$(DESIGN).lef $(RELEASE_BUILD_DIR)/final.def
VIEW_RELEASE := release-abstract
endif

# A spare layout also hands off the map of its spare cells, which the views check compares with its
# final DEF.
ifeq ($(ECO_LAYOUT),spares)
SPARE_MAP := $(VIEW_DIR)/$(DESIGN)_spares.csv
VIEW_SPARES := --spares $(SPARE_MAP)

$(SPARE_MAP): $(BUILD_DIR)/final.def scripts/spare_map.py
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $< $@

# The layout with each spare and each cluster marked, for the README.
.PHONY: spare-picture
spare-picture: $(BUILD_DIR)/spares.png

$(BUILD_DIR)/spares.png: $(BUILD_DIR)/$(DESIGN).gds $(BUILD_DIR)/final.def eco/spares/picture.py
	$(LAYOUT_PYTHON) eco/spares/picture.py $(BUILD_DIR)/$(DESIGN).gds $(BUILD_DIR)/final.def $@
endif

# The release's abstract, which the 950 MHz grade's views are compared with. Variables given on
# make's command line reach every sub-make, so those of a spare layout are set back here, or the
# release's final database would be taken for an ECO's.
.PHONY: release-abstract
release-abstract:
	$(MAKE) --no-print-directory GRADE=850 BUILD_DIR=$(RELEASE_BUILD_DIR) ECO_LAYOUT= PLACE_DEF=$(RELEASE_BUILD_DIR)/place.def \
		STITCH_LOG=$(RELEASE_BUILD_DIR)/logs/global_place.log SCAN_STAGE=place \
		$(RELEASE_BUILD_DIR)/views/$(DESIGN).lef $(RELEASE_BUILD_DIR)/final.def

views: register-map $(TIMING_VIEWS) $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(BUILD_DIR)/$(DESIGN).gds $(AUDIT_REPORT) \
		scripts/check_views.py $(VIEW_RELEASE) $(SPARE_MAP)
	cp $(BUILD_DIR)/final.spef $(VIEW_DIR)/$(DESIGN).spef
	cp $(BUILD_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(AUDIT_REPORT) $(VIEW_DIR)/$(DESIGN)_audit.rpt
	$(PYTHON) scripts/check_views.py $(VIEW_DIR) $(DESIGN) --def $(BUILD_DIR)/final.def --ports $(VIEW_DIR)/$(DESIGN).v $(VIEW_COMPARE) $(VIEW_SPARES)

# Clock trunk layers, padding and reserved M7 tracks on the final database. The report goes into
# the hand-off views.
$(AUDIT_REPORT): $(BUILD_DIR)/final.odb scripts/audit.tcl flow/settings.tcl | $(LOG_DIR)
	AUDIT_INPUT=$< $(PNR_RUN) scripts/audit.tcl > $(LOG_DIR)/audit.log 2>&1 || { tail -60 $(LOG_DIR)/audit.log; exit 1; }
	grep -E '^(Audit|Clock trunks|Padding|Reserved tracks|AUDIT)' $(LOG_DIR)/audit.log > $@

audit: $(AUDIT_REPORT)
	cat $<

# CHECKS
SIGNOFF := signoff
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The scan-stitched netlist after global placement, proved against the synthesized netlist, and
# that against the RTL.
EQUIV_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
EQUIV_PLACED_NETLIST ?= $(BUILD_DIR)/global_place_func.v

$(BUILD_DIR)/global_place.v $(BUILD_DIR)/global_place_func.v &: $(BUILD_DIR)/global_place.odb scripts/write_netlist.tcl | $(LOG_DIR)
	$(PNR_RUN) scripts/write_netlist.tcl > $(LOG_DIR)/write_netlist.log 2>&1 || { tail -40 $(LOG_DIR)/write_netlist.log; exit 1; }

equiv-layout: $(EQUIV_SYNTH_NETLIST) $(EQUIV_PLACED_NETLIST) | $(LOG_DIR)
	$(EQUIV_LAYOUT_RUN) $^ > $(LOG_DIR)/equiv_layout.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_layout.log; exit 1; }
	cat $(LOG_DIR)/equiv_layout.log

equiv-rtl: $(EQUIV_SYNTH_NETLIST) | $(LOG_DIR)
	$(EQUIV_RTL_RUN) $< > $(LOG_DIR)/equiv_rtl.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_rtl.log; exit 1; }
	cat $(LOG_DIR)/equiv_rtl.log

equiv: equiv-layout equiv-rtl

# Constraints and taps on the placed DEF. An early run gives SIGNOFF PARTIAL at best.
$(BUILD_DIR)/global_place.def: $(BUILD_DIR)/global_place.odb
	touch -c $@

early: $(BUILD_DIR)/global_place.def | $(LOG_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/signoff/early -j $(THREADS) > $(LOG_DIR)/early.log 2>&1; \
		status=$$?; cat $(LOG_DIR)/early.log; \
		test $$status -eq 0 && tail -n 1 $(LOG_DIR)/early.log | grep -q '^SIGNOFF PARTIAL '

# Bench runs on the RTL, with the lock and the design description checked first.
bench: | $(LOG_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench -j $(THREADS) > $(LOG_DIR)/bench.log 2>&1; \
		status=$$?; cat $(LOG_DIR)/bench.log; \
		test $$status -eq 0 && tail -n 1 $(LOG_DIR)/bench.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS) '

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# CI: the quick checks first, so that a failure shows early. The proof of the synthesized netlist
# against the RTL runs beside the bench, the claim checkers and proofs follow, and the placed
# netlist is then proved against the synthesized one, beside the synthesis and placement of the
# 950 MHz grade in its own folder. The early sign-offs of both grades, which judge constraints and
# taps on the placed layouts, run last, side by side.
test:
	$(MAKE) model-test
	$(MAKE) synth
	$(MAKE) -j 2 --output-sync=target bench equiv-rtl
	$(MAKE) claims
	$(MAKE) ci-flow
	$(MAKE) -j 2 --output-sync=target equiv-layout grade-ci-flow
	$(MAKE) -j 2 --output-sync=target early grade-early

.PHONY: grade-ci-flow grade-early
grade-ci-flow grade-early: grade-%:
	$(MAKE) --no-print-directory GRADE=950 BUILD_DIR=$(BUILD_DIR)/950 $*

$(LOG_DIR):
	mkdir -p $@ $(BUILD_DIR)/reports

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.v $(BUILD_DIR)/equiv $(BUILD_DIR)/*.png \
		$(BUILD_DIR)/*.spef $(BUILD_DIR)/*.gds $(BUILD_DIR)/reports $(LOG_DIR)

# SPARE CELLS
# The spare ECO starts from the grade's final layout and writes a layout of its own in SPARE_DIR,
# which then goes through extraction, the timing of record, the audit and the GDS as the release
# does. A round that leaves a spare pin unreachable or a routing violation takes out the spares
# at fault and starts again.
SPARE_DIR := $(BUILD_DIR)/spares
SPARE_ROUNDS := 12
# Tie nets stay below the trunks and the reserved M7 tracks.
SPARE_LAYERS := M2-M5
SPARE_SCRIPTS := eco/spares/place.tcl eco/spares/settings.tcl eco/spares/left_out.py eco/route_nets.tcl \
	eco/splice_routes.py eco/finish.tcl $(FLOW_SETTINGS)

.PHONY: spares spare-check
spares: $(SPARE_DIR)/final.odb
	$(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) ECO_LAYOUT=spares gds route-timing spare-picture

$(SPARE_DIR)/final.odb $(SPARE_DIR)/final.def &: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(SPARE_SCRIPTS)
	mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	rm -f $(SPARE_DIR)/spares_left_out.txt $(SPARE_DIR)/logs/spares_place_*.log $(SPARE_DIR)/logs/spares_route_*.log
	touch $(SPARE_DIR)/spares_left_out.txt
	clean=; for round in $$(seq $(SPARE_ROUNDS)); do \
		BUILD_DIR=$(SPARE_DIR) RELEASE_DIR=$(BUILD_DIR) $(PNR_RUN) eco/spares/place.tcl > $(SPARE_DIR)/logs/spares_place_$$round.log 2>&1 \
			|| { tail -20 $(SPARE_DIR)/logs/spares_place_$$round.log; exit 1; }; \
		grep '^Spares:' $(SPARE_DIR)/logs/spares_place_$$round.log; \
		rm -f $(SPARE_DIR)/spares_scratch.def; \
		BUILD_DIR=$(SPARE_DIR) ROUTE_INPUT=$(SPARE_DIR)/spares_placed.odb ROUTE_OUTPUT=$(SPARE_DIR)/spares_scratch.def \
			ROUTE_NETS=$(SPARE_DIR)/spares_tie_nets.txt ROUTE_LAYERS=$(SPARE_LAYERS) \
			ROUTE_DRC=$(SPARE_DIR)/reports/spares_route_drc.rpt \
			$(PNR_RUN) eco/route_nets.tcl > $(SPARE_DIR)/logs/spares_route_$$round.log 2>&1; \
		if grep -q 'No access point for spare_' $(SPARE_DIR)/logs/spares_route_$$round.log; then \
			grep -o 'No access point for spare_[^/]*' $(SPARE_DIR)/logs/spares_route_$$round.log | awk '{print $$5}' \
				| sort -u | tee -a $(SPARE_DIR)/spares_left_out.txt; \
			continue; \
		fi; \
		test -s $(SPARE_DIR)/spares_scratch.def || { tail -20 $(SPARE_DIR)/logs/spares_route_$$round.log; exit 1; }; \
		grep -q 'violation type' $(SPARE_DIR)/reports/spares_route_drc.rpt || { clean=1; break; }; \
		$(PYTHON) eco/spares/left_out.py $(SPARE_DIR)/spares_placed.def $(SPARE_DIR)/reports/spares_route_drc.rpt \
			| tee -a $(SPARE_DIR)/spares_left_out.txt || exit 1; \
	done; \
	test -n "$$clean" || { echo "spares: pins out of reach or violations left after $(SPARE_ROUNDS) rounds"; exit 1; }
	$(PYTHON) eco/splice_routes.py $(SPARE_DIR)/spares_placed.def $(SPARE_DIR)/spares_scratch.def \
		$(SPARE_DIR)/spares_tie_nets.txt $(SPARE_DIR)/final.def
	BUILD_DIR=$(SPARE_DIR) $(PNR_RUN) eco/finish.tcl > $(SPARE_DIR)/logs/finish.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/logs/finish.log; exit 1; }

# Whether the spare layout drops into the release's place: each input's hold at FF, each output's
# clock-to-output delay, the timing models' input arcs and each clock's insertion delay, within
# 1 ps of the release's. It is not part of make signoff, because a larger move is a matter for
# the release notes, not a fault of the layout.
.PHONY: timing-views port-comparison
timing-views: $(TIMING_VIEWS)

port-comparison: $(TIMING_VIEWS) $(FINAL_TIMING) scripts/compare_ports.py
	$(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) ECO_LAYOUT=spares timing-views route-timing
	$(PYTHON) scripts/compare_ports.py $(BUILD_DIR) $(SPARE_DIR)

# The ECO's own targets: the spare count by kind, the distance from each placed cell to its nearest
# cluster, the utilization with spares, and the nets that differ from the release's.
spare-check: $(SPARE_DIR)/final.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $(BUILD_DIR)/final.def $(SPARE_DIR)/final.def --lef-dir $(PLATFORM_DIR)/lef

# METAL-ONLY ECO
# make metal-eco ECO=NAME applies eco/NAME to the grade's spare layout in a folder of its own: the
# RTL patch to a copy, which is synthesized again for the proofs, and the netlist change to the
# spare database, with only the changed nets routed again, on M2 to M6.
ECO ?=
METAL_DIR = $(BUILD_DIR)/metal/$(ECO)
METAL_LAYERS := M2-M6

.PHONY: metal-eco
metal-eco: $(SPARE_DIR)/final.odb eco/metal_eco.tcl eco/eco_design.py eco/route_nets.tcl eco/splice_routes.py eco/finish.tcl
	@test -n "$(ECO)" -a -f eco/$(ECO)/rtl.patch -a -f eco/$(ECO)/netlist.txt \
		|| { echo "metal-eco: ECO must name a folder of eco/ with rtl.patch and netlist.txt"; exit 1; }
	rm -rf $(METAL_DIR)
	mkdir -p $(METAL_DIR)/source $(METAL_DIR)/logs $(METAL_DIR)/reports
	cp -r rtl $(METAL_DIR)/source/
	patch -p1 -d $(METAL_DIR)/source < eco/$(ECO)/rtl.patch
	$(PYTHON) eco/eco_design.py design.json $(METAL_DIR)/source $(METAL_DIR)/design.json
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) RTL_FILES="$(addprefix $(METAL_DIR)/source/,$(RTL_FILES))" synth
	BUILD_DIR=$(METAL_DIR) ECO_START=$(SPARE_DIR)/final.odb ECO_CHANGE=eco/$(ECO)/netlist.txt \
		$(PNR_RUN) eco/metal_eco.tcl > $(METAL_DIR)/logs/metal_eco.log 2>&1 || { tail -20 $(METAL_DIR)/logs/metal_eco.log; exit 1; }
	grep '^Metal ECO:' $(METAL_DIR)/logs/metal_eco.log
	BUILD_DIR=$(METAL_DIR) ROUTE_INPUT=$(METAL_DIR)/eco_placed.odb ROUTE_OUTPUT=$(METAL_DIR)/eco_scratch.def \
		ROUTE_NETS=$(METAL_DIR)/eco_nets.txt ROUTE_LAYERS=$(METAL_LAYERS) ROUTE_DRC=$(METAL_DIR)/reports/eco_route_drc.rpt \
		$(PNR_RUN) eco/route_nets.tcl > $(METAL_DIR)/logs/eco_route.log 2>&1 || { tail -20 $(METAL_DIR)/logs/eco_route.log; exit 1; }
	! grep -q 'violation type' $(METAL_DIR)/reports/eco_route_drc.rpt \
		|| { echo "metal-eco: routing violations left, see $(METAL_DIR)/reports/eco_route_drc.rpt"; exit 1; }
	$(PYTHON) eco/splice_routes.py $(METAL_DIR)/eco_placed.def $(METAL_DIR)/eco_scratch.def $(METAL_DIR)/eco_nets.txt \
		$(METAL_DIR)/final.def
	BUILD_DIR=$(METAL_DIR) $(PNR_RUN) eco/finish.tcl > $(METAL_DIR)/logs/finish.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/logs/finish.log; exit 1; }
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) ECO_LAYOUT=metal gds route-timing audit

# OWN CHECKS
# Scan shift through every chain, the four-state reset check, and the targets that sign-off
# does not measure.
include tools/checks.mk

.PHONY: scan-sim reset-sim utilization slvt-share skew own-checks

SCAN_STAGE ?= place
CELL_MODELS = $(BUILD_DIR)/sim/cells.v
# The RTL runs with the bench's models of macros and kit cells. Netlists take the other cells
# from the Liberty, which gives the clock gate and the macros no function.
RTL_MODELS = $(wildcard tb/models/*.sv)
NETLIST_MODELS = $(wildcard tb/models/fakeram7_*.sv) tb/models/ICGx1_ASAP7_75t_R.sv

# The newest layout, the newest with a clock tree, and the parasitics extracted from the final one.
NEWEST_DEF = $(firstword $(wildcard $(BUILD_DIR)/final.def $(BUILD_DIR)/route.def $(BUILD_DIR)/cts.def) $(BUILD_DIR)/place.def)
TREE_DEF = $(firstword $(wildcard $(BUILD_DIR)/final.def $(BUILD_DIR)/route.def $(BUILD_DIR)/cts.def))
TREE_SPEF = $(if $(filter %/final.def,$(TREE_DEF)),$(BUILD_DIR)/final.spef)

$(CELL_MODELS): scripts/liberty_models.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	CELL_MODELS=$@ $(MODEL_RUN) scripts/liberty_models.tcl

$(BUILD_DIR)/place.v $(BUILD_DIR)/cts.v $(BUILD_DIR)/route.v $(BUILD_DIR)/final.v: $(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_stage_netlist.tcl | $(LOG_DIR)
	NETLIST_STAGE=$* $(PNR_RUN) scripts/write_stage_netlist.tcl > $(LOG_DIR)/write_$*_netlist.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/write_$*_netlist.log; exit 1; }

# The chain count is the width of scan_in in the netlist.
$(SCAN_SIM_DIR)/obj/Vtb_scan_shift: $(BUILD_DIR)/$(SCAN_STAGE).v $(CELL_MODELS) tb/tb_scan_shift.sv $(NETLIST_MODELS) | $(LOG_DIR)
	mkdir -p $(@D)
	chains=$$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $<); \
		test -n "$$chains" || { echo "no scan_in bus in $<"; exit 1; }; \
		$(SCAN_SIM_BUILD) -GCHAINS=$$((chains + 1)) tb/tb_scan_shift.sv $(NETLIST_MODELS) $(CELL_MODELS) $< \
		> $(LOG_DIR)/scan_sim_build.log 2>&1 || { tail -30 $(LOG_DIR)/scan_sim_build.log; exit 1; }

# Lengths are compared with the stitcher's report in the log of global placement, which an ECO's
# layout takes from the release's build.
STITCH_LOG ?= $(LOG_DIR)/global_place.log
scan-sim: $(SCAN_SIM_DIR)/obj/Vtb_scan_shift scripts/scan_shift_check.py
	rm -f $(SCAN_SIM_DIR)/trace.txt
	$< $(SCAN_SIM_ARGS) +trace=$(SCAN_SIM_DIR)/trace.txt > $(LOG_DIR)/scan_sim.log 2>&1 || { tail -20 $(LOG_DIR)/scan_sim.log; exit 1; }
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_SIM_DIR)/trace.txt $(STITCH_LOG)

# The RTL, then the synthesized netlist, each from X.
reset-sim: $(BUILD_DIR)/synth/$(DESIGN).v $(CELL_MODELS) tb/tb_reset_xcheck.sv | $(LOG_DIR)
	$(RESET_SIM_RUN) $(RTL_FILES) $(RTL_MODELS) tb/tb_reset_xcheck.sv > $(LOG_DIR)/reset_sim_rtl.log 2>&1; \
		status=$$?; grep -E '^(reset check|RESET X-CHECK)' $(LOG_DIR)/reset_sim_rtl.log | sed 's/^/RTL: /'; \
		test $$status -eq 0 && grep -q '^RESET X-CHECK PASSED' $(LOG_DIR)/reset_sim_rtl.log \
		|| { tail -20 $(LOG_DIR)/reset_sim_rtl.log; exit 1; }
	$(RESET_SIM_RUN) tb/tb_reset_xcheck.sv $(NETLIST_MODELS) $(CELL_MODELS) $< > $(LOG_DIR)/reset_sim_netlist.log 2>&1; \
		status=$$?; grep -E '^(reset check|RESET X-CHECK)' $(LOG_DIR)/reset_sim_netlist.log | sed 's/^/netlist: /'; \
		test $$status -eq 0 && grep -q '^RESET X-CHECK PASSED' $(LOG_DIR)/reset_sim_netlist.log \
		|| { tail -20 $(LOG_DIR)/reset_sim_netlist.log; exit 1; }

# Each check prints its figures, one line each, ending in PASS or FAIL.
# The starting utilization is the placement's, which an ECO's layout takes from the release's build.
PLACE_DEF ?= $(BUILD_DIR)/place.def

utilization: $(PLACE_DEF) | $(LOG_DIR)
	@LAYOUT_DEF=$< $(CHECK_RUN) scripts/check_utilization.tcl > $(LOG_DIR)/utilization.log 2>&1; \
		status=$$?; grep -E '^(Utilization|Aspect ratio):' $(LOG_DIR)/utilization.log \
		|| echo "Utilization: no figure, see $(LOG_DIR)/utilization.log FAIL"; exit $$status

slvt-share: $(NEWEST_DEF) | $(LOG_DIR)
	@LAYOUT_DEF=$< $(CHECK_RUN) scripts/check_slvt.tcl > $(LOG_DIR)/slvt_share.log 2>&1; \
		status=$$?; grep -E '^SLVT share:' $(LOG_DIR)/slvt_share.log \
		|| echo "SLVT share: no figure, see $(LOG_DIR)/slvt_share.log FAIL"; exit $$status

skew: $(TREE_SPEF) | $(LOG_DIR)
	@test -n "$(TREE_DEF)" || { echo "Clock skew: no clock tree, neither cts.def, route.def nor final.def in $(BUILD_DIR) FAIL"; exit 1; }
	@LAYOUT_DEF=$(TREE_DEF) LAYOUT_SPEF=$(TREE_SPEF) $(CHECK_RUN) scripts/check_skew.tcl > $(LOG_DIR)/skew.log 2>&1; \
		status=$$?; grep -E '^Clock skew:' $(LOG_DIR)/skew.log \
		|| echo "Clock skew: no figure, see $(LOG_DIR)/skew.log FAIL"; exit $$status

# Every check runs, and any failure fails the target.
own-checks:
	@status=0; \
		$(MAKE) --no-print-directory utilization || status=1; \
		$(MAKE) --no-print-directory slvt-share || status=1; \
		if test -n "$(TREE_DEF)"; then $(MAKE) --no-print-directory skew || status=1; \
		else echo "Clock skew: no clock tree yet, not judged"; fi; \
		exit $$status

# CLAIMS
# States that the RTL must never reach: checkers bound into its units over every bench run of the
# design description, and proofs of the same claims.
include tools/claims.mk

.PHONY: claims claims-bench claims-formal

CLAIMS_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CLAIMS_PROOFS := rice drain walk_wait

$(CLAIMS_DIR)/obj/claims_bench: $(RTL_FILES) $(CLAIMS_BENCH_FILES) tb/tb_claims.sv | $(LOG_DIR)
	mkdir -p $(@D)
	$(CLAIMS_BUILD) $(RTL_FILES) $(CLAIMS_BENCH_FILES) tb/tb_claims.sv > $(LOG_DIR)/claims_build.log 2>&1 \
		|| { tail -30 $(LOG_DIR)/claims_build.log; exit 1; }

claims-bench: $(CLAIMS_DIR)/obj/claims_bench scripts/run_claims.py
	$(PYTHON) scripts/run_claims.py design.json $(CLAIMS_DIR)/runs --jobs $(CLAIMS_JOBS) -- $< $(CLAIMS_RUN_ARGS)

claims-formal: | $(LOG_DIR)
	@status=0; for proof in $(CLAIMS_PROOFS); do \
		$(call CLAIMS_PROVE,$$proof) > $(LOG_DIR)/claims_$$proof.log 2>&1 \
			&& echo "proof $$proof: $$(tail -n 1 $(LOG_DIR)/claims_$$proof.log) PASS" \
			|| { echo "proof $$proof: $$(tail -n 1 $(LOG_DIR)/claims_$$proof.log) FAIL"; status=1; }; \
	done; exit $$status

claims: claims-bench claims-formal

# SUPPLY TAPS
# Sign-off feeds the supplies at rows of V9 taps across every M9 stripe, listed in the taps file,
# which must match the layout. make ir-taps runs the power and IR checks alone at other pitches.
TAP_PITCH := 20
TAPS_FILE := signoff/$(DESIGN).taps.toml
TAP_PITCHES ?= 10 20 40
TAP_RUNS := $(foreach pitch,$(TAP_PITCHES),ir-taps-$(pitch))

supply-taps: $(BUILD_DIR)/final.def scripts/supply_taps.py | $(LOG_DIR)
	@$(PYTHON) scripts/supply_taps.py $< $(TAP_PITCH) $(BUILD_DIR)/$(DESIGN).taps.toml
	@cmp -s $(BUILD_DIR)/$(DESIGN).taps.toml $(TAPS_FILE) \
		&& echo "Supply taps: $(TAPS_FILE) matches the layout PASS" \
		|| { echo "Supply taps: $(TAPS_FILE) differs from the layout's, see $(BUILD_DIR)/$(DESIGN).taps.toml FAIL"; exit 1; }

ir-taps: $(TAP_RUNS)

$(TAP_RUNS): ir-taps-%: $(BUILD_DIR)/final.def scripts/supply_taps.py | $(LOG_DIR)
	$(PYTHON) scripts/supply_taps.py $< $* $(BUILD_DIR)/ir_taps/taps_$*.toml --config $(SIGNOFF_CONFIG) --taps-file $(TAPS_FILE)
	-$(SIGNOFF) run $(BUILD_DIR)/ir_taps/taps_$*.toml --only power,ir -v --out $(BUILD_DIR)/signoff/ir_taps_$* > $(LOG_DIR)/ir_taps_$*.log 2>&1
	@grep -E 'drop/' $(LOG_DIR)/ir_taps_$*.log | sed 's/^ */taps every $* um: /'
	@for net in VDD VSS; do \
		grep -Eq "(pass|fail) drop/$$net: [0-9.]+ %" $(LOG_DIR)/ir_taps_$*.log \
		|| { echo "taps every $* um: no drop figure for $$net, see $(LOG_DIR)/ir_taps_$*.log FAIL"; exit 1; }; \
	done

# LAYOUT COMPARISON
# The release's layout rebuilt at another commit, in the build folder OTHER, must equal this one byte
# for byte, the dates in the GDS aside.
.PHONY: compare-layouts
compare-layouts: $(BUILD_DIR)/final.def $(BUILD_DIR)/$(DESIGN).gds scripts/compare_layouts.py
	@test -n "$(OTHER)" || { echo "Layout comparison: OTHER names no build folder FAIL"; exit 1; }
	$(PYTHON) scripts/compare_layouts.py $(BUILD_DIR) $(OTHER)

# SIGN-OFF
# The layout is built anew to GDS, the ECO included, and the spare ECO is applied to it. Sign-off,
# every own check and the hand-off views then judge the spare layout, with the spare configuration
# of the grade. SPARES=0 judges the release's layout alone, with the grade's own configuration.
# SIGNOFF OPEN, with every miss on the pending list, exits 0. RELEASE=1 runs sign-off with its
# release bars, under which only SIGNOFF PASS passes.
RELEASE ?=
SPARES ?= 1
SIGNOFF_VERDICTS := $(if $(RELEASE),PASS,(PASS|OPEN))
ifeq ($(SPARES),1)
SIGNOFF_RUN_CONFIG := $(basename $(SIGNOFF_CONFIG))_spares.toml
SIGNOFF_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) ECO_LAYOUT=spares PLACE_DEF=$(BUILD_DIR)/place.def \
	STITCH_LOG=$(LOG_DIR)/global_place.log SCAN_STAGE=final
SIGNOFF_DIR := $(SPARE_DIR)
else
SIGNOFF_RUN_CONFIG := $(SIGNOFF_CONFIG)
SIGNOFF_MAKE := $(MAKE) --no-print-directory
SIGNOFF_DIR := $(BUILD_DIR)
endif

signoff:
	$(MAKE) clean-flow
	$(MAKE) -j 4 gds route-timing
	$(if $(filter 1,$(SPARES)),$(MAKE) spares)
	@status=0; \
		$(SIGNOFF) run $(SIGNOFF_RUN_CONFIG) $(if $(RELEASE),--release) --out $(SIGNOFF_DIR)/signoff/full -j 4 \
		> $(SIGNOFF_DIR)/logs/signoff.log 2>&1 || status=1; tail -n 40 $(SIGNOFF_DIR)/logs/signoff.log; \
		tail -n 1 $(SIGNOFF_DIR)/logs/signoff.log | grep -Eq '^SIGNOFF $(SIGNOFF_VERDICTS) ' || status=1; \
		$(MAKE) --no-print-directory reset-sim || { echo "reset-sim FAILED"; status=1; }; \
		for check in supply-taps scan-sim own-checks audit views; do \
			$(SIGNOFF_MAKE) $$check || { echo "$$check FAILED"; status=1; }; \
		done; \
		$(if $(filter 1,$(SPARES)),$(MAKE) --no-print-directory spare-check || { echo "spare-check FAILED"; status=1; };) \
		exit $$status
