# ---------------------------------------------------------------------------
# clock_slew_no_source.sdc  A virtual clock alone, with its limit
# ---------------------------------------------------------------------------

create_clock -name clk_link -period 1176
set_max_transition -clock_path 60 [all_clocks]
