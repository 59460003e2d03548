# ==============================================================================
# common.tcl   Session setup and stage checkpoints
# ==============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# CORNERS lists the corners of this session, so the views of the lane can be
# written one corner at a time.
# The kit's Liberty repeats these on every read.
suppress_message STA 1212
suppress_message STA 1111

# The SRAM views are typical-only and one file serves every corner. OpenSTA
# reads a library name once, so each further corner gets a renamed copy.
proc corner_copy {lib corner} {
    global build_dir
    file mkdir $build_dir/views
    set name [file rootname [file tail $lib]]
    set copy $build_dir/views/${name}_$corner.lib
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set stream [open $copy w]
    puts -nonewline $stream [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)"]
    close $stream
    return $copy
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        if {[string match *fakeram* $lib] && $corner ne [lindex $corners 0]} {
            set lib [corner_copy $lib $corner]
        }
        read_liberty -corner $corner $lib
    }
    foreach block $hard_blocks {
        read_liberty -corner $corner $::env(BLOCK_DIR)/$block/${block}_$corner.lib
    }
}

proc read_physical_views {} {
    global tech_lef cell_lefs sram_lefs hard_blocks
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach block $hard_blocks {
        read_lef $::env(BLOCK_DIR)/$block/$block.lef
    }
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_flow_sdc
}

# The functional SDC, with scan_en left free so that repair sees the shift
# paths and OpenSTA times the clock gates, whose test enable it also drives.
proc read_flow_sdc {} {
    global level
    read_sdc sdc/$level.sdc
    unset_case_analysis [get_ports scan_en]
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_sdc -no_timestamp $build_dir/$name.sdc
}

# Hard stop on a failed check, so that make sees it.
proc stage_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc set_dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}
