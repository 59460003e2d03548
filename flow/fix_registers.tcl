# ==============================================================================
# fix_registers.tcl   Changed registers of a functional ECO, either level
# ==============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

# ------------------------------------------------------------------------------
# Generic netlists
# ------------------------------------------------------------------------------

# Both RTLs take the generic steps of flow/synth.tcl, so that registers get
# the names that the netlists give them. Hard blocks, SRAMs and clock gates
# are cut out, their outputs becoming inputs and their inputs outputs of
# both designs, which the proof then compares as well.
proc generic {files name} {
    global lib_dir sram_names build_dir level synth_blackboxes
    foreach sram $sram_names {
        read_liberty -lib $lib_dir/$sram.lib
    }
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    set slang_args [list --top $level]
    foreach module $synth_blackboxes {
        lappend slang_args --blackboxed-module $module
    }
    read_slang {*}$slang_args {*}$files
    hierarchy -check -top $level
    synth -flatten -top $level -run :fine
    synth -top $level -run fine: -noabc
    opt -purge
    splitnets
    yosys rename -wire t:\$_*DFF*
    yosys rename -wire t:\$_*SR*

    # Register outputs are the only internal names compared
    tee -q -o $build_dir/eco_registers_$name.txt select -list {t:$_*DFF*}
    tee -q -o $build_dir/eco_wires_$name.txt select -list w:* {t:$_*DFF*} {%x:+[Q]} w:* %i %d x:* %d
    async2sync
    expose -evert t:epm_lane t:fakeram* t:ICG*
    yosys rename $level $name
}

generic $::env(FROZEN_RTL) gold
design -stash frozen
generic $::env(PATCHED_RTL) gate
design -copy-from frozen -as gold gold

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

proc base_name {line} {
    set name [join [lrange [split $line /] 1 end] /]
    regsub {_(gold|gate)$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}
proc family {name} {
    regsub {(\[\d+\])+$} $name {} name
    return $name
}
proc read_names {file} {
    set names {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} { lappend names [base_name $line] }
    }
    close $stream
    return [lsort -unique $names]
}
set frozen  [read_names $build_dir/eco_registers_gold.txt]
set patched [read_names $build_dir/eco_registers_gate.txt]

# A register array whose bits are named differently in the two netlists
# (an unpacked array in ring_node is flattened one way in one and another
# way in the other) would be compared bit against wrong bit. Every register
# of such an array, and every unnamed register, is kept out of the name
# match, and the proof pairs them by structure.
set unstable {}
foreach name [concat $frozen $patched] {
    if {([lsearch -exact $frozen $name] < 0) != ([lsearch -exact $patched $name] < 0)} {
        dict set unstable [family $name] 1
    }
}
set kept_out {}
foreach name [lsort -unique [concat $frozen $patched]] {
    if {[dict exists $unstable [family $name]] || [string match {$*} $name]} { lappend kept_out $name }
}

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

set blacklist $build_dir/eco_blacklist.txt
set out [open $blacklist w]
foreach name {gold gate} {
    set stream [open $build_dir/eco_wires_$name.txt]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} { puts $out [join [lrange [split $line /] 1 end] /] }
    }
    close $stream
    set stream [open $build_dir/eco_registers_$name.txt]
    foreach line [split [read $stream] \n] {
        if {$line ne "" && [lsearch -exact $kept_out [base_name $line]] >= 0} {
            puts $out [join [lrange [split $line /] 1 end] /]
            puts $out [base_name $line]
        }
    }
    close $stream
}
close $out

equiv_make -blacklist $blacklist gold gate equiv
hierarchy -top equiv
tee -q -o $build_dir/eco_equiv_pairs.txt equiv_status
equiv_simple
equiv_induct
tee -o $build_dir/eco_equiv_status.txt equiv_status

# ------------------------------------------------------------------------------
# Register lists
# ------------------------------------------------------------------------------

# Registers kept out of the name match, paired by the proof
set unproven_signals {}
set stream [open $build_dir/eco_equiv_status.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {Unproven \$equiv \S+: \\?(\S+)_gold } $line -> gold]} { dict set unproven_signals $gold 1 }
}
close $stream
set renamed {}
set stream [open $build_dir/eco_equiv_pairs.txt]
foreach line [split [read $stream] \n] {
    if {![regexp {Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate} $line -> gold gate]} continue
    if {[lsearch -exact $kept_out $gold] < 0 || [lsearch -exact $kept_out $gate] < 0} continue
    if {[string match {$*} $gold]} continue
    if {[dict exists $unproven_signals $gold]} continue
    dict set renamed $gate $gold
}
close $stream

# An unproven point on a register's output names that register. Where both
# designs keep a register of one name and type, the point lies on its input
# instead, and names the register that it feeds.
equiv_remove
set changed {}
set points 0
foreach cell [split [string trim [tee -q -s result.string select -list {t:$equiv}]] \n] {
    if {$cell eq ""} continue
    incr points
    set found [split [string trim [tee -q -s result.string select -list $cell %ci2 {t:$_*DFF*} %i]] \n]
    if {![llength [lsearch -all -inline -not $found {}]]} {
        set found [split [string trim [tee -q -s result.string select -list $cell %co2 {t:$_*DFF*} %i]] \n]
    }
    foreach line $found {
        if {$line ne ""} { lappend changed [base_name $line] }
    }
}
set changed [lsort -unique $changed]

set out [open $build_dir/eco_registers.txt w]
foreach name [lsort -dictionary $changed] {
    puts $out "changed $name"
}
# Unnamed registers take new numbers in every netlist, so they are only
# counted here.
set unnamed 0
foreach name [lsort -dictionary $patched] {
    if {[lsearch -exact $frozen $name] >= 0 || [dict exists $renamed $name]} continue
    if {[string match {$*} $name]} {
        incr unnamed
    } else {
        puts $out "new $name"
    }
}
puts $out "unnamed $unnamed"
foreach name [lsort [dict keys $unstable]] {
    if {![string match {$*} $name]} { puts $out "unstable $name" }
}
dict for {gate gold} $renamed {
    puts $out "renamed $gold $gate"
}
close $out
puts "ECO registers ($level): [llength $changed] changed registers at $points unproven points, [dict size $renamed] renamed, $unnamed unnamed"
