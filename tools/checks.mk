# ---------------------------------------------------------------------------
# checks.mk  The project's own checks beside sign-off
# ---------------------------------------------------------------------------
# Included after flow/flow.mk, flow/backend.mk and flow/handoff.mk, whose
# library lists, build folders, sign-off runs and hand-off files it uses.

PROJECT_ROOT ?= $(abspath .)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
SIM_EXE      ?= poppy
PNR_EXE      ?= /usr/local/bin/laypnr
CHECK_CASES  = $(PROJECT_ROOT)/tests/cases

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------
# The checks run at one grade, 850 (MHz) or 1g. The grade gives the
# functional constraints, the sign-off runs, the hand-off SDC and the check
# folder. The layouts, the shift constraints and the partition's views serve
# both grades.
CHECK_GRADE  ?= 850
check_suffix_850 =
check_suffix_1g  = _1g
CHECK_SUFFIX = $(if $(filter 850 1g,$(CHECK_GRADE)),$(check_suffix_$(CHECK_GRADE)),\
	$(error CHECK_GRADE is 850 or 1g, not $(CHECK_GRADE)))
CHECK_DIR    ?= $(BUILD_DIR)/checks$(OUTLINE_SUFFIX)$(CHECK_SUFFIX)

check_part_run_850 = $(SIGNOFF_PART_OUT)
check_top_run_850  = $(SIGNOFF_TOP_OUT)
check_part_run_1g  = $(SIGNOFF_PART_1G_OUT)
check_top_run_1g   = $(SIGNOFF_TOP_1G_OUT)
CHECK_PART_RUN     = $(check_part_run_$(CHECK_GRADE))
CHECK_TOP_RUN      = $(check_top_run_$(CHECK_GRADE))

# $(call check_sdc,level,mode): the project's constraints of a mode at the grade
check_sdc = $(PROJECT_ROOT)/constraints/$(1)_$(2)$(if $(filter func,$(2)),$(CHECK_SUFFIX)).sdc

# $(call check_handoff_sdc,mode): the hand-off SDC of a mode at the grade
check_handoff_sdc = $(call handoff_sdc_file,$(CHECK_GRADE),$(1))

.PHONY: checks checks-1g test-checks
.PHONY: check-reset-rtl check-reset-netlist test-check-reset
.PHONY: check-scan-part check-scan-top test-check-scan
.PHONY: check-clock-gating test-check-clock-gating
.PHONY: check-vt test-check-vt check-ir-sum test-check-ir-sum check-channels test-check-channels
.PHONY: check-skew test-check-skew check-flat test-check-flat flat-inputs
.PHONY: check-clock-slew test-check-clock-slew check-handoff-sdc test-check-handoff-sdc
.PHONY: report-memory-clocks report-buffer-census test-check-buffer-census report-hold-drift test-check-hold-drift
.PHONY: report-decap test-check-decap report-spares test-check-spares

CHECK_LIST = check-reset-rtl check-reset-netlist check-scan-part check-scan-top check-clock-gating check-vt check-ir-sum \
	check-channels check-skew check-flat check-clock-slew check-handoff-sdc report-decap report-spares report-buffer-census

checks: $(CHECK_LIST)

# The same list at 1 GHz, one sub-make a check so that each runs and any
# failure fails the target. A single check runs at 1 GHz as its name with
# -1g added, such as check-skew-1g.
checks-1g:
	@passed=; failed=; for check in $(CHECK_LIST); do \
		echo "== $$check, 1 GHz"; \
		if $(MAKE) --no-print-directory $$check CHECK_GRADE=1g; then passed="$$passed $$check"; \
		else failed="$$failed $$check"; fi; \
	done; \
	echo "1 GHz checks passed:$${passed:- none}"; echo "1 GHz checks failed:$${failed:- none}"; [ -z "$$failed" ]

check-%-1g:
	$(MAKE) --no-print-directory check-$* CHECK_GRADE=1g

report-%-1g:
	$(MAKE) --no-print-directory report-$* CHECK_GRADE=1g

test-checks: test-check-reset test-check-scan test-check-clock-gating test-check-vt test-check-ir-sum \
	test-check-channels test-check-skew test-check-flat test-check-clock-slew test-check-handoff-sdc \
	test-check-buffer-census test-check-hold-drift test-check-decap test-check-spares

# A file that a check reads must exist, or the check fails
# $(call check_inputs,files)
check_inputs = @for file in $(1); do [ -f "$$file" ] || { echo "missing input: $$file" >&2; exit 1; }; done

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Four states from X, no timing, the kit's cell models renamed for each Vt
CHECK_MODELS       = $(CHECK_DIR)/kit_models/asap7_cells.v
CHECK_MACRO_MODELS = $(addprefix $(PROJECT_ROOT)/tb/macros/,fpin_macro_log_pkg.sv fakeregfile_128x64.sv \
	fakeram_256x128.sv fakeram7_256x32.sv)

$(CHECK_MODELS): $(PROJECT_ROOT)/scripts/kit_models.sh
	FLOW_HOME=$(FLOW_HOME) sh $< $(@D)

# $(call check_simulate,top,files,log,plusargs)
check_simulate = $(SIM_EXE) sim -nospecify $(addprefix -D,$(TOP_DEFINES)) -v $(CHECK_MODELS) $(2) --top $(1) --seed 1 $(4) > $(3) 2>&1

# $(call check_bench,top,files,log,plusargs,pass line): a pass needs both the
# exit code and the bench's pass line, so a run that stops early fails
check_bench = $(call check_simulate,$(1),$(2),$(3),$(4)) && grep -q '^$(5)' $(3) \
	|| { grep -v ': warning:' $(3) | tail -n 40; echo "FAILED, see $(3)"; exit 1; }

# $(call check_fails,log,message): a bad input must fail with its own message
check_fails = grep -q '$(2)' $(1) || { grep -v ': warning:' $(1) | tail -n 40; \
	echo "the bad input did not fail as it should, see $(1)"; exit 1; }

# RTL files of a level, as its design description lists them
check_design_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# ---------------------------------------------------------------------------
# Reset from unknown state
# ---------------------------------------------------------------------------
RESET_BENCH        = $(PROJECT_ROOT)/tb/reset/fpin_reset_tb.sv
RESET_RTL          = $(call check_design_files,$(PROJECT_ROOT)/design.json)
RESET_TOP_NETLIST  ?= $(TOP_SYNTH_DIR)/synth/fpin_top.v
RESET_PART_NETLIST ?= $(PART_SYNTH_DIR)/synth/fpin_part.v

# Every bin is read back, on the RTL and on a netlist
RESET_RTL_BINS     ?= 1
RESET_NETLIST_BINS ?= 1

check-reset-rtl: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/reset_rtl
	$(call check_bench,fpin_reset_tb,$(RESET_RTL) $(CHECK_MACRO_MODELS) $(RESET_BENCH),\
		$(CHECK_DIR)/reset_rtl/reset.log,+bin_stride=$(RESET_RTL_BINS),RESET PASS)
	@grep '^NOTE\|^RESET' $(CHECK_DIR)/reset_rtl/reset.log

check-reset-netlist: $(CHECK_MODELS)
	$(call check_inputs,$(RESET_TOP_NETLIST) $(RESET_PART_NETLIST))
	@mkdir -p $(CHECK_DIR)/reset_netlist
	$(call check_bench,fpin_reset_tb,$(RESET_TOP_NETLIST) $(RESET_PART_NETLIST) $(CHECK_MACRO_MODELS) $(RESET_BENCH),\
		$(CHECK_DIR)/reset_netlist/reset.log,+bin_stride=$(RESET_NETLIST_BINS),RESET PASS)
	@grep '^NOTE\|^RESET' $(CHECK_DIR)/reset_netlist/reset.log

# Clock gates without the reset term leave idle counters unknown
test-check-reset: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/test_reset
	! $(call check_simulate,fpin_reset_tb,$(filter-out %/fpin_clock_gate.sv,$(RESET_RTL)) \
		$(CHECK_CASES)/reset_gate_without_reset.sv $(CHECK_MACRO_MODELS) $(RESET_BENCH),\
		$(CHECK_DIR)/test_reset/reset.log,+bin_stride=16)
	@$(call check_fails,$(CHECK_DIR)/test_reset/reset.log,^RESET FAIL)
	@grep -m 5 'reads.*expected' $(CHECK_DIR)/test_reset/reset.log
	@echo "reset check failed on its bad input, as it should"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# Each level's final netlist once it exists, its placed one until then. The
# clock tree stage orders the chains again, so a final netlist's lengths are
# read from that stage's log and a placed one's from the stitch's.
SCAN_CHECKER      = $(PROJECT_ROOT)/tb/scan/fpin_scan_checker.sv
SCAN_PART_FINAL   = $(wildcard $(PART_DIR)/final/fpin_part.v)
SCAN_TOP_FINAL    = $(wildcard $(TOP_DIR)/final/fpin_top.v)
SCAN_PART_NETLIST ?= $(firstword $(SCAN_PART_FINAL) $(PART_DIR)/fpin_part_placed.v)
SCAN_TOP_NETLIST  ?= $(firstword $(SCAN_TOP_FINAL) $(TOP_DIR)/fpin_top_placed.v)
SCAN_PART_LOG     ?= $(if $(SCAN_PART_FINAL),$(PART_DIR)/route/logs/asap7/fpin_part/base/4_1_cts.log,\
	$(PART_DIR)/logs/asap7/fpin_part/base/3_3_place_gp.log)
