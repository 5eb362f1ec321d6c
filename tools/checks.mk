# Tools of the project's own checks. The Makefile names only these variables.

# Four-state reset check: Poppy, from X, with the reset testbench as top.
SIM := poppy
RESET_SIM_RUN = $(SIM) sim --timescale 1ns/1ps --seed 1 --top tb_reset_xcheck

# Scan shift: Verilator builds the layout's netlist with cell models from the slow Liberty,
# which Yosys writes. The C++ is compiled without optimization, since the run takes a second.
SCAN_SIM := verilator
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim/$(SCAN_STAGE)
SCAN_SIM_BUILD = $(SCAN_SIM) --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
	-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	--output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	--top-module tb_scan_shift --Mdir $(SCAN_SIM_DIR)/obj
SCAN_SIM_ARGS = +verilator+rand+reset+2
MODEL_RUN = yosys -q -c

# Utilization, SLVT share and skew: OpenROAD reads the layout's DEF.
CHECK_RUN = openroad -no_init -no_splash -exit
