yosys -import
source flow/settings.tcl

# Functional models of every standard cell in the slow Liberty, flip-flops with non-blocking
# updates. The clock gate and the macros have no function there and get models of their own.
set output $::env(CELL_MODELS)
foreach lib $slow_libs {
    if {![string match *fakeram* $lib]} {
        read_liberty -ignore_miss_func $lib
    }
}
write_verilog -noattr $output
