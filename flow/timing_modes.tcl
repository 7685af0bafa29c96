# FUNCTIONAL MODE
# The constraints are read again with the tree built, so that the port budgets count from the
# mean clock arrival at the registers. The first mode named replaces the one that the stage
# loaded, constraints and all. A stage sources this file only once its parasitics are in, so
# that the register nearest the mean is chosen on the wires that it times, as sign-off chooses it
# on the extracted layout. Reading the constraints a second time in one session is not done: the
# timer then loses the port delays' reference and reports the ports hundreds of ps off.
set ::clock_tree_built 1
set_mode func
source $::env(FUNC_SDC)

# SCAN MODES
# Shift and capture run all three clocks together, so their hold checks cross domains that the
# functional mode leaves asynchronous. They are timed at the fast corner alone, because their
# setup has the whole tester period.
foreach {mode sdc} $::env(SCAN_MODE_SDCS) {
    set_mode $mode
    source $sdc
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
