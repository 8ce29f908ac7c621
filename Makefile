# ---------------------------------------------------------------------------
# Makefile  Build, checks and sign-off of both levels
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath .)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

# More options of every whole sign-off run, such as --record after a change
# that moves the recorded figures
SIGNOFF_ARGS ?=

include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/flow/backend.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/view_check.mk
-include $(PROJECT_ROOT)/tools/checks.mk
include $(PROJECT_ROOT)/flow/eco_checks.mk

.DEFAULT_GOAL := all
.PHONY: all layouts ci ci-function ci-flow ci-early ci-early-outline signoff signoff-outline signoff-deep handoff handoff-signoff
.PHONY: test-deep-bench

# ---------------------------------------------------------------------------
# Everything that the committed files build
# ---------------------------------------------------------------------------
# Both outlines from the one synthesis of the partition and each outline's
# synthesis of the top, the deep outline's stages in a second make. The
# placed partition's equivalence with the RTL is checked once, on the row
# outline; sign-off checks each final netlist. The deep outline's top
# sign-off reads the deep chip's design lists.
LAYOUT_TARGETS = check-part picture-part check-top picture-top corridor-top handoff final-part views-final-part \
	picture-final-part final-top picture-final-top picture-spares-part picture-spares-top

layouts: $(LAYOUT_TARGETS) $(if $(filter row,$(OUTLINE)),equiv-part,check-floorplan-part deep-design)

ifeq ($(OUTLINE),row)
all: layouts
	$(MAKE) --no-print-directory OUTLINE=deep layouts
else
all: layouts
endif

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels once, since both grades share the RTL and the
# bench, with coverage and mutants on the top's bench, which drives every
# partition copy, and coverage on the partition's, whose extra benches run
# only there; the same on the deep chip's design list, and the deep
# chip's bench's expected failures on the row chip's rule, all four side by
# side; the row partition through placement at 1 GHz with its equivalence,
# floorplan and early constraint checks; the deep partition's floorplan and
# its check; and the early checks of all eight configurations, side by side.
# The partitions' early checks read their placed DEF (the deep one its
# floorplan), the tops' their outline's synthesized netlist.
ci: ci-function ci-flow ci-early

# The four function runs go side by side, each with a share of the cores
FUNCTION_JOBS = 5
comma        := ,

# $(call function_run,configuration,checks,name): one function run in the
# background, its log kept beside its report
function_run = { $(SIGNOFF) run signoff/$(1).toml -j $(FUNCTION_JOBS) --only $(2) --out $(BUILD_DIR)/signoff/$(3) \
	> $(BUILD_DIR)/signoff/$(3).log 2>&1; echo $$? > $(BUILD_DIR)/signoff/$(3).status; } &

ci-function: deep-design
	@mkdir -p $(BUILD_DIR)/signoff $(DEEP_DIR)
	@rm -f $(BUILD_DIR)/signoff/ci_*.status $(DEEP_DIR)/bench_test.status
	$(call function_run,fpin_part,lock$(comma)design$(comma)bench$(comma)coverage,ci_part) \
	$(call function_run,fpin_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_top) \
	$(call function_run,fpin_top_deep,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_top_deep) \
	{ $(MAKE) --no-print-directory test-deep-bench > $(DEEP_DIR)/bench_test.log 2>&1; \
		echo $$? > $(DEEP_DIR)/bench_test.status; } & \
	wait
	@failed=0; for run in ci_part ci_top ci_top_deep; do \
		echo "== $$run"; tail -n 8 $(BUILD_DIR)/signoff/$$run.log; \
		[ "$$(cat $(BUILD_DIR)/signoff/$$run.status 2>/dev/null)" = 0 ] || { echo "$$run failed"; failed=1; }; \
	done; \
	echo "== test-deep-bench"; grep '^BENCH\|as it should' $(DEEP_DIR)/bench_test.log; \
	[ "$$(cat $(DEEP_DIR)/bench_test.status 2>/dev/null)" = 0 ] || { tail -n 20 $(DEEP_DIR)/bench_test.log; \
		echo "test-deep-bench failed"; failed=1; }; \
	exit $$failed

# The deep chip's bench must fail on the RTL without the chip's define, where
# pacing holds back a warning after a link failure and an alarm after a
# warning, as the row chip's rule does
DEEP_BENCH_DIR     = $(DEEP_DIR)/bench_row_rule
DEEP_BENCH_WARNING = BENCH FAIL.*escalation, warning within the interval: device [0-9]* congestion level 1 (warning): expected sent, seen suppressed
DEEP_BENCH_ALARM   = BENCH FAIL.*escalation, alarm after a warning within the interval: device [0-9]* congestion level 2 (alarm): expected sent, seen suppressed

