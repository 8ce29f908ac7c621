# ---------------------------------------------------------------------------
# Makefile  Build, checks and sign-off of both levels
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath .)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/flow/backend.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/view_check.mk
-include $(PROJECT_ROOT)/tools/checks.mk
include $(PROJECT_ROOT)/flow/eco_checks.mk
include $(PROJECT_ROOT)/eco/escalation/eco.mk
include $(PROJECT_ROOT)/eco/escalation/bench.mk
include $(PROJECT_ROOT)/eco/escalation/checks.mk

.DEFAULT_GOAL := all
.PHONY: all layouts ci ci-function ci-flow ci-early ci-early-outline signoff signoff-outline signoff-deep handoff handoff-signoff
.PHONY: signoff-eco-escalation

# ---------------------------------------------------------------------------
# Everything that the committed files build
# ---------------------------------------------------------------------------
# Both outlines from the one synthesis of each level, the deep outline's
# stages in a second make. The placed partition's equivalence with the RTL
# is checked once, on the row outline; sign-off checks each final netlist.
LAYOUT_TARGETS = check-part picture-part check-top picture-top corridor-top handoff final-part views-final-part \
	picture-final-part final-top picture-final-top picture-spares-part picture-spares-top

layouts: $(LAYOUT_TARGETS) $(if $(filter row,$(OUTLINE)),equiv-part,check-floorplan-part)

ifeq ($(OUTLINE),row)
all: layouts
	$(MAKE) --no-print-directory OUTLINE=deep layouts eco-escalation-layout
else
all: layouts
endif

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels once, since both grades and both outlines share
# the RTL and the bench, with coverage and mutants on the top's bench, which
# drives every partition copy; the same on ECO 2's patched copy, and its
# bench's expected failures on the release 1.6 RTL and two half fixes, all
# four side by side; the row partition through placement at 1 GHz
# with its equivalence, floorplan and early constraint checks; the deep
# partition's floorplan and its check; and the early checks of all eight
# configurations, side by side. The partitions' early checks read their
# placed DEF (the deep one its floorplan), the tops' their synthesized
# netlist.
ci: ci-function ci-flow ci-early

# The four function runs go side by side, each with a share of the cores
FUNCTION_JOBS = 5
comma        := ,

# $(call function_run,configuration,checks,name): one function run in the
# background, its log kept beside its report
function_run = { $(SIGNOFF) run signoff/$(1).toml -j $(FUNCTION_JOBS) --only $(2) --out $(BUILD_DIR)/signoff/$(3) \
	> $(BUILD_DIR)/signoff/$(3).log 2>&1; echo $$? > $(BUILD_DIR)/signoff/$(3).status; } &

ci-function: eco-escalation-src
	@mkdir -p $(BUILD_DIR)/signoff $(ECO_ESCALATION_DIR)
	@rm -f $(BUILD_DIR)/signoff/ci_*.status $(ECO_ESCALATION_DIR)/bench_test.status
	$(call function_run,fpin_part,lock$(comma)design$(comma)bench,ci_part) \
	$(call function_run,fpin_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_top) \
	$(call function_run,fpin_top_deep_eco2,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,ci_top_eco2) \
	{ $(MAKE) --no-print-directory test-eco-escalation-bench > $(ECO_ESCALATION_DIR)/bench_test.log 2>&1; \
		echo $$? > $(ECO_ESCALATION_DIR)/bench_test.status; } & \
	wait
	@failed=0; for run in ci_part ci_top ci_top_eco2; do \
		echo "== $$run"; tail -n 8 $(BUILD_DIR)/signoff/$$run.log; \
		[ "$$(cat $(BUILD_DIR)/signoff/$$run.status 2>/dev/null)" = 0 ] || { echo "$$run failed"; failed=1; }; \
	done; \
	echo "== test-eco-escalation-bench"; grep '^bench on\|^BENCH\|as it should' $(ECO_ESCALATION_DIR)/bench_test.log; \
	[ "$$(cat $(ECO_ESCALATION_DIR)/bench_test.status 2>/dev/null)" = 0 ] || { tail -n 20 $(ECO_ESCALATION_DIR)/bench_test.log; \
		echo "test-eco-escalation-bench failed"; failed=1; }; \
	exit $$failed

ci-flow: check-part equiv-part test-check-floorplan
	$(MAKE) --no-print-directory OUTLINE=deep check-floorplan-part

# $(call early_run,configuration,DEF or netlist): one early check in the
# background, its log kept beside its report
early_run = { $(SIGNOFF) run signoff/$(1).toml -j $(EARLY_JOBS) --early $(2) --out $(BUILD_DIR)/signoff/early_$(1) \
	> $(BUILD_DIR)/signoff/early_$(1).log 2>&1; echo $$? > $(BUILD_DIR)/signoff/early_$(1).status; } &

EARLY_JOBS = 2
EARLY_DEEP_PART_DEF = $(BUILD_DIR)/fpin_part_deep/fpin_part_floorplan.def

ci-early: repair-part synth-top
	$(MAKE) --no-print-directory OUTLINE=deep check-floorplan-part
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(BUILD_DIR)/signoff/early_*.status
	$(call early_run,fpin_part,$(PART_DEF)) \
	$(call early_run,fpin_part_1g,$(PART_DEF)) \
	$(call early_run,fpin_part_deep,$(EARLY_DEEP_PART_DEF)) \
	$(call early_run,fpin_part_deep_1g,$(EARLY_DEEP_PART_DEF)) \
	$(call early_run,fpin_top,$(TOP_NETLIST)) \
	$(call early_run,fpin_top_1g,$(TOP_NETLIST)) \
	$(call early_run,fpin_top_deep,$(TOP_NETLIST)) \
	$(call early_run,fpin_top_deep_1g,$(TOP_NETLIST)) \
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
# checks at both grades, and last the row outline's layers against release
# 1.5's digests. Every part runs, and any failure fails the target.
signoff: all
	status=0; \
	$(MAKE) --no-print-directory signoff-outline || status=1; \
	$(MAKE) --no-print-directory OUTLINE=deep signoff-outline || status=1; \
	$(MAKE) --no-print-directory check-eco-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco-escalation || status=1; \
	exit $$status

# ECO 2 on the deep top: its layout, the sign-off of both grades, the
# hand-off, the own checks of both grades, the rerouted-net check, the mask
# changes, the slack of the patched registers and the picture
signoff-eco-escalation:
	status=0; \
	$(MAKE) --no-print-directory eco-escalation || status=1; \
	$(SIGNOFF) run signoff/fpin_top_deep_eco2.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top_deep_eco2_1g.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory OUTLINE=deep handoff-eco-escalation || status=1; \
	for target in checks-eco-escalation checks-eco-escalation-1g check-eco-rerouted report-eco-escalation-masks \
		report-eco-escalation-slacks picture-eco-escalation; do \
		$(MAKE) --no-print-directory OUTLINE=deep $$target || status=1; \
	done; \
	exit $$status

# One outline alone, on layouts already built
signoff-deep:
	$(MAKE) --no-print-directory OUTLINE=deep layouts signoff-outline

signoff-outline:
	status=0; \
	$(SIGNOFF) run signoff/fpin_part$(OUTLINE_SUFFIX).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_part$(OUTLINE_SUFFIX)_1g.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top$(OUTLINE_SUFFIX).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top$(OUTLINE_SUFFIX)_1g.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory handoff-signoff || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-1g || status=1; \
	exit $$status
