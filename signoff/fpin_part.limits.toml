# fpin_part: the histogram partition, hardened and placed four times.
# Limits of the specification; port budgets follow from the top's.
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
max = 10300                       # partition outline frozen at RTL freeze: 108 x 95.09 um

[[goal]]
figure = "power_mw"
max = 19.8                        # release 1.1 power recovery: workload power at TT, at least 20% below release 1.0's 24.83 mW

[[goal]]
figure = "placed_cells"
max = 32900                       # release 1.5: release 1.3's 31,587 placed cells plus about 4% for the 1 GHz grade's repairs, on the same layout

[[goal]]
figure = "cell_area_um2"
max = 4850                        # release 1.5: release 1.3's 4,657.9 um^2 plus about 4% for the 1 GHz grade's repairs, on the same layout

[[goal]]
figure = "hold_slack_ns"
min = 0.003                       # release 1.2 area recovery: hold at FF keeps 3 ps beyond the 8 ps uncertainty