SCAN_TOP_LOG      ?= $(if $(SCAN_TOP_FINAL),$(TOP_DIR)/route/logs/asap7/fpin_top/base/4_1_cts.log,\
	$(TOP_DIR)/logs/asap7/fpin_top/base/3_3_place_gp.log)

# Asynchronous inputs of the top, each taken by a synchronizer whose first
# stage must not end a chain
SCAN_ASYNC_INPUTS = rst_core_n rst_axi_n

# $(call check_trace_chains,top,chains,netlists,stitch logs,folder[,asynchronous inputs])
check_trace_chains = $(PYTHON) $(PROJECT_ROOT)/scripts/scan_chains.py --top $(1) --chains $(2) \
	$(addprefix --netlist ,$(3)) $(addprefix --stitch-log ,$(4)) $(addprefix --async-input ,$(6)) \
	--models $(CHECK_MODELS) $(addprefix --models ,$(CHECK_MACRO_MODELS)) \
	--bench $(5)/chains.txt --report $(5)/chains.rpt

check-scan-part: $(CHECK_MODELS)
	$(call check_inputs,$(SCAN_PART_NETLIST) $(SCAN_PART_LOG))
	@rm -rf $(CHECK_DIR)/scan_part
	@mkdir -p $(CHECK_DIR)/scan_part
	$(call check_trace_chains,fpin_part,4,$(SCAN_PART_NETLIST),$(SCAN_PART_LOG),$(CHECK_DIR)/scan_part)
	$(call check_bench,fpin_scan_part_tb,$(SCAN_PART_NETLIST) $(CHECK_MACRO_MODELS) $(SCAN_CHECKER) \
		$(PROJECT_ROOT)/tb/scan/fpin_scan_part_tb.sv,$(CHECK_DIR)/scan_part/shift.log,\
		+chains=$(CHECK_DIR)/scan_part/chains.txt,SCAN PASS)
	@grep '^NOTE\|^SCAN' $(CHECK_DIR)/scan_part/shift.log

check-scan-top: $(CHECK_MODELS)
	$(call check_inputs,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_TOP_LOG))
	@rm -rf $(CHECK_DIR)/scan_top
	@mkdir -p $(CHECK_DIR)/scan_top
	$(call check_trace_chains,fpin_top,20,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_TOP_LOG),$(CHECK_DIR)/scan_top,\
		$(SCAN_ASYNC_INPUTS))
	$(call check_bench,fpin_scan_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(CHECK_MACRO_MODELS) $(SCAN_CHECKER) \
		$(PROJECT_ROOT)/tb/scan/fpin_scan_top_tb.sv,$(CHECK_DIR)/scan_top/shift.log,\
		+chains=$(CHECK_DIR)/scan_top/chains.txt,SCAN PASS)
	@grep '^NOTE\|^SCAN' $(CHECK_DIR)/scan_top/shift.log

# A chain through a logic gate, a chain that ends on a synchronizer's first
# stage, a flop that shift never clocks, and a chain table one flop too long
test-check-scan: $(CHECK_MODELS)
	@rm -rf $(CHECK_DIR)/test_scan
	@mkdir -p $(CHECK_DIR)/test_scan/broken $(CHECK_DIR)/test_scan/sync_last $(CHECK_DIR)/test_scan/unclocked
	! $(call check_trace_chains,fpin_part,4,$(CHECK_CASES)/scan_broken_part.v,,$(CHECK_DIR)/test_scan/broken) \
		> $(CHECK_DIR)/test_scan/broken/trace.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_scan/broken/trace.log,chain broken at chain2_gate)
	! $(call check_trace_chains,fpin_top,2,$(CHECK_CASES)/scan_sync_last_top.v,,$(CHECK_DIR)/test_scan/sync_last,\
		$(SCAN_ASYNC_INPUTS)) > $(CHECK_DIR)/test_scan/sync_last/trace.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_scan/sync_last/trace.log,chain 1 ends on u_axi_reset.stage.*asynchronous input rst_axi_n)
	$(call check_trace_chains,fpin_part,4,$(CHECK_CASES)/scan_unclocked_part.v,,$(CHECK_DIR)/test_scan/unclocked)
	! $(call check_simulate,fpin_scan_part_tb,$(CHECK_CASES)/scan_unclocked_part.v $(SCAN_CHECKER) \
		$(PROJECT_ROOT)/tb/scan/fpin_scan_part_tb.sv,$(CHECK_DIR)/test_scan/unclocked/shift.log,\
		+chains=$(CHECK_DIR)/test_scan/unclocked/chains.txt)
	@$(call check_fails,$(CHECK_DIR)/test_scan/unclocked/shift.log,chain 1 of 3 flops: 0 wrong and 513 unknown)
	! $(call check_simulate,fpin_scan_part_tb,$(CHECK_CASES)/scan_unclocked_part.v $(SCAN_CHECKER) \
		$(PROJECT_ROOT)/tb/scan/fpin_scan_part_tb.sv,$(CHECK_DIR)/test_scan/length.log,\
		+chains=$(CHECK_CASES)/scan_wrong_length.txt)
	@$(call check_fails,$(CHECK_DIR)/test_scan/length.log,chain 0 of 4 flops.*shifts like a chain of 3 flops)
	@grep -h 'ERROR' $(CHECK_DIR)/test_scan/broken/trace.log $(CHECK_DIR)/test_scan/sync_last/trace.log
	@grep -h -A0 'chain . of' $(CHECK_DIR)/test_scan/unclocked/shift.log $(CHECK_DIR)/test_scan/length.log
	@echo "scan check failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Clock gating
# ---------------------------------------------------------------------------
# Every clock gate of the RTL counted at its output: silent in an idle window
# after reset and another after traffic, but for the listed gates that the
# time base and the measurement period open, and open at least once under
# traffic. About half a minute on four threads.
GATING_BENCH   = $(addprefix $(PROJECT_ROOT)/tb/gating/,fpin_gating_pkg.sv fpin_gate_monitor.sv fpin_gating_tb.sv)
GATING_RTL     = $(call check_design_files,$(PROJECT_ROOT)/design.json)
GATING_OPTIONS ?= --threads 4

check-clock-gating: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/gating
	$(call check_bench,fpin_gating_tb,$(GATING_RTL) $(CHECK_MACRO_MODELS) $(GATING_BENCH),\
		$(CHECK_DIR)/gating/gating.log,$(GATING_OPTIONS),GATING PASS)
	@grep '^NOTE\|^GATES\|^RUNNING\|^GATING' $(CHECK_DIR)/gating/gating.log

# $(call check_gating_case,replaced RTL file,bad input,log)
check_gating_case = $(call check_simulate,fpin_gating_tb,$(filter-out %/$(1),$(GATING_RTL)) $(CHECK_CASES)/$(2) \
	$(CHECK_MACRO_MODELS) $(GATING_BENCH),$(3),$(GATING_OPTIONS))

# A lane gate and a record memory's gate stuck open, which no output of the
# block shows, and a counter gate stuck shut
test-check-clock-gating: $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/test_gating
	! $(call check_gating_case,fpin_hist_lane.sv,gating_lane_stuck_open.sv,$(CHECK_DIR)/test_gating/stuck_open.log)
	@$(call check_fails,$(CHECK_DIR)/test_gating/stuck_open.log,^FAIL u_part0.u_lane0.u_lane_gate: [0-9]* edges in the idle window after reset)
	@$(call check_fails,$(CHECK_DIR)/test_gating/stuck_open.log,^GATING FAIL)
	! $(call check_gating_case,fpin_top_regs.sv,gating_suppress_gate_shut.sv,$(CHECK_DIR)/test_gating/shut.log)
	@$(call check_fails,$(CHECK_DIR)/test_gating/shut.log,^FAIL u_top_regs.u_suppress_count_gate: never opened in the busy window)
	@$(call check_fails,$(CHECK_DIR)/test_gating/shut.log,^GATING FAIL)
	! $(call check_gating_case,fpin_rec_ram.sv,gating_record_ram_stuck_open.sv,$(CHECK_DIR)/test_gating/record_open.log)
	@$(call check_fails,$(CHECK_DIR)/test_gating/record_open.log,^FAIL u_lookup.g_ram.0..u_rec_ram.u_clock_gate: [0-9]* edges in the idle window after reset)
	@$(call check_fails,$(CHECK_DIR)/test_gating/record_open.log,^GATING FAIL)
	@grep -h -m 3 '^FAIL' $(CHECK_DIR)/test_gating/stuck_open.log $(CHECK_DIR)/test_gating/shut.log $(CHECK_DIR)/test_gating/record_open.log
	@grep -h '^NOTE.*toggled\|^GATING' $(CHECK_DIR)/test_gating/stuck_open.log $(CHECK_DIR)/test_gating/shut.log \
		$(CHECK_DIR)/test_gating/record_open.log
	@echo "clock gating check failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------
