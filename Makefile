# ---------------------------------------------------------------------------
# Makefile  Build, checks and sign-off of both levels
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath .)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

include $(PROJECT_ROOT)/flow/flow.mk
-include $(PROJECT_ROOT)/tools/checks.mk

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-early signoff

# ---------------------------------------------------------------------------
# Everything that the committed files build
# ---------------------------------------------------------------------------
all: check-part equiv-part views-part picture-part check-top picture-top corridor-top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels, the partition through placement with its
# equivalence, floorplan and early constraint checks, and the top's early
# checks on its synthesized netlist.
ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_part
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_top

ci-flow: check-part equiv-part test-check-floorplan

ci-early: repair-part synth-top
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --early $(PART_DEF) --out $(BUILD_DIR)/signoff/early_part
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/early_top
