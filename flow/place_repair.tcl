# SETUP REPAIR
# The worst paths of the functional constraints are repaired before legalization, so that
# the clock tree starts from a placement close to the clock.
repair_timing -setup -verbose
