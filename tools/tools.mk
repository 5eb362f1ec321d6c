# Tools of the flow and how each is run. Other makefiles name only these variables.

# Synthesis: gatesyn runs the synthesis script.
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Floorplan, power grid, scan, placement and the floorplan check: laypnr runs OpenROAD's Tcl.
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

# Extraction and the timing of record: OpenROAD's extractor and timer read the layout's DEF, since the
# router's own extraction read about 11% more capacitance than sign-off's on the same layout, and its
# timer chose other reference registers for the port budgets.
export EXTRACT_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)
TIMER_RUN = openroad -no_init -no_splash -exit -threads 1

# Layout pictures: OpenROAD reads the placed DEF, since it can't read laypnr's databases.
VIEWER := openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# The kit, where the installed flow keeps it.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/equiv.mk
