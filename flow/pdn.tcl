# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows, which the keep-out cuts. M5 straps run over the whole
# core and the macros, and M8 and M9 carry a mesh that nothing else uses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pairs are aligned to put one pair 1 um from the inner edge of the west count macros,
# and so 1.4 um from the east ones. The rails of the macro clock and hold buffers beside
# them otherwise ran up to 4.4 um to a strap and dropped 5 mV more than their neighbours.
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set inner_edge {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY"} {
        lappend inner_edge [[$inst getBBox] xMax]
    }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set m5_offset [expr {fmod([lindex [lsort -integer $inner_edge] 0] / double($units) + 1.0 - $core_x / double($units), 5.4)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias from M5 to M8 and those from M8 to M9 get a wider cut pitch, because the
# default arrays break the cut spacing of V6 to V8. The stack from M5 to M8 keeps to five rows
# of cuts, because its M6 pad, as tall as the M8 strap, broke the deck's largest M6 width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars along their length; the M5 straps cross them.
define_pdn_grid -name entry_macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid entry_macros -layers {M4 M5}

# The count macros draw six times the entry macros' current per area. Dense M5 straps take it
# off every M4 bar, and an M6 and M7 ladder carries it to the M8 mesh.
define_pdn_grid -name count_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid count_macros -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.2
add_pdn_stripe -grid count_macros -layer M6 -width 0.6 -spacing 0.9 -pitch 3.0 -offset 0.5
add_pdn_stripe -grid count_macros -layer M7 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 0.3
add_pdn_connect -grid count_macros -layers {M4 M5}
add_pdn_connect -grid count_macros -layers {M5 M6}
add_pdn_connect -grid count_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid count_macros -layers {M7 M8} -cut_pitch {0.078 0.078}

