# ---------------------------------------------------------------------------
# flat_tight.sdc  Functional constraints with 300 ps of setup uncertainty
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. constraints fpin_top_func.sdc]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_axi}]
