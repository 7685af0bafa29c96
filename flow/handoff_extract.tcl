read_db $::env(LAYOUT_ODB)
set tech [[ord::get_db] getTech]

# CUT RESISTANCE
# The extraction rules hold no via resistance, so each cut takes the value that the layout's
# database carries. It is listed here, because a cut without one is extracted as a short.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    puts [format "Cut %s: %.2f ohm" [$layer getName] [$layer getResistance]]
}

# EXTRACTION
# One pass for each corner, with the model that the corner names in its rules file.
set sources [dict create]
foreach {corner rules model spef} $::env(EXTRACTION) {
    puts "Corner $corner: rules $rules, model $model"
    dict set sources "$rules $model" 1
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
if {[dict size $sources] == 1} {
    puts "Corners: all extracted with the same rules file and model, so their parasitics are the same"
}
