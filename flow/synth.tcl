# ==============================================================================
# synth.tcl   Yosys synthesis to ASAP7 cells
# ==============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

set ss_libs [corner_libs ss $synth_vts]
foreach lib $ss_libs {
    read_liberty -lib $lib
}

set slang_args [list --top $level]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
# Parameter overrides serve the DETECTORS size study only
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) {
        lappend slang_args -G $setting
    }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Flops keep the register's name so that equivalence and the SDC can find them.
synth -flatten -top $level -run :fine
synth -top $level -run fine: -noabc
opt -purge
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*SR*

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $ss_libs {
    if {[string match *fakeram* $lib]} continue
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $synth_delay_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

tee -o $build_dir/1_synth_check.rpt check
tee -o $build_dir/1_synth_stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# A hardened block is a plain cell of its Liberty view, so the parameters that
# the RTL instance carries are dropped from the netlist.
if {[llength $synth_blackboxes]} {
    set stream [open $build_dir/1_synth.v]
    set netlist [read $stream]
    close $stream
    foreach module $synth_blackboxes {
        regsub -all "\n(\\s*)$module #\\(\[^;\]*?\\n\\s*\\) " $netlist "\n\\1$module " netlist
    }
    set stream [open $build_dir/1_synth.v w]
    puts -nonewline $stream $netlist
    close $stream
}
