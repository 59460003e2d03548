# ==============================================================================
# netlist.tcl   Netlist and placement parasitics of a database
# ==============================================================================

set odb $::env(ODB)
if {![file readable $odb]} {
    puts "NETLIST FAIL: database $odb is missing"
    exit 1
}
read_db $odb

# Taps, fill and decap have no Liberty view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT)
puts "NETLIST $::env(OUT) from $odb, [llength $physical] physical-only masters left out"

# Placement estimate of the wires
# ASAP7 has one parasitic set, so one estimate serves every corner.
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
    source flow/kit.tcl
    foreach lib [corner_libs ss] {
        read_liberty $lib
    }
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    puts "NETLIST $::env(SPEF_OUT) estimated from placement"
}