CHECK_KIT_LEFS      = $(FLOW_HOME)/platforms/asap7/lef

# Each level's final DEF once it exists, its placed DEF until then
CHECK_PART_LAYOUT   ?= $(firstword $(wildcard $(PART_DIR)/final/fpin_part.def) $(PART_DIR)/fpin_part_placed.def)
CHECK_TOP_LAYOUT    ?= $(firstword $(wildcard $(TOP_DIR)/final/fpin_top.def) $(TOP_DIR)/fpin_top_placed.def)

# The partition's abstract and timing views, from its final layout once that
# exists, which is what the top's layout then uses too
CHECK_PART_VIEWS    ?= $(if $(wildcard $(PART_DIR)/final/fpin_part_slow.lib),$(PART_DIR)/final,$(PART_DIR)/views)
CHECK_PART_ABSTRACT ?= $(CHECK_PART_VIEWS)/fpin_part.lef

# SLVT at most 35% of cells, the partition alone and the whole block
VT_LIMIT = 35

check-vt:
	$(call check_inputs,$(CHECK_PART_LAYOUT) $(CHECK_TOP_LAYOUT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/vt_mix.py $(CHECK_PART_LAYOUT) --limit $(VT_LIMIT)
	$(PYTHON) $(PROJECT_ROOT)/scripts/vt_mix.py $(CHECK_TOP_LAYOUT) --block fpin_part=$(CHECK_PART_LAYOUT) --limit $(VT_LIMIT)

test-check-vt:
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) $(PROJECT_ROOT)/scripts/vt_mix.py $(CHECK_CASES)/vt_mix_over.def --limit $(VT_LIMIT) \
		> $(CHECK_DIR)/test_vt.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_vt.log,FAIL SLVT share 44.4%)
	@cat $(CHECK_DIR)/test_vt.log
	@echo "Vt mix failed on its bad input, as it should"

# Static IR drop of the partition and the top added per rail, at most 3%
IR_LIMIT       = 3.0
IR_PART_REPORT ?= $(CHECK_PART_RUN)/report.json
IR_TOP_REPORT  ?= $(CHECK_TOP_RUN)/report.json

# $(call check_ir_sum,block report,top report)
check_ir_sum = $(PYTHON) $(PROJECT_ROOT)/scripts/ir_sum.py --block $(1) --top $(2) --block-name fpin_part --limit $(IR_LIMIT)

check-ir-sum:
	$(call check_ir_sum,$(IR_PART_REPORT),$(IR_TOP_REPORT))

# A sum above the limit, a partition without its power, and a top that
# leaves the partitions' power out
test-check-ir-sum:
	@mkdir -p $(CHECK_DIR)/test_ir
	! $(call check_ir_sum,$(CHECK_CASES)/ir_sum_block.json,$(CHECK_CASES)/ir_sum_top_over.json) > $(CHECK_DIR)/test_ir/over.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_ir/over.log,VDD .*3.130  FAIL)
	! $(call check_ir_sum,$(CHECK_CASES)/ir_sum_block_no_power.json,$(CHECK_CASES)/ir_sum_top_over.json) > $(CHECK_DIR)/test_ir/power.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_ir/power.log,power_mw is None)
	! $(call check_ir_sum,$(CHECK_CASES)/ir_sum_block.json,$(CHECK_CASES)/ir_sum_top_no_block_power.json) > $(CHECK_DIR)/test_ir/top.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_ir/top.log,does not state the power of each fpin_part)
	@cat $(CHECK_DIR)/test_ir/over.log $(CHECK_DIR)/test_ir/power.log $(CHECK_DIR)/test_ir/top.log
	@echo "IR sum failed on each of its bad inputs, as it should"

# Channels of at most 12 um beside each partition, and the die's utilization
# against the starting figure of 52% with the floorplan's band
CHANNEL_LIMIT   = 12
DIE_UTILIZATION = 52 10

# $(call check_channel_run,top DEF,partition DEF,partition LEF)
check_channel_run = $(PYTHON) $(PROJECT_ROOT)/scripts/channels.py --def $(1) --block-def $(2) --block fpin_part \
	--center fakeram --lef $(CHECK_KIT_LEFS) --lef $(3) --limit $(CHANNEL_LIMIT) --utilization $(DIE_UTILIZATION)

check-channels:
	$(call check_inputs,$(CHECK_TOP_LAYOUT) $(CHECK_PART_LAYOUT) $(CHECK_PART_ABSTRACT))
	$(call check_channel_run,$(CHECK_TOP_LAYOUT),$(CHECK_PART_LAYOUT),$(CHECK_PART_ABSTRACT))

test-check-channels:
	@mkdir -p $(CHECK_DIR)
	! $(call check_channel_run,$(CHECK_CASES)/channels_wide_top.def,$(CHECK_CASES)/channels_part.def,$(CHECK_CASES)/channels_part.lef) \
		> $(CHECK_DIR)/test_channels.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/test_channels.log,FAIL channel  u_part0 | u_part1    14.00)
	@cat $(CHECK_DIR)/test_channels.log
	@echo "channels failed on its bad input, as it should"

# ---------------------------------------------------------------------------
# Flat timing across both levels
# ---------------------------------------------------------------------------
# Each level's final netlist and extracted parasitics from its sign-off run,
# once that exists. Until then the level's latest database gives its netlist
# and parasitics, extracted when it is routed and estimated from placement
# before. Clocks are ideal until both levels have their trees.
FLAT_DIR          = $(CHECK_DIR)/flat
FLAT_MODES        = func shift
FLAT_CORNERS      = slow typical fast
FLAT_INSTANCES    = u_part0 u_part1 u_part2 u_part3
FLAT_THREADS      ?= 4

# The specification holds hold slack to at least 3 ps at each level and across
# both, a margin that area recovery must not spend. The floor applies at every
# corner timed, and setup is held to zero.
FLAT_HOLD_FLOOR   = 3

# The router's timer takes seconds here. The same script runs in sta too
# (FLAT_EXE=sta), in about a minute a run.
FLAT_EXE          ?= $(PNR_EXE)

# $(call check_latest_odb,level): the newest stage after placement, or the
# placed one, named even where it is missing so that the check can say so
check_latest_odb = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)$(OUTLINE_SUFFIX)/route/results/asap7/$(1)/base/,6_final.odb \
	6_1_fill.odb 5_route.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 4_1_cts.odb)) \
	$(BUILD_DIR)/$(1)$(OUTLINE_SUFFIX)/results/asap7/$(1)/base/3_6_place_repair_timing.odb)
FLAT_PART_ODB     ?= $(call check_latest_odb,fpin_part)
FLAT_TOP_ODB      ?= $(call check_latest_odb,fpin_top)

FLAT_PART_SOURCE  ?= $(if $(wildcard $(CHECK_PART_RUN)/layout/final.v),signoff,database)
FLAT_TOP_SOURCE   ?= $(if $(wildcard $(CHECK_TOP_RUN)/layout/final.v),signoff,database)
FLAT_PARASITICS   = partition $(FLAT_PART_SOURCE), top $(FLAT_TOP_SOURCE)

# A level has its tree once sign-off has run on it, or past placement
check_level_tree  = $(if $(filter signoff,$(1)),1,$(if $(findstring /3_6_,$(2)),0,1))
FLAT_PROPAGATED   ?= $(if $(filter 0,$(call check_level_tree,$(FLAT_PART_SOURCE),$(FLAT_PART_ODB)) \
	$(call check_level_tree,$(FLAT_TOP_SOURCE),$(FLAT_TOP_ODB))),0,1)

CHECK_MACRO_LIBS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x128.lib fakeram7_256x32.lib)
FLAT_LEFS         = $(addprefix $(CHECK_KIT_LEFS)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef \
	fakeram_256x128.lef fakeram7_256x32.lef)
FLAT_LIBS_slow    = $(SS_LIBS) $(CHECK_MACRO_LIBS)
FLAT_LIBS_typical = $(TT_LIBS) $(CHECK_MACRO_LIBS)
FLAT_LIBS_fast    = $(FF_LIBS) $(CHECK_MACRO_LIBS)

# Sign-off names its parasitics by the kit's corner
FLAT_SPEF_slow    ?= SS
FLAT_SPEF_typical ?= TT
FLAT_SPEF_fast    ?= FF

# $(call check_level_netlist,level,source)
# $(call check_level_spef,level,source,corner)
check_level_netlist = $(if $(filter signoff,$(2)),$(SIGNOFF_$(1)_OUT)/layout/final.v,$(FLAT_DIR)/$(1).v)
check_level_spef    = $(if $(filter signoff,$(2)),$(SIGNOFF_$(1)_OUT)/parasitics/$(FLAT_SPEF_$(strip $(3))).spef,$(FLAT_DIR)/$(1).spef)
SIGNOFF_fpin_part_OUT = $(CHECK_PART_RUN)
SIGNOFF_fpin_top_OUT  = $(CHECK_TOP_RUN)

