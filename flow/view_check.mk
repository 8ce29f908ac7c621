# ---------------------------------------------------------------------------
# view_check.mk  Hand-off timing views against their netlists
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/handoff.mk, whose folders, corners and
# library lists it uses.

.PHONY: check-views test-check-views

# The layout program's timer, which wrote the views; OpenSTA runs the same
# script (VIEW_EXE=sta)
VIEW_EXE           ?= $(PNR_EXE)
VIEW_CHECK_DIR      = $(BUILD_DIR)/checks$(OUTLINE_SUFFIX)/views
VIEW_CHECK_LIMIT    = 5
VIEW_CHECK_CASES    = $(PROJECT_ROOT)/tests/cases
VIEW_CHECK_SCRIPTS  = $(PROJECT_ROOT)/scripts/view_timing.tcl $(PROJECT_ROOT)/scripts/view_compare.py

# $(call view_inputs,files)
view_inputs = @for file in $(1); do [ -f "$$file" ] || { echo "missing input: $$file" >&2; exit 1; }; done

# $(call view_fails,log,message): a bad input must fail with its own message
view_fails = grep -q '$(2)' $(1) || { tail -n 40 $(1); echo "the bad input did not fail as it should, see $(1)"; exit 1; }

# ---------------------------------------------------------------------------
# One view
# ---------------------------------------------------------------------------
# Two timer sessions, each reading the constraints as the views are written:
# the netlist with its parasitics, then a wrapper that holds one instance of
# the view with each pin on a port of its name. Port delays that count from
# a reference register take its clock arrival from the netlist session. The
# report gives every port's setup and hold slack on both sides and fails
# any port that differs by more than the limit, or that one side times and
# the other does not.
view_path = $(patsubst $(PROJECT_ROOT)/%,%,$(1))

view_check_session = VIEW_TOP=$(2) VIEW_FOLDER=$(1) VIEW_SDC=$(6) VIEW_LIBS='$(7)' \
	$(VIEW_EXE) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/scripts/view_timing.tcl

# A session that stops leaves its reason in error.txt and no report, so
# that the next run tries again
# $(call view_stopped,folder,side)
view_stopped = grep -v '^Warning' $(1)/$(2).log | tail -n 20; \
	{ grep -h '^VIEW ERROR\|^Error' $(1)/$(2).log; echo "VIEW FAIL $(notdir $(1)): the $(2) session stopped"; } > $(1)/error.txt

# $(call view_check,folder,top,view,netlist,parasitics,sdc,libraries)
view_check = $(call view_check_run,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)),$(strip $(7)))

view_check_run = mkdir -p $(1); start=$$(date +%s); \
	rm -f $(1)/error.txt $(1)/report.txt; \
	VIEW_SIDE=netlist VIEW_NETLIST=$(4) VIEW_SPEF=$(5) $(view_check_session) > $(1)/netlist.log 2>&1 \
		|| { $(call view_stopped,$(1),netlist); exit 2; }; \
	middle=$$(date +%s); \
	VIEW_SIDE=view VIEW_LIB=$(3) $(view_check_session) > $(1)/view.log 2>&1 \
		|| { $(call view_stopped,$(1),view); exit 2; }; \
	end=$$(date +%s); \
	$(PYTHON) $(PROJECT_ROOT)/scripts/view_compare.py --netlist $(1)/netlist.tsv --view $(1)/view.tsv \
		--name $(notdir $(1)) --limit $(VIEW_CHECK_LIMIT) --report $(1)/report.new \
		--about "view        $(call view_path,$(3))" --about "netlist     $(call view_path,$(4))" \
		--about "parasitics  $(call view_path,$(5))" --about "constraints $(call view_path,$(6))" \
		--about "libraries   the kit's cells and $(or $(notdir $(filter-out $(LIB_DIR)/asap7sc7p5t%,$(7))),no others)" \
		--about "sessions    netlist $$((middle - start)) s, view $$((end - middle)) s"; \
	status=$$?; [ $$status -gt 1 ] || mv $(1)/report.new $(1)/report.txt; exit $$status

# A report is made again when the content of an input changes, as the
# layout stages are, and never makes its inputs, so that it starts no stage.
# A failed report keeps its verdict in its last line.
# $(call view_check_rule,folder,top,view,netlist,parasitics,sdc,libraries,further inputs)
define view_check_rule
$(strip $(1))/inputs.key: FORCE
	$$(call view_inputs,$(strip $(3) $(4) $(5) $(6) $(7) $(8)))
	$$(call write_key,$(strip $(3) $(4) $(5) $(6) $(7) $(8)) $(VIEW_CHECK_SCRIPTS),$(strip $(2)) $(VIEW_CHECK_LIMIT))

