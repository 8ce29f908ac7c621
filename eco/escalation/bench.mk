# ---------------------------------------------------------------------------
# bench.mk  ECO 2 bench on the release 1.6, half-fixed and fixed RTL
# ---------------------------------------------------------------------------
# Included by the Makefile after eco/escalation/eco.mk.

.PHONY: test-eco-escalation-bench

ECO_ESC_BENCH_DIR    = $(ECO_ESCALATION_DIR)/bench
ECO_ESC_BENCH_BYPASS = $(PROJECT_ROOT)/tests/cases/escalation_half_fix_bypass.patch
ECO_ESC_BENCH_COUNT8 = $(PROJECT_ROOT)/tests/cases/escalation_half_fix_count8.patch

# The pacing test holds the escalation cases
ECO_ESC_BENCH_ARGS   = +test=pacing

# Failures as the escalation cases word them. Release 1.6 paces a warning
# after link integrity and an alarm after a warning.
ECO_ESC_BENCH_BASE_WARNING = BENCH FAIL.*escalation, warning within the interval: device [0-9]* congestion level 1 (warning): expected sent, seen suppressed
ECO_ESC_BENCH_BASE_ALARM   = BENCH FAIL.*escalation, alarm after a warning within the interval: device [0-9]* congestion level 2 (alarm): expected sent, seen suppressed