FLAT_PART_NETLIST = $(call check_level_netlist,fpin_part,$(FLAT_PART_SOURCE))
FLAT_TOP_NETLIST  = $(call check_level_netlist,fpin_top,$(FLAT_TOP_SOURCE))
check_flat_part_spef = $(call check_level_spef,fpin_part,$(FLAT_PART_SOURCE),$(1))
check_flat_top_spef  = $(call check_level_spef,fpin_top,$(FLAT_TOP_SOURCE),$(1))

# $(call check_level_parasitics,database,libraries,parasitics,netlist,log)
check_level_parasitics = LEVEL_ODB=$(strip $(1)) LEVEL_LIBS='$(2)' LEVEL_SPEF=$(strip $(3)) LEVEL_NETLIST=$(strip $(4)) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/level_parasitics.tcl > $(5) 2>&1 \
	|| { tail -n 20 $(5); exit 1; }

# With the top's sign-off run and both trees, the port budgets count from
# the hand-off's reference register of each clock, as the chip times them
flat_handoff_sdc = $(if $(filter 1,$(FLAT_PROPAGATED)),$(if $(filter signoff,$(FLAT_TOP_SOURCE)),$(call check_handoff_sdc,$(1))))

flat-inputs:
	@mkdir -p $(FLAT_DIR)
	$(call check_inputs,$(foreach mode,$(FLAT_MODES),$(call flat_handoff_sdc,$(mode))))
ifeq ($(FLAT_PART_SOURCE),signoff)
	$(call check_inputs,$(FLAT_PART_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call check_flat_part_spef,$(corner))))
else
	$(call check_inputs,$(FLAT_PART_ODB))
	$(call check_level_parasitics,$(FLAT_PART_ODB),$(FLAT_LIBS_slow),$(FLAT_DIR)/fpin_part.spef,\
		$(FLAT_DIR)/fpin_part.v,$(FLAT_DIR)/fpin_part_parasitics.log)
endif
ifeq ($(FLAT_TOP_SOURCE),signoff)
	$(call check_inputs,$(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call check_flat_top_spef,$(corner))))
else
	$(call check_inputs,$(FLAT_TOP_ODB) $(CHECK_PART_VIEWS)/fpin_part_slow.lib)
	$(call check_level_parasitics,$(FLAT_TOP_ODB),$(FLAT_LIBS_slow) $(CHECK_PART_VIEWS)/fpin_part_slow.lib,\
		$(FLAT_DIR)/fpin_top.spef,$(FLAT_DIR)/fpin_top.v,$(FLAT_DIR)/fpin_top_parasitics.log)
endif

# $(call check_flat_run,mode,corner,sdc,block parasitics,report)
check_flat_run = FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_SDC=$(strip $(3)) FLAT_TOP=fpin_top \
	FLAT_LIBS='$(FLAT_LIBS_$(strip $(2)))' FLAT_LEFS='$(FLAT_LEFS)' \
	FLAT_NETLISTS='$(FLAT_PART_NETLIST) $(FLAT_TOP_NETLIST)' \
	FLAT_TOP_SPEF=$(call check_flat_top_spef,$(strip $(2))) FLAT_BLOCK_SPEF=$(strip $(4)) FLAT_BLOCK_INSTANCES='$(FLAT_INSTANCES)' \
	FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_PARASITICS='$(FLAT_PARASITICS)' FLAT_HOLD_FLOOR_PS=$(FLAT_HOLD_FLOOR) \
	FLAT_HANDOFF_SDC=$(call flat_handoff_sdc,$(strip $(1))) \
	FLAT_REPORT=$(strip $(5)) \
	$(FLAT_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(5).log 2>&1

# $(call check_flat_one,mode,corner,sdc,block parasitics,report): one run, shown
# and judged by the report's last line
check_flat_one = mkdir -p $(dir $(5)); $(call check_flat_run,$(1),$(2),$(3),$(4),$(5)) || failed=1; \
	echo "== $(1) $(2)"; cat $(5) || tail -n 20 $(5).log; \
	tail -n 1 $(5) | grep -q '^PASS' || failed=1;

# Every mode at both corners, each judged on its own
check-flat: flat-inputs
	@echo "flat timing with parasitics of the $(FLAT_PARASITICS)"
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call check_flat_one,$(mode),$(corner),\
		$(call check_sdc,fpin_top,$(mode)),$(call check_flat_part_spef,$(corner)),$(FLAT_DIR)/$(mode)/$(corner).rpt))) \
	exit $$failed

