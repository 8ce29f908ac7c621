# Bakerite-FPIN

Bakerite-FPIN is the fabric performance impact notification engine of a
64-port 64GFC Fibre Channel switch. It bins frame transit, exchange
completion and credit-zero latency into per-port histograms, counts link
errors and credit stalls, and sends FPIN link integrity, congestion and peer
congestion descriptors to the ELS transmit path, paced per device. It is built
on ASAP7 at 850 MHz as four hardened partitions (`fpin_part`) under a top
(`fpin_top`), with 40 SRAM macros.

![fpin_top placed](doc/img/fpin_top_placed.png)

The placed top of 600 x 109 um: the four partitions, with the record and
pacing memories in the center (run 08, drawn by `flow/picture.tcl`).

## Targets and results

The design is **not signed off**. No level has had a whole sign-off run yet.
The following table gives the targets against what has been measured, with the
run in `runs/` that measured each figure. Figures come from commit `0daae7e`
unless stated otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS at SS, partition | 850 MHz, WNS >= 0 at sign-off | +70.9 ps (ideal clock) | 07 |
| Core clock, placed setup WNS at SS, top | 850 MHz | +218.9 ps (ideal clock) | 08 |
| AXI clock, placed setup WNS at SS, top | 425 MHz | +360.5 ps (ideal clock) | 08 |
| Placed hold WNS at FF, partition and top | >= 0 | +1.1 ps, +10.4 ps (ideal clock) | 07, 08 |
| Cells per partition, synthesis | about 25,000 (ceiling 50,000) | 28,943 | 01 |
| Cells per partition, placed | | 30,859 | 07 |
| Top's own cells, synthesis | about 16,000 (ceiling 32,000) | 8,805 | 04 |
| Placed cells in all | about 116,000 | 136,770 (4 x 30,859 + 13,334) | 07, 08 |
| `EVENT_QUEUE_DEPTH` | 2 to 6, nearest the planned size | 2 | 01 |
| Outline | about 5.5:1 | 600 x 109.35 um (5.5:1) | 02 |
| Starting utilization | 52% die, partition near 60% | partition 69.6%, top's own 38.9%, die 56.2% | 07, 08 |
| Channels between partitions | at most 12 um | 8 um | 08 |
| Corridor overflow at global route | 0 | 1 track on M2 | 08 |
| SLVT share of cells | at most 35% | 2.8% partition, 2.7% whole design (placed) | own script |
| Updates per cycle per partition | at least 4.00 | not measured yet | |
| Sample-to-write latency | at most 7 cycles | not measured yet | |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured yet | |
| Setup and hold with parasitics, SS and FF, both modes | no violation | not measured yet | |

## Status

Closed:
- The interface specification, design specification and review table
  (`doc/`).
- The RTL of both levels, at full size.
- Synthesis, floorplan, power grid, scan swap and stitching, placement and
  placement repair of both levels, at 850 MHz.
- The placed partition is equivalent to its RTL (run 03).

Open:
- The testbench's runs on the RTL, coverage and mutants.
- Clock trees, routing, GDS and the whole sign-off of both levels.
- The last track of corridor overflow.
- The partition is 16% above its planned size with the smallest queue depth.

## Use

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence programs listed in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the partition through placement with its equivalence and floorplan checks, and the early constraint checks of both levels |
| `make` | every stage that the committed files build |

`build/` must be a link to a folder outside the checkout, for example
`ln -s /var/cache/fpin/build build`. A stage is redone when the content of
its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and layout scripts by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and limits |
| `doc/` | specifications, review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks were seen to fail on |
