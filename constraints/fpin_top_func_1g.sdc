# ---------------------------------------------------------------------------
# fpin_top_func_1g.sdc  Top timing in functional mode, 1 GHz grade
# ---------------------------------------------------------------------------

# The port budgets stay in picoseconds, since the neighbours' register-to-pin
# delays do not shrink with the clock
set core_period 1000
source [file join [file dirname [info script]] fpin_top_func.sdc]