# Setup uncertainty beyond the slack, hold uncertainty that leaves half the
# floor, and partitions read without parasitics. The hold case is written from
# the slack of a first run, since the parasitics before and after sign-off
# differ by more than the floor.
test-check-flat: flat-inputs
	@failed=0; $(call check_flat_one,func,slow,$(CHECK_CASES)/flat_tight.sdc,$(call check_flat_part_spef,slow),$(FLAT_DIR)/test/tight.rpt) \
	[ $$failed = 1 ] || { echo "flat timing passed with too little slack"; exit 1; }
	@mkdir -p $(FLAT_DIR)/test
	-@$(call check_flat_run,func,fast,$(PROJECT_ROOT)/constraints/fpin_top_func.sdc,$(call check_flat_part_spef,fast),\
		$(FLAT_DIR)/test/hold_reference.rpt)
	$(PYTHON) $(CHECK_CASES)/flat_hold_floor.py $(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(FLAT_DIR)/test/hold_reference.rpt \
		$(FLAT_DIR)/test/hold_floor.sdc --floor $(FLAT_HOLD_FLOOR)
	@failed=0; $(call check_flat_one,func,fast,$(FLAT_DIR)/test/hold_floor.sdc,$(call check_flat_part_spef,fast),\
		$(FLAT_DIR)/test/hold_floor.rpt) \
	[ $$failed = 1 ] || { echo "flat timing passed with hold slack under the floor"; exit 1; }
	@failed=0; $(call check_flat_one,func,slow,$(PROJECT_ROOT)/constraints/fpin_top_func.sdc,$(CHECK_CASES)/flat_empty.spef,\
		$(FLAT_DIR)/test/empty.rpt) \
	[ $$failed = 1 ] || { echo "flat timing passed without the partitions' parasitics"; exit 1; }
	@$(call check_fails,$(FLAT_DIR)/test/tight.rpt,setup worst -)
	@$(call check_fails,$(FLAT_DIR)/test/hold_floor.rpt,^hold worst [0-2]\.[0-9] ps is under the floor of 3.0 ps)
	@$(call check_fails,$(FLAT_DIR)/test/empty.rpt,of them with a load: [1-9])
	@echo "flat timing failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Clock insertion at port registers
# ---------------------------------------------------------------------------
# Each partition copy's port registers are clocked at its pin and then the
# partition's own insertion later. That sum is held to the clock's arrival at
# the reference register of the grade's hand-off SDC, from which the port
# budgets count, with the bar that sign-off sets for each level alone: 5% of
# the period of the grade's constraints, at least 30 ps. Both levels need a
# built tree, or the check fails.
SKEW_DIR      = $(CHECK_DIR)/skew
SKEW_PART_ODB ?= $(FLAT_PART_ODB)
SKEW_TOP_ODB  ?= $(FLAT_TOP_ODB)
SKEW_BAR      = SKEW_SHARE=0.05 SKEW_LEAST_PS=30
SKEW_HANDOFF  ?= $(call check_handoff_sdc,func)

# $(call check_port_skew,layout settings,libraries,sdc,groups,block settings,report)
check_port_skew = $(strip $(1)) SKEW_LIBS='$(2)' SKEW_SDC=$(strip $(3)) SKEW_GROUPS='$(4)' $(strip $(5)) $(SKEW_BAR) \
	SKEW_REPORT=$(strip $(6)) SKEW_FIGURES=$(strip $(6:.rpt=.figures)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/port_skew.tcl > $(strip $(6:.rpt=.log)) 2>&1; \
	status=$$?; cat $(6) 2>/dev/null || tail -n 20 $(6:.rpt=.log); [ $$status = 0 ]

# $(call check_skew_levels,corner): the partition, then the top with its figures.
# The partition is timed by the constraints of its views, which leave out the
# driver at its clock pin, since the top's tree drives that pin.
check_skew_levels = $(call check_port_skew,SKEW_ODB=$(SKEW_PART_ODB),$(FLAT_LIBS_$(1)),$(PROJECT_ROOT)/constraints/fpin_part_view.sdc,\
		ll csr ntf rst,SKEW_BLOCK=,$(SKEW_DIR)/fpin_part_$(1).rpt) && \
	$(call check_port_skew,SKEW_ODB=$(SKEW_TOP_ODB),$(FLAT_LIBS_$(1)) $(CHECK_PART_VIEWS)/fpin_part_$(1).lib,\
		$(call check_sdc,fpin_top,func),ll els axi rst,SKEW_BLOCK=fpin_part \
		SKEW_BLOCK_FIGURES=$(SKEW_DIR)/fpin_part_$(1).figures SKEW_HANDOFF_SDC=$(SKEW_HANDOFF),$(SKEW_DIR)/fpin_top_$(1).rpt)

check-skew:
	$(call check_inputs,$(SKEW_PART_ODB) $(SKEW_TOP_ODB) $(CHECK_PART_VIEWS)/fpin_part_slow.lib $(CHECK_PART_VIEWS)/fpin_part_fast.lib \
		$(SKEW_HANDOFF))
	@mkdir -p $(SKEW_DIR)
	@echo "partition $(SKEW_PART_ODB), top $(SKEW_TOP_ODB), reference registers of $(SKEW_HANDOFF)"
	@failed=0; ( $(call check_skew_levels,slow) ) || failed=1; ( $(call check_skew_levels,fast) ) || failed=1; exit $$failed

# A clock port on the flops themselves, a block copy whose own insertion
# puts its port registers far after the reference register, the same block
# timed from a hand-off SDC without a reference register, and a block copy
# 54 ps after it, which passes the bar at 850 MHz and fails it at 1 GHz
SKEW_CASE_LEFS = SKEW_LEFS='$(CHECK_KIT_LEFS)/asap7_tech_1x_201209.lef $(CHECK_KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(CHECK_CASES)/skew_block.lef'

# $(call skew_block_case,sdc,figures,hand-off sdc,report)
skew_block_case = $(call check_port_skew,SKEW_DEF=$(CHECK_CASES)/skew_block_late.def $(SKEW_CASE_LEFS),\
	$(FLAT_LIBS_slow) $(CHECK_CASES)/skew_block.lib,$(CHECK_CASES)/$(1),ll,SKEW_BLOCK=fpin_part \
	SKEW_BLOCK_FIGURES=$(CHECK_CASES)/$(2) SKEW_HANDOFF_SDC=$(CHECK_CASES)/$(3),$(SKEW_DIR)/test/$(4))

test-check-skew:
	@mkdir -p $(SKEW_DIR)/test
	! $(call check_port_skew,SKEW_DEF=$(CHECK_CASES)/skew_no_tree.def SKEW_LEFS='$(CHECK_KIT_LEFS)/asap7_tech_1x_201209.lef \
		$(CHECK_KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef',$(FLAT_LIBS_slow),$(CHECK_CASES)/skew_no_tree.sdc,ll,SKEW_BLOCK=,\
		$(SKEW_DIR)/test/no_tree.rpt)
	@$(call check_fails,$(SKEW_DIR)/test/no_tree.rpt,no clock tree: clk_core drives 3)
	! $(call skew_block_case,skew_block.sdc,skew_block_late.figures,skew_block_handoff.sdc,block_late.rpt)
	@$(call check_fails,$(SKEW_DIR)/test/block_late.rpt,FAIL ports ll .*u_part0 .*from the reference .*(at most 58.8))
	! $(call skew_block_case,skew_block.sdc,skew_block_late.figures,skew_block.sdc,no_reference.rpt)
	@$(call check_fails,$(SKEW_DIR)/test/no_reference.rpt,FAIL .*skew_block.sdc names 0 reference registers for clk_core)
	$(call skew_block_case,skew_block.sdc,skew_block_near.figures,skew_block_handoff.sdc,near_850.rpt)
	! $(call skew_block_case,skew_block_1g.sdc,skew_block_near.figures,skew_block_handoff.sdc,near_1g.rpt)
	@$(call check_fails,$(SKEW_DIR)/test/near_1g.rpt,FAIL ports ll .*u_part0 .* 5[0-9]\.[0-9] from the reference .*(at most 50.0))
	@echo "port skew failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Clock tree slew
# ---------------------------------------------------------------------------
# Every pin of each level's final tree against the clock-path limit of each
# mode's constraints at the grade, one corner and mode a session, on the
# parasitics that the grade's sign-off run extracted at that corner. The
# flow's own extraction splits a long straight wire into many sections, and
# read a 130 um tree wire's far pin 22.6 ps below sign-off's. Each pin must
# stay the margin under the limit.
SLEW_DIR             = $(CHECK_DIR)/clock_slew
SLEW_MARGIN          = 5
SLEW_MODES_fpin_part = func shift
SLEW_MODES_fpin_top  = func shift func_axi_early func_axi_late
SLEW_CORNERS         = slow typical fast
SLEW_SDC_DIR         ?= $(PROJECT_ROOT)/constraints
SLEW_PART_ODB        ?= $(PART_DIR)/route/results/asap7/fpin_part/base/6_final.odb
SLEW_TOP_ODB         ?= $(TOP_DIR)/route/results/asap7/fpin_top/base/6_final.odb
SLEW_LIBS_slow       = $(SS_LIBS) $(CHECK_MACRO_LIBS)
SLEW_LIBS_typical    = $(TT_LIBS) $(CHECK_MACRO_LIBS)
SLEW_LIBS_fast       = $(FF_LIBS) $(CHECK_MACRO_LIBS)

# The top times each partition copy by the view of the same corner
slew_libs_fpin_part = $(SLEW_LIBS_$(1))
slew_libs_fpin_top  = $(SLEW_LIBS_$(1)) $(CHECK_PART_VIEWS)/fpin_part_$(1).lib
SLEW_ODB_fpin_part  = $(SLEW_PART_ODB)
SLEW_ODB_fpin_top   = $(SLEW_TOP_ODB)

# $(call slew_spef,level,corner): sign-off's parasitics of the level
slew_spef = $(if $(filter fpin_part,$(1)),$(CHECK_PART_RUN),$(CHECK_TOP_RUN))/parasitics/$(FLAT_SPEF_$(2)).spef

# The top's two modes at the ends of the clk_axi window read the functional
# constraints, as in sign-off
slew_sdc_mode = $(if $(filter func_axi_%,$(1)),func,$(1))
slew_window   = $(if $(filter func_axi_%,$(1)),AXI_WINDOW_END=$(patsubst func_axi_%,%,$(1)))

# $(call check_slew_run,level,mode,corner,sdc,parasitics,report)
check_slew_run = $(call slew_window,$(2)) SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_SDC=$(strip $(4)) SLEW_ODB=$(SLEW_ODB_$(1)) \
	SLEW_SPEF=$(strip $(5)) SLEW_LIBS='$(call slew_libs_$(1),$(3))' SLEW_REPORT=$(strip $(6)) SLEW_MARGIN_PS=$(SLEW_MARGIN) \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/clock_slew.tcl > $(strip $(6:.rpt=.log)) 2>&1

# $(call check_slew_one,level,mode,corner,sdc,parasitics,report): one run,
# shown and judged by the report's last line
check_slew_one = mkdir -p $(dir $(strip $(6))); $(call check_slew_run,$(1),$(2),$(3),$(4),$(5),$(6)) || failed=1; \
	echo "== $(1) $(2) $(3)"; cat $(6) 2>/dev/null || tail -n 20 $(strip $(6:.rpt=.log)); \
	tail -n 1 $(6) 2>/dev/null | grep -q '^PASS' || failed=1;

check-clock-slew:
	$(call check_inputs,$(SLEW_PART_ODB) $(SLEW_TOP_ODB) \
		$(foreach level,fpin_part fpin_top,$(foreach corner,$(SLEW_CORNERS),$(call slew_spef,$(level),$(corner)))) \
		$(foreach corner,$(SLEW_CORNERS),$(CHECK_PART_VIEWS)/fpin_part_$(corner).lib))
	@failed=0; $(foreach level,fpin_part fpin_top,$(foreach mode,$(SLEW_MODES_$(level)),$(foreach corner,$(SLEW_CORNERS),\
		$(call check_slew_one,$(level),$(mode),$(corner),\
		$(SLEW_SDC_DIR)/$(notdir $(call check_sdc,$(level),$(call slew_sdc_mode,$(mode)))),\
		$(call slew_spef,$(level),$(corner)),\
		$(SLEW_DIR)/$(level)/$(mode)_$(corner).rpt)))) \
	exit $$failed

# A limit below the built tree, a limit above the worst pin by half the
# margin, constraints without a limit, a clock with no source, and a tree
# read without its parasitics, all on the partition. The limit inside the
# margin is written from the worst pin of a first run.
test-check-clock-slew:
	$(call check_inputs,$(SLEW_PART_ODB) $(call slew_spef,fpin_part,slow))
	@mkdir -p $(SLEW_DIR)/test
	! $(call check_slew_run,fpin_part,func,slow,$(CHECK_CASES)/clock_slew_tight.sdc,$(call slew_spef,fpin_part,slow),\
		$(SLEW_DIR)/test/tight.rpt)
	@$(call check_fails,$(SLEW_DIR)/test/tight.rpt,FAIL [0-9]* clock tree pins over the limit)
	-$(call check_slew_run,fpin_part,func,slow,$(SLEW_SDC_DIR)/fpin_part_func.sdc,$(call slew_spef,fpin_part,slow),\
		$(SLEW_DIR)/test/margin_reference.rpt)
	$(PYTHON) $(CHECK_CASES)/clock_slew_margin.py $(SLEW_SDC_DIR)/fpin_part_func.sdc $(SLEW_DIR)/test/margin_reference.rpt \
		$(SLEW_DIR)/test/margin.sdc --margin $(SLEW_MARGIN)
	! $(call check_slew_run,fpin_part,func,slow,$(SLEW_DIR)/test/margin.sdc,$(call slew_spef,fpin_part,slow),\
		$(SLEW_DIR)/test/margin.rpt)
	@$(call check_fails,$(SLEW_DIR)/test/margin.rpt,FAIL [0-9]* clock tree pins over the limit less the margin)
	! $(call check_slew_run,fpin_part,func,slow,$(CHECK_CASES)/clock_slew_no_limit.sdc,$(call slew_spef,fpin_part,slow),\
		$(SLEW_DIR)/test/no_limit.rpt)
	@$(call check_fails,$(SLEW_DIR)/test/no_limit.rpt,FAIL clock clk_core has no clock-path slew limit)
	! $(call check_slew_run,fpin_part,func,slow,$(CHECK_CASES)/clock_slew_no_source.sdc,$(call slew_spef,fpin_part,slow),\
		$(SLEW_DIR)/test/no_source.rpt)
	@$(call check_fails,$(SLEW_DIR)/test/no_source.rpt,FAIL no clock tree pins)
	! $(call check_slew_run,fpin_part,func,slow,$(SLEW_SDC_DIR)/fpin_part_func.sdc,$(CHECK_CASES)/flat_empty.spef,\
		$(SLEW_DIR)/test/no_parasitics.rpt)
	@$(call check_fails,$(SLEW_DIR)/test/no_parasitics.rpt,FAIL [0-9]* tree drivers have no parasitics)
	@grep -h -m 3 'FAIL' $(SLEW_DIR)/test/tight.rpt $(SLEW_DIR)/test/margin.rpt $(SLEW_DIR)/test/no_limit.rpt \
		$(SLEW_DIR)/test/no_source.rpt $(SLEW_DIR)/test/no_parasitics.rpt
	@echo "clock slew failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Memory clocks
# ---------------------------------------------------------------------------
# A report, not a check: each memory clock pin's gate enable slack, its clock
# arrival against the registers that launch into the memory, and the
# memory's worst input and output slack, on each level's final layout at the
# slow and fast corners in functional mode
MEMORY_DIR       = $(CHECK_DIR)/memory_clocks
MEMORY_BUILD    ?= $(BUILD_DIR)
MEMORY_CORNERS   = slow fast
memory_libs_fpin_part = $(SLEW_LIBS_$(1))
memory_libs_fpin_top  = $(SLEW_LIBS_$(1)) $(MEMORY_BUILD)/fpin_part$(OUTLINE_SUFFIX)/final/fpin_part_$(1).lib
memory_odb = $(MEMORY_BUILD)/$(1)$(OUTLINE_SUFFIX)/route/results/asap7/$(1)/base/6_final.odb

report-memory-clocks:
	@mkdir -p $(MEMORY_DIR)
	@$(foreach level,fpin_part fpin_top,$(foreach corner,$(MEMORY_CORNERS),\
		MEMORY_CORNER=$(corner) MEMORY_LIBS='$(call memory_libs_$(level),$(corner))' \
		MEMORY_ODB=$(call memory_odb,$(level)) MEMORY_SPEF=$(patsubst %.odb,%.spef,$(call memory_odb,$(level))) \
		MEMORY_SDC=$(call check_sdc,$(level),func) \
		$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/memory_clocks.tcl \
		> $(MEMORY_DIR)/$(level)_$(corner).log 2>&1 || { tail -n 20 $(MEMORY_DIR)/$(level)_$(corner).log; exit 1; }; \
		grep -A 40 '^memory clocks' $(MEMORY_DIR)/$(level)_$(corner).log;))

# ---------------------------------------------------------------------------
# Buffer census
# ---------------------------------------------------------------------------
# A report, not a check: every buffer, inverter and delay cell that the
# layout added to each level, by the stage that added it, the repair that
# named it and the class of path that its loads are on. Spare cells (spare_)
# are counted apart, and only their outputs may be open. It fails when a
# stage database is missing, a name has no kind, a cell other than a spare
# has no load, the stages do not account for every added cell of the final
# database, or a spare cell enters at another stage than placement or goes.
CENSUS_DIR   = $(CHECK_DIR)/buffer_census
CENSUS_BUILD ?= $(BUILD_DIR)

# $(call census_run,level,stage list or nothing,table,log,build folder or nothing)
# The level's folder of the outline, and its synthesized netlist: the
# partition's serves both outlines, and each outline's top has its own
census_run = CENSUS_LEVEL=$(1) CENSUS_FOLDER=$(or $(5),$(CENSUS_BUILD))/$(1)$(OUTLINE_SUFFIX) CENSUS_TSV=$(3) \
	CENSUS_NETLIST=$(CENSUS_BUILD)/$(1)$(if $(filter fpin_top,$(1)),$(OUTLINE_SUFFIX))/synth/$(1).v \
	$(if $(2),CENSUS_STAGES=$(2)) $(call layout_script,$(PROJECT_ROOT)/scripts/buffer_census.tcl,$(4))

report-buffer-census:
	@mkdir -p $(CENSUS_DIR)
	@$(foreach level,fpin_part fpin_top,\
		$(call census_run,$(level),,$(CENSUS_DIR)/$(level).tsv,$(CENSUS_DIR)/$(level).log) \
		|| { tail -n 20 $(CENSUS_DIR)/$(level).log; exit 1; }; \
		sed -n '/^buffer census/,$$p' $(CENSUS_DIR)/$(level).log;)

# A stage list with a misnamed database, one that starts at the placed
# database, and two whose final database is edited, all on the partition.
# The edited databases go into a folder of links to the partition's own.
CENSUS_PART_ROUTE = $(CENSUS_BUILD)/fpin_part$(OUTLINE_SUFFIX)/route/results/asap7/fpin_part/base
CENSUS_CASE_BUILD = $(CENSUS_DIR)/test/build

test-check-buffer-census:
	$(call check_inputs,$(CENSUS_PART_ROUTE)/4_cts.odb $(CENSUS_PART_ROUTE)/6_final.odb)
	@mkdir -p $(CENSUS_DIR)/test
	! $(call census_run,fpin_part,$(CHECK_CASES)/buffer_census_missing.stages,$(CENSUS_DIR)/test/missing.tsv,\
		$(CENSUS_DIR)/test/missing.log)
	@$(call check_fails,$(CENSUS_DIR)/test/missing.log,missing stage database: post-route repair)
	! $(call census_run,fpin_part,$(CHECK_CASES)/buffer_census_late_start.stages,$(CENSUS_DIR)/test/late_start.tsv,\
		$(CENSUS_DIR)/test/late_start.log)
	@$(call check_fails,$(CENSUS_DIR)/test/late_start.log,the stages do not add up)
	@rm -rf $(CENSUS_CASE_BUILD)
	@mkdir -p $(CENSUS_CASE_BUILD)/fpin_part$(OUTLINE_SUFFIX)
	@$(foreach folder,results route,ln -s $(abspath $(CENSUS_BUILD))/fpin_part$(OUTLINE_SUFFIX)/$(folder) $(CENSUS_CASE_BUILD)/fpin_part$(OUTLINE_SUFFIX)/$(folder);)
	CASE_ODB=$(CENSUS_PART_ROUTE)/6_final.odb CASE_LATE_SPARE=$(CENSUS_CASE_BUILD)/fpin_part$(OUTLINE_SUFFIX)/late_spare.odb \
		CASE_OPEN_OUTPUT=$(CENSUS_CASE_BUILD)/fpin_part$(OUTLINE_SUFFIX)/open_output.odb \
		$(call layout_script,$(CHECK_CASES)/buffer_census_spare.tcl,$(CENSUS_DIR)/test/edit.log) \
		|| { tail -n 20 $(CENSUS_DIR)/test/edit.log; exit 1; }
	! $(call census_run,fpin_part,$(CHECK_CASES)/buffer_census_late_spare.stages,$(CENSUS_DIR)/test/late_spare.tsv,\
		$(CENSUS_DIR)/test/late_spare.log,$(CENSUS_CASE_BUILD))
	@$(call check_fails,$(CENSUS_DIR)/test/late_spare.log,spare cell spare_c99_buffer (BUFx2_ASAP7_75t_R) entered at the final stage)
	! $(call census_run,fpin_part,$(CHECK_CASES)/buffer_census_open_output.stages,$(CENSUS_DIR)/test/open_output.tsv,\
		$(CENSUS_DIR)/test/open_output.log,$(CENSUS_CASE_BUILD))
	@$(call check_fails,$(CENSUS_DIR)/test/open_output.log,cannot classify hold[0-9]* ([A-Za-z0-9_]*): its output reaches no load)
	@grep -h 'wrote' $(CENSUS_DIR)/test/edit.log
	@grep -h 'Error' $(CENSUS_DIR)/test/missing.log $(CENSUS_DIR)/test/late_start.log $(CENSUS_DIR)/test/late_spare.log \
		$(CENSUS_DIR)/test/open_output.log
	@echo "buffer census failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Hold drift to sign-off
# ---------------------------------------------------------------------------
# A report, not a check: each level's final layout timed at FF by the flow's
# constraints under the wire model of each repair stage (placement estimates
# for the tree stage, global-route estimates, the router's extraction) and
# under sign-off's FF parasitics, and the change of the same endpoints from
# each stage to sign-off. The stage margins of flow/backend.mk come from it.
DRIFT_DIR    = $(CHECK_DIR)/hold_drift
DRIFT_BUILD ?= $(BUILD_DIR)
DRIFT_LIMIT  = 60
DRIFT_WINDOW = 20
drift_libs_fpin_part = $(FLAT_LIBS_fast)
drift_libs_fpin_top  = $(FLAT_LIBS_fast) $(DRIFT_BUILD)/fpin_part$(OUTLINE_SUFFIX)/final/fpin_part_fast.lib
drift_results = $(DRIFT_BUILD)/$(1)$(OUTLINE_SUFFIX)/route/results/asap7/$(1)/base
drift_spef_fpin_part = $(CHECK_PART_RUN)/parasitics/FF.spef
drift_spef_fpin_top  = $(CHECK_TOP_RUN)/parasitics/FF.spef

# $(call drift_run,level,model,database,name,more settings)
drift_run = HOLD_LIBS='$(drift_libs_$(1))' HOLD_SDC=$(PROJECT_ROOT)/constraints/$(1)_flow.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HOLD_LIMIT=$(DRIFT_LIMIT) HOLD_ODB=$(3) HOLD_MODEL=$(2) \
	HOLD_TSV=$(DRIFT_DIR)/$(1)/$(4).tsv $(5) $(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) \
	$(PROJECT_ROOT)/scripts/hold_slacks.tcl > $(DRIFT_DIR)/$(1)/$(4).log 2>&1 \
	|| { tail -n 20 $(DRIFT_DIR)/$(1)/$(4).log; exit 1; }

report-hold-drift:
	$(call check_inputs,$(foreach level,fpin_part fpin_top,$(call drift_results,$(level))/6_final.odb \
		$(call drift_results,$(level))/5_1_grt.odb $(drift_spef_$(level))))
	@$(foreach level,fpin_part fpin_top,mkdir -p $(DRIFT_DIR)/$(level); \
		$(call drift_run,$(level),placement,$(call drift_results,$(level))/6_final.odb,clock_tree); \
		$(call drift_run,$(level),global_route,$(call drift_results,$(level))/5_1_grt.odb,global_route); \
		$(call drift_run,$(level),extraction,$(call drift_results,$(level))/6_final.odb,post_route); \
		$(call drift_run,$(level),spef,$(call drift_results,$(level))/6_final.odb,signoff,HOLD_SPEF=$(drift_spef_$(level))); \
		echo "hold drift $(level), FF, $(DRIFT_BUILD)"; \
		$(PYTHON) $(PROJECT_ROOT)/scripts/hold_drift.py --signoff $(DRIFT_DIR)/$(level)/signoff.tsv \
			--stage clock_tree=$(DRIFT_DIR)/$(level)/clock_tree.tsv --stage global_route=$(DRIFT_DIR)/$(level)/global_route.tsv \
			--stage post_route=$(DRIFT_DIR)/$(level)/post_route.tsv --limit $(DRIFT_LIMIT) --window $(DRIFT_WINDOW) \
			| tee $(DRIFT_DIR)/$(level).rpt;)

# The drift report must stop on a slack file that it cannot read
test-check-hold-drift:
	! $(PYTHON) $(PROJECT_ROOT)/scripts/hold_drift.py --signoff $(CHECK_CASES)/hold_drift_bad.tsv \
		--stage global_route=$(CHECK_CASES)/hold_drift_bad.tsv --limit $(DRIFT_LIMIT) > $(CHECK_DIR)/hold_drift_bad.log 2>&1
	@$(call check_fails,$(CHECK_DIR)/hold_drift_bad.log,cannot read)
	@echo "hold drift failed on its bad input, as it should"

# ---------------------------------------------------------------------------
# Decap and filler
# ---------------------------------------------------------------------------
# Each level's final database gives its decap cells by type, their share of
# the free row area, its filler sites and the free sites beside each spare
# cluster. A share under half, or a cluster with fewer than four free sites
# beside it, fails.
DECAP_DIR    = $(CHECK_DIR)/decap
DECAP_BUILD ?= $(BUILD_DIR)
DECAP_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
decap_odb    = $(DECAP_BUILD)/$(1)$(OUTLINE_SUFFIX)/route/results/asap7/$(1)/base/6_final.odb

# $(call decap_run,level,input settings,log)
decap_run = DECAP_LEVEL=$(1) $(2) $(call layout_script,$(PROJECT_ROOT)/scripts/decap_report.tcl,$(3))

report-decap:
	$(call check_inputs,$(call decap_odb,fpin_part) $(call decap_odb,fpin_top))
	@mkdir -p $(DECAP_DIR)
	@failed=0; $(foreach level,fpin_part fpin_top,\
		$(call decap_run,$(level),DECAP_ODB=$(call decap_odb,$(level)),$(DECAP_DIR)/$(level).log) || failed=1; \
		if grep -q '^decap report' $(DECAP_DIR)/$(level).log; then sed -n '/^decap report/,$$p' $(DECAP_DIR)/$(level).log; \
		else tail -n 20 $(DECAP_DIR)/$(level).log; fi;) \
	exit $$failed

# Two rows with one small decap cell and a spare cluster boxed in by logic
test-check-decap:
	@mkdir -p $(DECAP_DIR)
	! $(call decap_run,decap_short,DECAP_DEF=$(CHECK_CASES)/decap_short.def DECAP_LEFS='$(DECAP_LEFS)',$(DECAP_DIR)/decap_short.log)
	@$(call check_fails,$(DECAP_DIR)/decap_short.log,FAIL decap share 2.3% of the free area)
	@$(call check_fails,$(DECAP_DIR)/decap_short.log,FAIL spare cluster c05 has 2 free sites beside it)
	@grep '^FAIL' $(DECAP_DIR)/decap_short.log
	@echo "decap report failed on its bad input, as it should"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Each level's spare cells on its final layout against the list that the
# spare insertion writes at placement: clusters and cells, each function's
# reach to the registers, tied inputs, clock pins and open outputs. It fails
# on a spare that is missing, resized, moved, turned, not fixed or not in the
# list, an input not tied to its cluster's tie cell, a clock pin off the
# level's clock nets, a connected output, an empty or unreadable list, and a
# register farther from the nearest spare of a function than the reach.
SPARES_DIR   = $(CHECK_DIR)/spares
SPARES_BUILD ?= $(BUILD_DIR)

# The specification's reach from every register to a spare of each function
SPARES_REACH = 15

spares_clocks_fpin_part = clk_core
spares_clocks_fpin_top  = clk_core clk_axi
spares_odb  = $(SPARES_BUILD)/$(1)$(OUTLINE_SUFFIX)/route/results/asap7/$(1)/base/6_final.odb
spares_list = $(SPARES_BUILD)/$(1)$(OUTLINE_SUFFIX)/results/asap7/$(1)/base/spares.tsv

# $(call spares_run,level,list,report)
spares_run = SPARES_LEVEL=$(1) SPARES_ODB=$(call spares_odb,$(1)) SPARES_LIST=$(2) SPARES_REPORT=$(3) \
	SPARES_REACH_UM=$(SPARES_REACH) SPARES_CLOCK_PORTS='$(spares_clocks_$(1))' \
	$(call layout_script,$(PROJECT_ROOT)/scripts/spare_report.tcl,$(3:.rpt=.log))

# $(call spares_one,level,list,report): one run, shown, failed on its status
spares_one = $(call spares_run,$(1),$(2),$(3)) || failed=1; \
	cat $(3) 2>/dev/null || tail -n 20 $(3:.rpt=.log); [ -f $(3) ] || failed=1;

report-spares:
	$(call check_inputs,$(foreach level,fpin_part fpin_top,$(call spares_odb,$(level)) $(call spares_list,$(level))))
	@mkdir -p $(SPARES_DIR)
	@failed=0; $(foreach level,fpin_part fpin_top,$(call spares_one,$(level),$(call spares_list,$(level)),$(SPARES_DIR)/$(level).rpt)) \
	exit $$failed

# An unreadable list and an empty one, then the partition's own list with
# its first flop one drive larger and its first inverter moved
test-check-spares:
	@mkdir -p $(SPARES_DIR)/test
	! $(call spares_run,fpin_part,$(CHECK_CASES)/spares_unparsed.tsv,$(SPARES_DIR)/test/unparsed.rpt)
	@$(call check_fails,$(SPARES_DIR)/test/unparsed.rpt,cannot parse line 4. position is not a number)
	@$(call check_fails,$(SPARES_DIR)/test/unparsed.rpt,cannot parse line 5. 6 tab-separated fields for 7)
	! $(call spares_run,fpin_part,$(CHECK_CASES)/spares_empty.tsv,$(SPARES_DIR)/test/empty.rpt)
	@$(call check_fails,$(SPARES_DIR)/test/empty.rpt,FAIL no spares in the list)
	$(call check_inputs,$(call spares_odb,fpin_part) $(call spares_list,fpin_part))
	$(PYTHON) $(CHECK_CASES)/spares_changed.py $(call spares_list,fpin_part) $(SPARES_DIR)/test/changed.tsv
	! $(call spares_run,fpin_part,$(SPARES_DIR)/test/changed.tsv,$(SPARES_DIR)/test/changed.rpt)
	@$(call check_fails,$(SPARES_DIR)/test/changed.rpt,FAIL resized spare spare_[a-z0-9_]*: SDF[A-Za-z0-9_]* in the layout)
	@$(call check_fails,$(SPARES_DIR)/test/changed.rpt,FAIL moved spare spare_[a-z0-9_]*: origin)
	@grep -h 'FAIL' $(SPARES_DIR)/test/unparsed.rpt $(SPARES_DIR)/test/empty.rpt $(SPARES_DIR)/test/changed.rpt
	@echo "spare cells failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Hand-off SDC against the project's
# ---------------------------------------------------------------------------
# On the grade's sign-off layout and parasitics of the top, with the
# partition's views that its report lists, one session for each mode loads
# the three corners and times every port by the project's SDC of the grade,
# sourced as sign-off reads it, then by the grade's hand-off SDC. Both must
# name the same reference registers, except that a spare flop of the
# project's SDC is a functional register in the hand-off's, which never
# counts from a spare. Every port's setup and hold slack must agree within
# the limit at every corner. One session for each mode and corner then times
# sign-off's own constraints of that corner against the hand-off SDC, which
# only reports how far the common reference register moves the slacks.
HANDOFF_SDC_DIR     = $(CHECK_DIR)/handoff_sdc
HANDOFF_SDC_MODES   = func shift
HANDOFF_SDC_CORNERS = SS TT FF
HANDOFF_SDC_LIMIT   = 1
HANDOFF_SDC_LIBS_SS = $(SS_LIBS) $(CHECK_MACRO_LIBS)
HANDOFF_SDC_LIBS_TT = $(TT_LIBS) $(CHECK_MACRO_LIBS)
HANDOFF_SDC_LIBS_FF = $(FF_LIBS) $(CHECK_MACRO_LIBS)
HANDOFF_SDC_INPUTS  = $(CHECK_TOP_RUN)/report.json $(CHECK_TOP_RUN)/layout/final.odb $(CHECK_TOP_RUN)/layout/final.def \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(CHECK_TOP_RUN)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(CHECK_TOP_RUN)/timing/$(mode)/$(corner)/effective.sdc $(CHECK_TOP_RUN)/timing/$(mode)/$(corner)/sta.tsv))

