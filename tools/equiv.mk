# Equivalence: eqcheck proves the synthesized netlist against the RTL, which the synthesis tool
# writes as a flat reference, with the synthesis stages as hints. It proves the placed netlist
# against the synthesized one register by register.
EQUIV := eqcheck
EQUIV_BUDGET_S ?= 1500
EQUIV_LAYOUT_BUDGET_S ?= 300
EQUIV_RTL_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tclsh tools/equiv.tcl rtl
EQUIV_LAYOUT_RUN = EQUIV=$(EQUIV) EQUIV_BUDGET_S=$(EQUIV_LAYOUT_BUDGET_S) tclsh tools/equiv.tcl layout
