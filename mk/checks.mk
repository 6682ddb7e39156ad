# Layout checks

FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
# ideal before the clock tree
CHAIN_CLOCKS ?= propagated

CHECK_SCRIPTS = $(CURDIR)/flow/checks
BAD = $(BUILD)/bad
BAD_SLVT = $(BAD)/slvt/results/asap7/rdoq/base
BAD_FLOORPLAN = $(BAD)/floorplan/results/asap7/rdoq/base

# Run one check session, show its progress and keep its verdict
# $(1) script, $(2) log name, $(3) settings, $(4) the verdict the session must print: PASS, or FAIL with the
# target that a bad input must miss, so that a session that stops for another reason never counts as a rejection
check_session = (rm -f $(LOGS)/$(2).log; \
	$(3) CHECK_NAME=check-$(subst _,-,$(1)) $(ORFS) run RUN_SCRIPT=$(CHECK_SCRIPTS)/$(1).tcl \
		RUN_LOG_NAME_STEM=$(2) 2>&1 | grep --line-buffered -E '^(check-|\[ERROR|Error)'; \
	if grep -q '^check-[a-z-]*: $(strip $(4))' $(LOGS)/$(2).log; then echo "$(2): $(firstword $(4)) as required"; \
	else echo "$(2): FAILED, no '$(strip $(4))' verdict in $(LOGS)/$(2).log"; exit 1; fi)

.PHONY: checks checks-bad check-trunk check-trunk-bad check-trunk-fixture check-clock check-slvt check-utilization check-pins check-chain-paths \
	check-clock-bad check-slvt-bad check-utilization-bad check-pins-bad check-chain-paths-bad

checks: check-trunk check-clock check-slvt check-utilization check-pins check-chain-paths

checks-bad: check-trunk-bad check-clock-bad check-slvt-bad check-utilization-bad check-pins-bad check-chain-paths-bad

# Clock tree at SS and at FF, one session each, both run before the verdict
check-clock:
	@status=0; \
	$(call check_session,clock,check_clock_slow,CHECK_CORNER=slow CHECK_CLOCKS=propagated \
		CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(FINAL_SPEF)),PASS) || status=1; \
	$(call check_session,clock,check_clock_fast,CHECK_CORNER=fast CHECK_CLOCKS=propagated \
		CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(FINAL_SPEF)),PASS) || status=1; \
	exit $$status

check-slvt:
	@$(call check_session,slvt,check_slvt,CHECK_ODB=$(abspath $(FINAL_ODB)),PASS)

check-utilization:
	@$(call check_session,utilization,check_utilization,CHECK_ODB=$(abspath $(FLOORPLAN_ODB)),PASS)

check-pins:
	@$(call check_session,pins,check_pins,CHECK_ODB=$(abspath $(FINAL_ODB)),PASS)

# Chain paths in the functional mode, held at SS and reported at FF
check-chain-paths:
	@status=0; \
	$(call check_session,chain_paths,check_chain_paths_slow,CHECK_CORNER=slow CHECK_CLOCKS=$(CHAIN_CLOCKS) \
		CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(FINAL_SPEF)),PASS) || status=1; \
	$(call check_session,chain_paths,check_chain_paths_fast,CHECK_CORNER=fast CHECK_CLOCKS=$(CHAIN_CLOCKS) \
		CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(FINAL_SPEF)),PASS) || status=1; \
	exit $$status

# Bad inputs
# Each check runs on a design that misses its target and passes only when the check rejects it.

# The placed design before the clock tree, whose clock is one unbuffered net
check-clock-bad: $(RESULTS)/3_place.odb
	@$(call check_session,clock,check_clock_bad,CHECK_CORNER=slow CHECK_CLOCKS=propagated \
		CHECK_ODB=$(abspath $<) CHECK_SPEF=,FAIL .*clk insertion delay)

# A synthesis with LVT barred, so that the logic maps to SLVT
$(BAD_SLVT)/1_synth.odb: $(RTL_FILES)
	$(ORFS) WORK_HOME=$(abspath $(BAD)/slvt) OUTLINE_MK= ASAP7_USE_VT="SLVT LVT" \
		DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_L" do-yosys-canonicalize do-yosys do-1_synth

