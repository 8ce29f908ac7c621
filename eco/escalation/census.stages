# Stages of the deep top in the check view: the base's, its final database
# as base_6_final.odb, and the ECO's final database after it
synthesis           results/asap7/fpin_top/base/1_synth.odb
floorplan           results/asap7/fpin_top/base/2_floorplan.odb
placement           results/asap7/fpin_top/base/3_6_place_repair_timing.odb
"placement copy"    route/results/asap7/fpin_top/base/3_place.odb
"clock tree"        route/results/asap7/fpin_top/base/4_cts.odb
"global route"      route/results/asap7/fpin_top/base/5_1_grt.odb
"detailed route"    route/results/asap7/fpin_top/base/5_2_route.odb
filler              route/results/asap7/fpin_top/base/5_3_fillcell.odb
"post-route repair" route/results/asap7/fpin_top/base/5_4_eco.odb
final               route/results/asap7/fpin_top/base/base_6_final.odb
"ECO 2"             route/results/asap7/fpin_top/base/6_final.odb