# The partition's LEF and views, as sign-off read them, into part_lef and
# part_slow, part_typical and part_fast
handoff_sdc_part_views = views=$$($(PYTHON) $(PROJECT_ROOT)/scripts/signoff_inputs.py $(CHECK_TOP_RUN)/report.json \
	--root $(PROJECT_ROOT) fpin_part.lef fpin_part_slow.lib fpin_part_typical.lib fpin_part_fast.lib) || exit 1; \
	set -- $$views; part_lef=$$1; part_slow=$$2; part_typical=$$3; part_fast=$$4

handoff_sdc_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# What each session compares with: the project's SDC of the mode, or
# sign-off's constraints and report of one mode and corner
handoff_sdc_project = COMPARE_SDC=$(call check_sdc,fpin_top,$(1)) COMPARE_ROOT=$(PROJECT_ROOT)
handoff_sdc_signoff = COMPARE_SIGNOFF_SDC=$(CHECK_TOP_RUN)/timing/$(1)/$(2)/effective.sdc \
	COMPARE_SIGNOFF_SLACKS=$(CHECK_TOP_RUN)/timing/$(1)/$(2)/sta.tsv

# The router reads no database of sign-off's program, whose schema is older,
# so it reads the DEF that sign-off exported beside that database.
# $(call check_handoff_sdc_run,mode,corners,hand-off sdc,report,compared with)
check_handoff_sdc_run = COMPARE_LABEL=$(1) COMPARE_CORNERS='$(2)' COMPARE_REPORT=$(4) COMPARE_LIMIT_PS=$(HANDOFF_SDC_LIMIT) \
	COMPARE_SPARE_MARK='$(SPARE_MARK)' \
	COMPARE_LEFS="$(FLAT_LEFS) $$part_lef" COMPARE_DEF=$(CHECK_TOP_RUN)/layout/final.def COMPARE_HANDOFF=$(3) $(5) \
	$(foreach corner,$(2),COMPARE_LIBS_$(corner)="$(HANDOFF_SDC_LIBS_$(corner)) $$part_$(call handoff_sdc_view,$(corner))" \
	COMPARE_SPEF_$(corner)=$(CHECK_TOP_RUN)/parasitics/$(corner).spef) \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) $(PROJECT_ROOT)/scripts/sdc_compare.tcl > $(4:.rpt=.log) 2>&1

