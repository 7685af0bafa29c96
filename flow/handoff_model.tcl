source [file join [file dirname [info script]] handoff_sdc.tcl]

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)

# TIMER SETTINGS
# Settings of the layout tool's own timer, written by the make include. They have the model
# timed as sign-off times the flat layout.
source $::env(TIMER_SETTINGS)

# CONSTRAINTS
# The functional constraints without their driving cells, which the model would otherwise
# count into every arc from the clock port.
set commands [lsearch -all -inline -not -regexp [sdc_commands $::env(FUNC_SDC)] {^\s*set_driving_cell\s}]
set model_sdc $::env(MODEL)_constraints.sdc
write_sdc_commands $model_sdc $commands
read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(MODEL)
