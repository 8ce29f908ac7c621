# fpin_part_deep: the histogram partition in the deep outline, about 77 x 133.65 um,
# at the 850 MHz grade. The same netlist as fpin_part, laid out for a strip
# about 148 um deep. Limits of the specification; port budgets follow from the top's.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 1.0                  # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_sample_to_write_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 10300                       # the deep outline: about 77 x 133.65 um, the row outline's area

[[goal]]
figure = "power_mw"
max = 19.8                        # release 1.1 power recovery: workload power at TT, at least 20% below release 1.0's 24.83 mW

[[goal]]
figure = "placed_cells"
max = 32900                       # release 1.5's goal: the same netlist as the row outline

[[goal]]
figure = "cell_area_um2"
max = 4850                        # release 1.5's goal: the same netlist as the row outline

[[goal]]
figure = "hold_slack_ns"
min = 0.003                       # release 1.2 area recovery: hold at FF keeps 3 ps beyond the 8 ps uncertainty
