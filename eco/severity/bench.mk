# ---------------------------------------------------------------------------
# bench.mk  ECO 1 bench on the base, half-fixed and fixed RTL
# ---------------------------------------------------------------------------
# Included by the Makefile after eco/severity/eco.mk.

.PHONY: test-eco-severity-bench

ECO_BENCH_DIR      = $(ECO_SEVERITY_DIR)/bench
ECO_BENCH_HALF_FIX = $(PROJECT_ROOT)/tests/cases/severity_half_fix.patch

# The congestion test gives warnings, alarms and held alarms
ECO_BENCH_ARGS     = +test=congestion +periods=2

# Failures at a warning and at an alarm descriptor, as the scoreboard words them
ECO_BENCH_WARNING  = BENCH FAIL.*congestion severity F7h, expected F1h (level 1)
ECO_BENCH_ALARM    = BENCH FAIL.*congestion severity F8h, expected F7h (level [23])

# ---------------------------------------------------------------------------
# Files from the design lists
# ---------------------------------------------------------------------------
# $(call eco_design_paths,design list,field,folder): the paths of a field,
# such as bench.files, joined to a folder
eco_design_paths = $(shell $(PYTHON) -c 'import functools, json, os, sys; \
	value = functools.reduce(lambda node, key: node[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
	print(" ".join(os.path.join(sys.argv[3], path) for path in value))' $(1) $(2) $(3) 2>/dev/null)

# RTL of one copy as design.json lists it, with the macro models and the
# patched model and bench of the ECO's design list
eco_bench_files = $(addprefix +incdir+,$(call eco_design_paths,$(ECO_SEVERITY_SRC)/design.json,bench.inc,$(PROJECT_ROOT))) \
	$(call eco_design_paths,$(PROJECT_ROOT)/design.json,files,$(ECO_BENCH_DIR)/$(1)) $(CHECK_MACRO_MODELS) \
	$(call eco_design_paths,$(ECO_SEVERITY_SRC)/design.json,bench.files,$(PROJECT_ROOT))

eco_bench_top = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
	$(ECO_SEVERITY_SRC)/design.json 2>/dev/null)

# $(call eco_bench_run,copy)
eco_bench_run = $(call check_simulate,$(eco_bench_top),$(call eco_bench_files,$(1)),$(ECO_BENCH_DIR)/$(1)/bench.log,$(ECO_BENCH_ARGS))

# $(call eco_bench_fails,copy): a run that must fail
eco_bench_fails = ! $(call eco_bench_run,$(1)) || { grep '^BENCH' $(ECO_BENCH_DIR)/$(1)/bench.log; \
	echo "the bench did not fail on the $(1) RTL, see $(ECO_BENCH_DIR)/$(1)/bench.log"; exit 1; }

# ---------------------------------------------------------------------------
# Three RTL copies
# ---------------------------------------------------------------------------
# The patched bench must fail on the base RTL at warnings and alarms, fail on
# the half fix at warnings, and pass on the ECO's patched RTL.
test-eco-severity-bench: $(ECO_SEVERITY_DIR)/src.done
	$(call check_inputs,$(PROJECT_ROOT)/design.json $(ECO_SEVERITY_SRC)/design.json $(ECO_BENCH_HALF_FIX))
	@$(MAKE) --no-print-directory $(CHECK_MODELS)
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)/base $(ECO_BENCH_DIR)/half_fix $(ECO_BENCH_DIR)/fixed
	cp -r $(PROJECT_ROOT)/rtl $(ECO_BENCH_DIR)/base/
	cp -r $(PROJECT_ROOT)/rtl $(ECO_BENCH_DIR)/half_fix/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_BENCH_DIR)/half_fix < $(ECO_BENCH_HALF_FIX)
	cp -r $(ECO_SEVERITY_SRC)/rtl $(ECO_BENCH_DIR)/fixed/

	@echo "bench on the base RTL, $(ECO_BENCH_DIR)/base/bench.log"
	@$(call eco_bench_fails,base)
	@$(call check_fails,$(ECO_BENCH_DIR)/base/bench.log,$(ECO_BENCH_WARNING))
	@$(call check_fails,$(ECO_BENCH_DIR)/base/bench.log,$(ECO_BENCH_ALARM))
	@grep -m 1 '$(ECO_BENCH_WARNING)' $(ECO_BENCH_DIR)/base/bench.log
	@grep -m 1 '$(ECO_BENCH_ALARM)' $(ECO_BENCH_DIR)/base/bench.log
	@grep '^BENCH FAIL:' $(ECO_BENCH_DIR)/base/bench.log

	@echo "bench on the half-fixed RTL, $(ECO_BENCH_DIR)/half_fix/bench.log"
	@$(call eco_bench_fails,half_fix)
	@$(call check_fails,$(ECO_BENCH_DIR)/half_fix/bench.log,$(ECO_BENCH_WARNING))
	@grep -m 1 '$(ECO_BENCH_WARNING)' $(ECO_BENCH_DIR)/half_fix/bench.log
	@grep '^BENCH FAIL:' $(ECO_BENCH_DIR)/half_fix/bench.log

	@echo "bench on the fixed RTL, $(ECO_BENCH_DIR)/fixed/bench.log"
	@$(call check_bench,$(eco_bench_top),$(call eco_bench_files,fixed),$(ECO_BENCH_DIR)/fixed/bench.log,$(ECO_BENCH_ARGS),BENCH PASS)
	@grep 'levels 0 to 3\|^BENCH' $(ECO_BENCH_DIR)/fixed/bench.log
	@echo "ECO bench failed on the base and half-fixed RTL and passed on the fixed RTL, as it should"
