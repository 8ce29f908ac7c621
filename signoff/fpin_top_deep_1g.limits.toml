# fpin_top_deep_1g: the block handed to chip integration in the deep outline,
# about 443 x 148 um (3:1), at the 1 GHz grade. The same layout as fpin_top_deep,
# signed off at a 1 GHz core clock. Limits of the specification. The outside
# delays at the ports stay those of the 850 MHz grade, since the neighbours'
# register-to-pin delays do not shrink with the clock.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_256x32 = 0.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000                  # 1 GHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.000                  # 500 MHz, divided from clk_core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz, as at 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ll_*"
modes = ["func"]
input_ns = [0.0, 0.470]            # south edge, link layer
output_ns = [0.0, 0.470]

[[timing.port]]
name = "els_*"
modes = ["func"]
input_ns = [0.0, 0.530]            # north edge, ELS transmit path
output_ns = [0.0, 0.530]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]            # west edge, against clk_axi
output_ns = [0.0, 1.100]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # tester side of scan shift
output_ns = [0.0, 3.0]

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
max = 65700                       # the deep outline: about 443 x 148 um, the row outline's area at 52% starting utilization

[[goal]]
figure = "power_mw"
max = 105.6                       # with the partitions: 46.8 mW of memories held fixed, the 850 MHz grade's other 49.2 mW scaled by 1000/850, and 0.9 mW of leakage for 35% SLVT

[[goal]]
figure = "placed_cells"
max = 14500                       # release 1.5's goal: the same netlist as the row outline

[[goal]]
figure = "cell_area_um2"
max = 2540                        # release 1.5's goal: the same netlist as the row outline

[[goal]]
figure = "hold_slack_ns"
min = 0.003                       # hold at FF keeps 3 ps beyond the 8 ps uncertainty, as at 850 MHz
