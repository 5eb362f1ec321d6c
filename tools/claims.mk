# Bench with the claim checkers
# Verilator builds it with the options of sign-off's bench runs. Poppy takes the checkers' bind
# and assertions, but on the bench it reports coefficient beat 8 of the last_suffix case wrong,
# where Verilator passes, and the bench's watchdog then never ends the run.
CLAIMS_DIR = $(BUILD_DIR)/claims
CLAIMS_JOBS ?= 4
CLAIMS_SIM := verilator
CLAIMS_BUILD = $(CLAIMS_SIM) --binary --timing --assert --timescale 1ns/1ps -j $(CLAIMS_JOBS) --build-jobs $(CLAIMS_JOBS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique \
	--top-module sagaing_cabac_tb --Mdir $(CLAIMS_DIR)/obj -o claims_bench
CLAIMS_RUN_ARGS = +verilator+seed+1

# Proofs of the same claims
# SymbiYosys, one folder each. Only exit 0 is a proof: a counterexample, an error or the
# timeout in the .sby file fails.
CLAIMS_PROVER := sby
CLAIMS_PROVE = $(CLAIMS_PROVER) -f -d $(CLAIMS_DIR)/formal/$(1) formal/claims_$(1).sby
