set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# PICTURE
# Cells, macros, pins and the signal and clock wires; the supply mesh is left out.
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
