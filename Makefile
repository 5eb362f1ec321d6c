include tools/tools.mk

DESIGN := sagaing_cabac
THREADS ?= 8
BUILD_DIR ?= build
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := rtl/cabac_pkg.sv $(filter-out rtl/cabac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).sdc
FLOW_SETTINGS := flow/settings.tcl

export THREADS BUILD_DIR PLATFORM_DIR RTL_FILES

.PHONY: synth floorplan pdn global-place place picture ci-flow clean-flow

# FLOW
synth: $(BUILD_DIR)/synth/$(DESIGN).v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
picture: $(BUILD_DIR)/place.png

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

# Each stage starts from the database of the one before and writes its own.
$(BUILD_DIR)/%.odb: $(SDC) $(FLOW_SETTINGS) | $(LOG_DIR)
	$(PNR_RUN) flow/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || { tail -40 $(LOG_DIR)/$*.log; exit 1; }

$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.def flow/picture.tcl
	$(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -40 $(LOG_DIR)/picture.log; exit 1; }

$(LOG_DIR):
	mkdir -p $@ $(BUILD_DIR)/reports

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.png $(BUILD_DIR)/reports $(LOG_DIR)