deep_bench_paths = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(sys.argv[3] + p for p in d["bench"][sys.argv[2]]))' $(DEEP_DIR)/design.json $(1) $(2) 2>/dev/null)

test-deep-bench: deep-design $(CHECK_MODELS)
	@rm -rf $(DEEP_BENCH_DIR)
	@mkdir -p $(DEEP_BENCH_DIR)
	! $(call check_simulate,fpin_tb,$(call deep_bench_paths,inc,+incdir+$(PROJECT_ROOT)/) \
		$(call check_design_files,$(PROJECT_ROOT)/design.json) $(CHECK_MACRO_MODELS) \
		$(call deep_bench_paths,files,$(PROJECT_ROOT)/),$(DEEP_BENCH_DIR)/bench.log,+test=pacing)
	@$(call check_fails,$(DEEP_BENCH_DIR)/bench.log,$(DEEP_BENCH_WARNING))
	@$(call check_fails,$(DEEP_BENCH_DIR)/bench.log,$(DEEP_BENCH_ALARM))
	@grep -m 4 '^BENCH' $(DEEP_BENCH_DIR)/bench.log
	@echo "the deep chip's bench failed on the row chip's rule, as it should"

ci-flow: check-part equiv-part test-check-floorplan
	$(MAKE) --no-print-directory OUTLINE=deep check-floorplan-part

# $(call early_run,configuration,DEF or netlist): one early check in the
# background, its log kept beside its report
early_run = { $(SIGNOFF) run signoff/$(1).toml -j $(EARLY_JOBS) --early $(2) --out $(BUILD_DIR)/signoff/early_$(1) \
	> $(BUILD_DIR)/signoff/early_$(1).log 2>&1; echo $$? > $(BUILD_DIR)/signoff/early_$(1).status; } &

EARLY_JOBS = 2
EARLY_DEEP_PART_DEF = $(BUILD_DIR)/fpin_part_deep/fpin_part_floorplan.def
EARLY_DEEP_TOP_NET  = $(BUILD_DIR)/fpin_top_deep/synth/fpin_top.v

ci-early: repair-part synth-top
	$(MAKE) --no-print-directory OUTLINE=deep check-floorplan-part synth-top deep-design
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(BUILD_DIR)/signoff/early_*.status
	$(call early_run,fpin_part,$(PART_DEF)) \
	$(call early_run,fpin_part_1g,$(PART_DEF)) \
	$(call early_run,fpin_part_deep,$(EARLY_DEEP_PART_DEF)) \
	$(call early_run,fpin_part_deep_1g,$(EARLY_DEEP_PART_DEF)) \
	$(call early_run,fpin_top,$(TOP_NETLIST)) \
	$(call early_run,fpin_top_1g,$(TOP_NETLIST)) \
	$(call early_run,fpin_top_deep,$(EARLY_DEEP_TOP_NET)) \
	$(call early_run,fpin_top_deep_1g,$(EARLY_DEEP_TOP_NET)) \
	wait
	@failed=0; for config in fpin_part fpin_part_1g fpin_part_deep fpin_part_deep_1g \
		fpin_top fpin_top_1g fpin_top_deep fpin_top_deep_1g; do \
		echo "== early check of $$config"; tail -n 3 $(BUILD_DIR)/signoff/early_$$config.log; \
		[ "$$(cat $(BUILD_DIR)/signoff/early_$$config.status 2>/dev/null)" = 0 ] || { echo "early check of $$config failed"; failed=1; }; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both outlines from a clean checkout to GDS once, then for each outline the
# sign-off of each level at both grades, each partition before its top, the
# hand-off views that rest on sign-off's parasitics and the project's own
# checks at both grades. Every part runs, and any failure fails the target.
# The layers' digests for a later metal-only ECO are written from the
# result (make eco-base-digest), not checked against older ones.
signoff: all
	status=0; \
	$(MAKE) --no-print-directory signoff-outline || status=1; \
	$(MAKE) --no-print-directory OUTLINE=deep signoff-outline || status=1; \
	exit $$status

# One outline alone, on layouts already built
signoff-deep:
	$(MAKE) --no-print-directory OUTLINE=deep layouts signoff-outline

signoff-outline:
	status=0; \
	$(SIGNOFF) run signoff/fpin_part$(OUTLINE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/fpin_part$(OUTLINE_SUFFIX)_1g.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top$(OUTLINE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top$(OUTLINE_SUFFIX)_1g.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-signoff || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-1g || status=1; \
	exit $$status
