# ---------------------------------------------------------------------------
# eco_base_drc.tcl  Router rule check of an ECO's base layout
# ---------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
drt::check_drc -output_file $::env(ECO_DRC)
