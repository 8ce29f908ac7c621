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

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-early signoff handoff handoff-signoff

# ---------------------------------------------------------------------------
# Everything that the committed files build
# ---------------------------------------------------------------------------
all: check-part equiv-part picture-part check-top picture-top corridor-top handoff \
	final-part views-final-part picture-final-part final-top picture-final-top picture-spares-part picture-spares-top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels once, since both grades share the RTL and the
# bench, with coverage and mutants on the top's bench, which drives every
# partition copy; the partition through placement at 1 GHz with its
# equivalence, floorplan and early constraint checks; and the early checks
# of all four configurations, the partition's on its placed DEF and the
# top's on its synthesized netlist.
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_part
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_top

ci-flow: check-part equiv-part test-check-floorplan

ci-early: repair-part synth-top
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --early $(PART_DEF) --out $(BUILD_DIR)/signoff/early_part
	$(SIGNOFF) run signoff/fpin_part_1g.toml -j $(SIGNOFF_JOBS) --early $(PART_DEF) --out $(BUILD_DIR)/signoff/early_part_1g
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/early_top
	$(SIGNOFF) run signoff/fpin_top_1g.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/early_top_1g

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels from a clean checkout to GDS once, the sign-off of each at
# both grades, each partition before its top, the hand-off views that rest
# on sign-off's parasitics, then the project's own checks. Every part runs,
# and any failure fails the target.
signoff: all
	status=0; \
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_part_1g.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top_1g.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory handoff-signoff || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-1g || status=1; \
	exit $$status
