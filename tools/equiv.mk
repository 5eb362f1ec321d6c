# Equivalence: the synthesis tool writes the RTL as a flat reference, and eqcheck proves the
# netlist against it with the synthesis stages as hints.
EQUIV := eqcheck
EQUIV_BUDGET_S ?= 900
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tclsh tools/equiv.tcl
