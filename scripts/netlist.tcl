# ==============================================================================
# netlist.tcl   Logical netlist of a database for sta and simulation
# ==============================================================================

# Taps, fill and decap have no Liberty view, so they are left out.
set odb $::env(ODB)
if {![file readable $odb]} {
    puts "NETLIST FAIL: database $odb is missing"
    exit 1
}
read_db $odb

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
