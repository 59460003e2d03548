# ==============================================================================
# scan.tcl   Scan flop replacement
# ==============================================================================

source flow/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    stage_fail "no scan enable port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Flop replacement
# ------------------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> under the same name and nets. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setLocation {*}$origin
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "Scan flops: $swapped"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate's test enable opens it in shift, so that its flops shift too.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $enable_net} continue
    set driver_is_tie 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set driver_is_tie 1 }
        }
    }
    if {$net eq "NULL" || $driver_is_tie} {
        $test_pin disconnect
        $test_pin connect $enable_net
        incr gates
    }
}
puts "Clock gates moved to scan enable: $gates"

save_stage 3_scan
