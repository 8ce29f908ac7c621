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
include $(PROJECT_ROOT)/eco/severity/eco.mk
include $(PROJECT_ROOT)/eco/severity/bench.mk
include $(PROJECT_ROOT)/eco/severity/checks.mk
-include $(PROJECT_ROOT)/tools/checks.mk
include $(PROJECT_ROOT)/flow/eco_checks.mk

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-early signoff handoff handoff-signoff

# ---------------------------------------------------------------------------
# Everything that the committed files build
# ---------------------------------------------------------------------------
all: check-part equiv-part picture-part check-top picture-top corridor-top handoff \
	final-part views-final-part picture-final-part final-top picture-final-top picture-spares-part picture-spares-top \
	eco-severity-layout eco-severity-picture

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels, with coverage and mutants on the top's bench,
# which drives every partition copy, and the same on the patched copy of
# ECO 1; the partition through placement with its equivalence, floorplan and
# early constraint checks; and the top's early checks on its synthesized
# netlist.
ci: ci-function ci-flow ci-early

ci-function: eco-severity-src
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/ci_part
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_top
	$(SIGNOFF) run signoff/fpin_top_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD_DIR)/signoff/ci_top_eco1

ci-flow: check-part equiv-part test-check-floorplan

ci-early: repair-part synth-top
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) --early $(PART_DEF) --out $(BUILD_DIR)/signoff/early_part
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/early_top

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels from a clean checkout to GDS and ECO 1 on the top, the
# sign-off of each, partition first, the hand-off views that rest on
# sign-off's parasitics, then the project's own checks of the base and of the
# ECO. Every part runs, and any failure fails the target.
signoff: all
	status=0; \
	$(SIGNOFF) run signoff/fpin_part.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/fpin_top_eco1.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory handoff-signoff || status=1; \
	$(MAKE) --no-print-directory handoff-eco-severity || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-1g || status=1; \
	$(MAKE) --no-print-directory checks-eco-severity check-eco-masks report-eco-severity-slacks || status=1; \
	exit $$status