# The bypass half fix stores no severity, so a warning after an alarm is
# sent as if it were an escalation
ECO_ESC_BENCH_BYPASS_ENTRY = BENCH FAIL.*escalation, warning within the interval: device [0-9]* pacing entry [0-9a-f]* (severity 0, count 0, time [0-9a-f]*), expected [0-9a-f]* (severity 1,
ECO_ESC_BENCH_BYPASS_SENT  = BENCH FAIL.*escalation, warning after an alarm within the interval: device [0-9]* congestion level 1 (warning): expected suppressed, seen sent

# The eight-bit count runs from 63 into the severity bits
ECO_ESC_BENCH_COUNT8_ENTRY = BENCH FAIL.*escalation, alarm after a warning within the interval: device [0-9]* pacing entry c0[0-9a-f]* (severity 3, count 0, time [0-9a-f]*), expected bf[0-9a-f]* (severity 2, count 63,

# ---------------------------------------------------------------------------
# Files from the design lists
# ---------------------------------------------------------------------------
# $(call eco_esc_paths,design list,field,folder): the paths of a field, such
# as bench.files, joined to a folder
eco_esc_paths = $(shell $(PYTHON) -c 'import functools, json, os, sys; \
	value = functools.reduce(lambda node, key: node[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
	print(" ".join(os.path.join(sys.argv[3], path) for path in value))' $(1) $(2) $(3) 2>/dev/null)

# RTL of one copy as design.json lists it, with the macro models and the
# patched model and bench of the ECO's design list
eco_esc_bench_files = $(addprefix +incdir+,$(call eco_esc_paths,$(ECO_ESCALATION_SRC)/design.json,bench.inc,$(PROJECT_ROOT))) \
	$(call eco_esc_paths,$(PROJECT_ROOT)/design.json,files,$(ECO_ESC_BENCH_DIR)/$(1)) $(CHECK_MACRO_MODELS) \
	$(call eco_esc_paths,$(ECO_ESCALATION_SRC)/design.json,bench.files,$(PROJECT_ROOT))

eco_esc_bench_top = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
	$(ECO_ESCALATION_SRC)/design.json 2>/dev/null)

# $(call eco_esc_bench_run,copy)
eco_esc_bench_run = $(call check_simulate,$(eco_esc_bench_top),$(call eco_esc_bench_files,$(1)),\
	$(ECO_ESC_BENCH_DIR)/$(1)/bench.log,$(ECO_ESC_BENCH_ARGS))

# $(call eco_esc_bench_fails,copy): a run that must fail
eco_esc_bench_fails = ! $(call eco_esc_bench_run,$(1)) || { grep '^BENCH' $(ECO_ESC_BENCH_DIR)/$(1)/bench.log; \
	echo "the bench did not fail on the $(1) RTL, see $(ECO_ESC_BENCH_DIR)/$(1)/bench.log"; exit 1; }

# ---------------------------------------------------------------------------
# Four RTL copies
# ---------------------------------------------------------------------------
# The patched bench must fail on the release 1.6 RTL at the escalations, on
# the two half fixes (applied to the patched RTL) at their own faults, and
# pass on the ECO's patched RTL.
test-eco-escalation-bench: $(ECO_ESCALATION_DIR)/src.done
	$(call check_inputs,$(PROJECT_ROOT)/design.json $(ECO_ESCALATION_SRC)/design.json $(ECO_ESC_BENCH_BYPASS) \
		$(ECO_ESC_BENCH_COUNT8))
	@$(MAKE) --no-print-directory $(CHECK_MODELS)
	rm -rf $(ECO_ESC_BENCH_DIR)
	mkdir -p $(ECO_ESC_BENCH_DIR)/base $(ECO_ESC_BENCH_DIR)/bypass $(ECO_ESC_BENCH_DIR)/count8 $(ECO_ESC_BENCH_DIR)/fixed
	cp -r $(PROJECT_ROOT)/rtl $(ECO_ESC_BENCH_DIR)/base/
	cp -r $(ECO_ESCALATION_SRC)/rtl $(ECO_ESC_BENCH_DIR)/bypass/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_ESC_BENCH_DIR)/bypass < $(ECO_ESC_BENCH_BYPASS)
	cp -r $(ECO_ESCALATION_SRC)/rtl $(ECO_ESC_BENCH_DIR)/count8/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_ESC_BENCH_DIR)/count8 < $(ECO_ESC_BENCH_COUNT8)
	cp -r $(ECO_ESCALATION_SRC)/rtl $(ECO_ESC_BENCH_DIR)/fixed/

	@echo "bench on the release 1.6 RTL, $(ECO_ESC_BENCH_DIR)/base/bench.log"
	@$(call eco_esc_bench_fails,base)
	@$(call check_fails,$(ECO_ESC_BENCH_DIR)/base/bench.log,$(ECO_ESC_BENCH_BASE_WARNING))
	@$(call check_fails,$(ECO_ESC_BENCH_DIR)/base/bench.log,$(ECO_ESC_BENCH_BASE_ALARM))
	@grep -m 1 '$(ECO_ESC_BENCH_BASE_WARNING)' $(ECO_ESC_BENCH_DIR)/base/bench.log
	@grep -m 1 '$(ECO_ESC_BENCH_BASE_ALARM)' $(ECO_ESC_BENCH_DIR)/base/bench.log
	@grep '^BENCH FAIL:' $(ECO_ESC_BENCH_DIR)/base/bench.log

	@echo "bench on the bypass half fix, $(ECO_ESC_BENCH_DIR)/bypass/bench.log"
	@$(call eco_esc_bench_fails,bypass)
	@$(call check_fails,$(ECO_ESC_BENCH_DIR)/bypass/bench.log,$(ECO_ESC_BENCH_BYPASS_ENTRY))
	@$(call check_fails,$(ECO_ESC_BENCH_DIR)/bypass/bench.log,$(ECO_ESC_BENCH_BYPASS_SENT))
	@grep -m 1 '$(ECO_ESC_BENCH_BYPASS_ENTRY)' $(ECO_ESC_BENCH_DIR)/bypass/bench.log
	@grep -m 1 '$(ECO_ESC_BENCH_BYPASS_SENT)' $(ECO_ESC_BENCH_DIR)/bypass/bench.log
	@grep '^BENCH FAIL:' $(ECO_ESC_BENCH_DIR)/bypass/bench.log

	@echo "bench on the count8 half fix, $(ECO_ESC_BENCH_DIR)/count8/bench.log"
	@$(call eco_esc_bench_fails,count8)
	@$(call check_fails,$(ECO_ESC_BENCH_DIR)/count8/bench.log,$(ECO_ESC_BENCH_COUNT8_ENTRY))
	@grep -m 1 '$(ECO_ESC_BENCH_COUNT8_ENTRY)' $(ECO_ESC_BENCH_DIR)/count8/bench.log
	@grep '^BENCH FAIL:' $(ECO_ESC_BENCH_DIR)/count8/bench.log

	@echo "bench on the fixed RTL, $(ECO_ESC_BENCH_DIR)/fixed/bench.log"
	@$(call check_bench,$(eco_esc_bench_top),$(call eco_esc_bench_files,fixed),$(ECO_ESC_BENCH_DIR)/fixed/bench.log,\
		$(ECO_ESC_BENCH_ARGS),BENCH PASS)
	@grep '^BENCH' $(ECO_ESC_BENCH_DIR)/fixed/bench.log
	@echo "ECO 2 bench failed on the release 1.6 RTL and both half fixes and passed on the fixed RTL, as it should"