# $(call check_handoff_sdc_one,mode,corners,report,compared with): one run,
# shown and judged by the report's last line
check_handoff_sdc_one = mkdir -p $(dir $(3)); \
	$(call check_handoff_sdc_run,$(1),$(2),$(call check_handoff_sdc,$(1)),$(3),$(4)) || failed=1; \
	echo "== $(1) $(2)"; cat $(3) 2>/dev/null || tail -n 20 $(3:.rpt=.log); \
	tail -n 1 $(3) 2>/dev/null | grep -q '^PASS' || failed=1;

HANDOFF_SDC_REPORTS = $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_DIR)/$(mode)/session.rpt \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(mode)/signoff_$(corner).rpt))

check-handoff-sdc: $(HANDOFF_SDC_DIR)/summary.txt

$(HANDOFF_SDC_DIR)/summary.txt: $(foreach mode,$(HANDOFF_SDC_MODES),$(call check_handoff_sdc,$(mode))) \
		$(wildcard $(HANDOFF_SDC_INPUTS)) $(PROJECT_ROOT)/constraints/fpin_top_func.sdc \
		$(foreach mode,$(HANDOFF_SDC_MODES),$(call check_sdc,fpin_top,$(mode))) \
		$(PROJECT_ROOT)/scripts/sdc_compare.tcl $(PROJECT_ROOT)/scripts/signoff_inputs.py
	$(call check_inputs,$(HANDOFF_SDC_INPUTS))
	@$(handoff_sdc_part_views); failed=0; \
	$(foreach mode,$(HANDOFF_SDC_MODES),\
		$(call check_handoff_sdc_one,$(mode),$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(mode)/session.rpt,\
		$(call handoff_sdc_project,$(mode))) \
		$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call check_handoff_sdc_one,$(mode),$(corner),$(HANDOFF_SDC_DIR)/$(mode)/signoff_$(corner).rpt,\
		$(call handoff_sdc_signoff,$(mode),$(corner))))) \
	exit $$failed
	grep -h 'worst\|reference\|spare\|PASS\|FAIL' $(HANDOFF_SDC_REPORTS) > $@.new
	mv $@.new $@

