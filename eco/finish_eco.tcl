set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeregfile_64x64.lef
read_def $::env(ECO_SPLICED_DEF)

# The spare cells that the ECO left free stay held against later repair, as in the flow.
set used {}
set report [open $::env(ECO_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^(spare_\S+)\s} $line -> spare]} {
        lappend used $spare
    }
}
close $report
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used} {
        $inst setDoNotTouch true
    }
}
write_db $::env(ECO_FILL_ODB)
