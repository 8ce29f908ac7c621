# ---------------------------------------------------------------------------
# fpin_part_view.sdc  Partition timing for its Liberty views
# ---------------------------------------------------------------------------

set partition_view 1
source [file join [file dirname [info script]] fpin_part_func_1g.sdc]