# The built functional hand-off SDC of the grade with the max output delay
# of els_desc_last 5 ps longer, and with the port delays of clk_core counted
# from the first spare flop of the top's spare list
HANDOFF_SDC_BAD   = $(HANDOFF_SDC_DIR)/test/port_delay.sdc
HANDOFF_SDC_SPARE = $(HANDOFF_SDC_DIR)/test/spare_reference.sdc

test-check-handoff-sdc: $(call check_handoff_sdc,func) $(CHECK_CASES)/handoff_sdc_port_delay.py \
		$(CHECK_CASES)/handoff_sdc_spare_reference.py
	$(call check_inputs,$(HANDOFF_SDC_INPUTS) $(call spares_list,fpin_top))
	@mkdir -p $(HANDOFF_SDC_DIR)/test
	$(PYTHON) $(CHECK_CASES)/handoff_sdc_port_delay.py $< $(HANDOFF_SDC_BAD) --port els_desc_last --longer 5
	@$(handoff_sdc_part_views); \
	! $(call check_handoff_sdc_run,func,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_BAD),$(HANDOFF_SDC_DIR)/test/port_delay.rpt,\
		$(call handoff_sdc_project,func))
	@$(foreach corner,$(HANDOFF_SDC_CORNERS),\
		$(call check_fails,$(HANDOFF_SDC_DIR)/test/port_delay.rpt,func  $(corner) setup same session worst difference  -5.00 ps at els_desc_last);\
		$(call check_fails,$(HANDOFF_SDC_DIR)/test/port_delay.rpt,FAIL 1 port slacks at $(corner) differ by more than 1 ps);)
	$(PYTHON) $(CHECK_CASES)/handoff_sdc_spare_reference.py $< $(HANDOFF_SDC_SPARE) --clock clk_core \
		--spares $(call spares_list,fpin_top)
	@$(handoff_sdc_part_views); \
	! $(call check_handoff_sdc_run,func,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_SPARE),$(HANDOFF_SDC_DIR)/test/spare_reference.rpt,\
		$(call handoff_sdc_project,func))
	@$(call check_fails,$(HANDOFF_SDC_DIR)/test/spare_reference.rpt,FAIL clk_core counts from the spare flop spare_c[0-9]*_flop[0-9]*/CLK in the hand-off SDC)
	@grep 'worst difference\|FAIL' $(HANDOFF_SDC_DIR)/test/port_delay.rpt
	@grep 'spare\|^FAIL$$' $(HANDOFF_SDC_DIR)/test/spare_reference.rpt
	@echo "hand-off SDC comparison failed on each of its bad inputs, as it should"
