# ==============================================================================
# scan_models.tcl   Cell models for scan simulation from Liberty
# ==============================================================================

yosys -import
source flow/kit.tcl

# Functions and flops come from the typical Liberty. Clock gates are left out
# here, because Yosys reads no statetable, and get a model of their own. The
# SRAMs stay empty shells, which is enough for shifting.
foreach lib [corner_libs tt] {
    if {[string match *fakeram* $lib]} {
        read_liberty -lib $lib
    } else {
        read_liberty -ignore_miss_func $lib
    }
}

# A plain write leaves the shells out, and -blackboxes writes only them.
set out $::env(OUT)
write_verilog -noattr $out.cells
write_verilog -noattr -blackboxes $out.shells
set stream [open $out w]
foreach part {cells shells} {
    set source [open $out.$part]
    puts $stream [read $source]
    close $source
    file delete $out.$part
}
close $stream
