foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(LAYOUT_ODB)

# PHYSICAL CELLS
# Taps and fillers have no timing view and are left out of both netlists, as the final
# netlist leaves them out. They stay in the GDS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "Left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
