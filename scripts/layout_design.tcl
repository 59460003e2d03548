# ==============================================================================
# layout_design.tcl   Database or DEF of one level in OpenROAD
# ==============================================================================

source flow/kit.tcl

proc check_fail {name message} {
    puts "$name FAIL: $message"
    exit 1
}

# LAYOUT is a database, or a DEF read over the kit's LEFs and those in LEFS.
proc load_layout {check} {
    global tech_lef cell_lefs sram_lefs
    if {![info exists ::env(LAYOUT)] || ![file readable $::env(LAYOUT)]} {
        check_fail $check "layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : {(LAYOUT not set)}}] is missing"
    }
    set layout $::env(LAYOUT)
    if {[file extension $layout] eq ".def"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $sram_lefs] {
            read_lef $lef
        }
        foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
            read_lef $lef
        }
        read_def $layout
    } else {
        read_db $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        check_fail $check "$layout holds no design"
    }
    puts "Layout $layout, design [$block getName]"
    return $block
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Cells that carry no logic: taps, fill, decap and end caps.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}
