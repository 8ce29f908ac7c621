# ---------------------------------------------------------------------------
# clock_slew_tight.sdc  Partition constraints with a 30 ps clock-path limit
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. constraints fpin_part_func.sdc]
set_max_transition -clock_path 30 [all_clocks]