# Clock trunk at the rule's width on M6 and M7
check-trunk:
	@$(call check_session,trunk,check_trunk,CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_WIDTH=0.16,PASS)

# The trunk check on two small written databases: at the rule it must pass, with one branch at the default width
# it must fail. It needs no flow run, so CI runs it.
TRUNK_FIXTURE = $(BUILD)/trunk_fixture
check-trunk-fixture:
	@mkdir -p $(TRUNK_FIXTURE)
	@for narrow in 0 1; do \
		TRUNK_FIXTURE_NARROW=$$narrow TRUNK_FIXTURE_ODB=$(abspath $(TRUNK_FIXTURE))/trunk_$$narrow.odb \
			$(ORFS) run RUN_SCRIPT=$(CHECK_SCRIPTS)/trunk_fixture.tcl RUN_LOG_NAME_STEM=trunk_fixture_$$narrow \
			> /dev/null || { echo "check-trunk-fixture: FAILED writing fixture $$narrow"; exit 1; }; \
	done
	@$(call check_session,trunk,check_trunk_fixture,CHECK_ODB=$(abspath $(TRUNK_FIXTURE))/trunk_0.odb CHECK_WIDTH=0.16,PASS)
	@$(call check_session,trunk,check_trunk_fixture_bad,CHECK_ODB=$(abspath $(TRUNK_FIXTURE))/trunk_1.odb CHECK_WIDTH=0.16,FAIL 1 segments)

# The same trunk held to 0.2 um, which it must miss
check-trunk-bad:
	@$(call check_session,trunk,check_trunk_bad,CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_WIDTH=0.2,FAIL [0-9]* segments)

check-slvt-bad: $(BAD_SLVT)/1_synth.odb
	@$(call check_session,slvt,check_slvt_bad,CHECK_ODB=$(abspath $<),FAIL SLVT share)

# A floorplan of the same netlist sized for 60% and left to the stock pin placer
$(BAD_FLOORPLAN)/3_2_place_iop.odb: $(RESULTS)/1_synth.odb $(REPORTS)/synth_stat.txt
	mkdir -p $(BAD_FLOORPLAN)
	cp $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(BAD_FLOORPLAN)/
	$(PYTHON) flow/outline.py $(REPORTS)/synth_stat.txt $(BAD)/floorplan/outline.mk --utilization 60
	$(ORFS) WORK_HOME=$(abspath $(BAD)/floorplan) OUTLINE_MK=$(abspath $(BAD)/floorplan/outline.mk) FOOTPRINT_TCL= \
		do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop

check-utilization-bad: $(BAD_FLOORPLAN)/3_2_place_iop.odb
	@$(call check_session,utilization,check_utilization_bad,CHECK_ODB=$(abspath $(BAD_FLOORPLAN)/2_floorplan.odb), \
		FAIL starting utilization)

check-pins-bad: $(BAD_FLOORPLAN)/3_2_place_iop.odb
	@$(call check_session,pins,check_pins_bad,CHECK_ODB=$(abspath $<),FAIL [0-9]* of [0-9]* pairs mismatch)

# Global placement with one level output register moved to the far corner of the die
# Timing-driven placement (run r13) already brings every chain path inside the budget at global placement, so the
# register is moved 280 um from its pin to make the design miss it.
CHAIN_BAD_MOVE = u_chain.lvl_s_tag[2]$$_DFF_P_ 280 185
check-chain-paths-bad: $(RESULTS)/3_3_place_gp.odb
	@$(call check_session,chain_paths,check_chain_paths_bad,CHECK_CORNER=slow CHECK_CLOCKS=ideal \
		CHECK_ODB=$(abspath $<) CHECK_SPEF= CHECK_MOVE='$(CHAIN_BAD_MOVE)',FAIL .*worst inside delay)

# Timing views against the full instance
# Each view is compared with the routed netlist on its parasitics at the view's corner. The session reads the
# views' SDC without its port delays, which it sets itself, and without clock uncertainty and derates, which the
# views leave to the chip. The input slews are those the views were written at.
LIBERTY_CHECK = $(BUILD)/liberty_check
LIBERTY_SDC = $(LIBERTY_CHECK)/rdoq_arcs.sdc