$(strip $(1))/report.txt: $(strip $(1))/inputs.key
	@$$(call view_check,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
endef

# $(call view_check_judge,reports,summary): each report made on its own, so
# that every view is judged, and the summary lines of all
view_check_judge = @failed=0; start=$$(date +%s); mkdir -p $(dir $(2)); : > $(2).new; \
	for report in $(1); do \
		$(MAKE) --no-print-directory $$report || failed=1; \
		tail -n 1 $$report >> $(2).new 2>/dev/null || cat $$(dirname $$report)/error.txt >> $(2).new 2>/dev/null \
			|| echo "VIEW FAIL $$report: no report" >> $(2).new; \
	done; \
	grep -q '^VIEW FAIL' $(2).new && failed=1; \
	echo "views checked in $$(( $$(date +%s) - start )) s" >> $(2).new; \
	mv $(2).new $(2); cat $(2); exit $$failed

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The partition's views at each corner, timed by the view constraints they
# were written with, and the top's functional views of both grades and its
# shift views, each timed by its hand-off SDC. The top's views were written
# with each partition timed by its own view of the corner and the router's
# parasitics of the top, so the netlist session does the same. The folders
# are parameters, so that another outline reuses the rules.
view_check_part_libs = $(call handoff_corner_libs,$(1)) $(PART_MACROS)
view_check_top_libs  = $(call handoff_corner_libs,$(2)) $(TOP_MACRO_LIBS) $(1)/fpin_part_$(2).lib
view_check_part_sdc  = $(addprefix $(PROJECT_ROOT)/constraints/,fpin_part_view.sdc fpin_part_func_1g.sdc fpin_part_func.sdc)

# $(call view_check_outline,check folder,partition final folder,partition
# route results,top route results,hand-off folder)
view_check_outline = $(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call view_check_rule,$(1)/fpin_part_$(corner),fpin_part,$(2)/fpin_part_$(corner).lib,$(2)/fpin_part.v,\
		$(3)/6_final.spef,$(firstword $(view_check_part_sdc)),$(call view_check_part_libs,$(corner)),\
		$(wordlist 2,3,$(view_check_part_sdc))))\
	$(eval $(call view_check_rule,$(1)/fpin_top_$(corner),fpin_top,$(5)/fpin_top_$(corner).lib,$(5)/fpin_top.v,\
		$(4)/6_final.spef,$(5)/fpin_top_func.sdc,$(call view_check_top_libs,$(2),$(corner))))\
	$(eval $(call view_check_rule,$(1)/fpin_top_1g_$(corner),fpin_top,$(5)/1g/fpin_top_$(corner).lib,$(5)/fpin_top.v,\
		$(4)/6_final.spef,$(5)/1g/fpin_top_func.sdc,$(call view_check_top_libs,$(2),$(corner))))\
	$(eval $(call view_check_rule,$(1)/fpin_top_shift_$(corner),fpin_top,$(5)/fpin_top_shift_$(corner).lib,$(5)/fpin_top.v,\
		$(4)/6_final.spef,$(5)/fpin_top_shift.sdc,$(call view_check_top_libs,$(2),$(corner)))))

# $(call view_check_reports,check folder)
view_check_reports = $(foreach kind,fpin_part fpin_top fpin_top_1g fpin_top_shift,\
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(kind)_$(corner)/report.txt))

$(call view_check_outline,$(VIEW_CHECK_DIR),$(PART_FINAL),$(PART_ROUTE_RESULTS),$(TOP_ROUTE_RESULTS),$(HANDOFF_DIR))

check-views:
	$(call view_check_judge,$(call view_check_reports,$(VIEW_CHECK_DIR)),$(VIEW_CHECK_DIR)/summary.txt)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------
# The partition's slow view with the setup constraint of csr_req_valid and
# the clock-to-output delay of ntf_valid each 10 ps longer
VIEW_CHECK_TEST = $(VIEW_CHECK_DIR)/test

test-check-views:
	$(call view_inputs,$(PART_FINAL)/fpin_part_slow.lib)
	@mkdir -p $(VIEW_CHECK_TEST)
	$(PYTHON) $(VIEW_CHECK_CASES)/view_arc_shift.py $(PART_FINAL)/fpin_part_slow.lib $(VIEW_CHECK_TEST)/fpin_part_slow.lib \
		--shift 10 --arc csr_req_valid:setup_rising --arc ntf_valid:rising_edge
	! ( $(call view_check,$(VIEW_CHECK_TEST)/fpin_part_shifted,fpin_part,$(VIEW_CHECK_TEST)/fpin_part_slow.lib,\
		$(PART_FINAL)/fpin_part.v,$(PART_ROUTE_RESULTS)/6_final.spef,$(firstword $(view_check_part_sdc)),\
		$(call view_check_part_libs,slow)) ) > $(VIEW_CHECK_TEST)/check.log 2>&1
	@$(call view_fails,$(VIEW_CHECK_TEST)/fpin_part_shifted/report.txt,^FAIL csr_req_valid: setup -\(9\|10\)\.[0-9]* ps)
	@$(call view_fails,$(VIEW_CHECK_TEST)/fpin_part_shifted/report.txt,^FAIL ntf_valid: setup -\(9\|10\)\.[0-9]* ps.* hold +\(9\|10\)\.[0-9]* ps)
	@$(call view_fails,$(VIEW_CHECK_TEST)/fpin_part_shifted/report.txt,^VIEW FAIL fpin_part_shifted: .* 2 outside)
	@grep '^FAIL\|^VIEW' $(VIEW_CHECK_TEST)/fpin_part_shifted/report.txt
	@echo "view check failed on its bad input, as it should"

test-checks: test-check-views
