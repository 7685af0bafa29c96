# Included in place of the bump feed points by the runs that judge no layout, such as the
# function sign-off. It sets nothing. A run that judges IR drop must never include it, since
# without sources the check feeds the grid over every M9 pin.