# Measure the arcs of one corner in a background session
# $(1) corner, $(2) folder, $(3) log name
liberty_session = CHECK_NAME=check-liberty CHECK_CORNER=$(1) CHECK_ODB=$(abspath $(VIEWS_RESULTS))/6_final.odb \
	CHECK_SPEF=$(abspath $(VIEWS_RESULTS))/6_final.spef CHECK_SDC=$(abspath $(LIBERTY_SDC)) \
	CHECK_SLEWS=$(abspath $(VIEWS))/rdoq_$(1)_slews.sdc CHECK_ARCS=$(abspath $(2))/arcs_$(1).tsv \
	$(ORFS) $(VIEW_LIBS) run RUN_SCRIPT=$(CHECK_SCRIPTS)/liberty.tcl RUN_LOG_NAME_STEM=$(3) > /dev/null

# Compare a corner's late and early views with the arcs measured at that corner
# $(1) corner, $(2) late view, $(3) folder of the arcs
liberty_compare = $(PYTHON) flow/checks/liberty.py --corner $(1) --liberty $(2) --early $(VIEWS)/rdoq_$(1)_early.lib \
	--arcs $(3)/arcs_$(1).tsv --sdc $(LIBERTY_SDC)

.PHONY: liberty-sdc check-liberty check-liberty-bad

liberty-sdc:
	@mkdir -p $(LIBERTY_CHECK)
	@test -s $(VIEWS)/rdoq_views.sdc || { echo "check-liberty: FAIL no $(VIEWS)/rdoq_views.sdc, run make views"; exit 1; }
	grep -v -E '^set_(input_delay|output_delay|clock_uncertainty|timing_derate)' $(VIEWS)/rdoq_views.sdc > $(LIBERTY_SDC)

# Time the three corners side by side, then compare every view
check-liberty: liberty-sdc
	@rm -f $(LIBERTY_CHECK)/arcs_*.tsv
	@pids=; for corner in $(VIEW_CORNERS); do \
		echo "check-liberty: $$corner full-instance session, log $(LOGS)/check_liberty_$$corner.log"; \
		$(call liberty_session,$${corner},$(LIBERTY_CHECK),check_liberty_$$corner) & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; for corner in $(VIEW_CORNERS); do \
		grep -h '^check-liberty' $(LOGS)/check_liberty_$$corner.log; \
		$(call liberty_compare,$${corner},$(VIEWS)/rdoq_$$corner.lib,$(LIBERTY_CHECK)) || status=1; \
	done; \
	exit $$status

# Shift one setup arc of the SS view by 20 ps, which the comparison must reject
LIBERTY_BAD = $(LIBERTY_CHECK)/bad

check-liberty-bad: liberty-sdc
	@mkdir -p $(LIBERTY_BAD)
	@rm -f $(LIBERTY_BAD)/arcs_slow.tsv
	$(PYTHON) flow/checks/shift_arc.py $(VIEWS)/rdoq_slow.lib $(LIBERTY_BAD)/rdoq_slow.lib --port 'job_s_data[0]' \
		--type setup_rising --shift 20
	@echo "check-liberty-bad: slow full-instance session, log $(LOGS)/check_liberty_bad.log"
	@$(call liberty_session,slow,$(LIBERTY_BAD),check_liberty_bad) || true
	@if $(call liberty_compare,slow,$(LIBERTY_BAD)/rdoq_slow.lib,$(LIBERTY_BAD)) --show 0 > $(LIBERTY_BAD)/compare.log; then \
		cat $(LIBERTY_BAD)/compare.log; echo "check-liberty-bad: FAILED, the shifted view passed"; exit 1; fi; \
	cat $(LIBERTY_BAD)/compare.log; \
	if grep -q '^check-liberty: .* setup job_s_data\[0\] clk:rise .* differs by' $(LIBERTY_BAD)/compare.log; then \
		echo "check-liberty-bad: rejected as it must be"; \
	else echo "check-liberty-bad: FAILED, the shifted view was rejected for another reason"; exit 1; fi
