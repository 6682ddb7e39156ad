# rdoq build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?= 2
UTILIZATION ?= 54
PYTHON ?= python3

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/rdoq
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7/rdoq/base
LOGS = $(BUILD)/logs/asap7/rdoq/base
REPORTS = $(BUILD)/reports/asap7/rdoq/base
OUTLINE_MK = $(BUILD)/outline.mk

# The platform overwrites DONT_USE_CELLS unless it is given on make's command line. DFFHQx4 has no scan twin and
# the RVT cells are loaded only for the SDC's port drivers.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The flow's step targets have no order between them, so its calls run serially even under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(BUILD)) \
	RDOQ_ROOT=$(CURDIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	LANES=$(LANES) \
	OUTLINE_MK=$(abspath $(OUTLINE_MK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

STAGE = $(PYTHON) flow/stage.py

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth_names.tcl flow/rdoq.flow.sdc constraints/rdoq.func.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/outline.py flow/setup.tcl flow/pins.tcl flow/floorplan.tcl \
	flow/scan_swap.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/setup.tcl flow/scan_enable_detach.tcl flow/scan_stitch.tcl \
	flow/scan_enable.tcl
DETAIL_PLACE_INPUTS = $(STAMPS)/global_place.sha
PLACE_REPAIR_INPUTS = $(STAMPS)/place.sha flow/place_repair.tcl flow/chain_registers.tcl flow/wire_rc.tcl
GRT_INPUTS = $(STAMPS)/cts.sha flow/grt_repair.tcl flow/spef_nets.py flow/fastroute.tcl flow/wire_rc.tcl
ROUTE_INPUTS = $(STAMPS)/grt.sha flow/route_gcells.tcl flow/clock_trunk.tcl flow/gcell_grid.tcl flow/wire_rc.tcl
ECO_INPUTS = $(STAMPS)/route.sha flow/route_extract.tcl flow/route_eco.tcl flow/clock_split.tcl flow/wire_rc.tcl \
	flow/rdoq.flow.sdc constraints/rdoq.func.sdc flow/fastroute.tcl flow/gcell_grid.tcl
FIX_INPUTS = $(STAMPS)/eco.sha flow/route_extract.tcl flow/route_fix.tcl flow/route_fix_wires.py \
	flow/route_fix_route.tcl flow/wire_rc.tcl flow/rdoq.flow.sdc constraints/rdoq.func.sdc flow/fastroute.tcl \
	flow/gcell_grid.tcl
FINAL_INPUTS = $(STAMPS)/fix.sha flow/wire_rc.tcl
CTS_INPUTS = $(STAMPS)/place_repair.sha flow/wire_rc.tcl flow/cts_stage.tcl flow/clock_tree.tcl flow/clock_split.tcl flow/scan_reorder.tcl flow/cts.tcl flow/rdoq.flow.sdc constraints/rdoq.func.sdc

.PHONY: ci-flow synth floorplan global_place place place_repair cts grt route eco fix check-fix-wires-bad final signoff own-checks check-power-sources check-power-sources-bad report-paths ci-place ci-early ci-layout check-flow check-floorplan check-floorplan-bad check-log-bad ci cases-check model-test \
	clean-flow

synth: $(STAMPS)/synth.sha
floorplan: $(STAMPS)/floorplan.sha
global_place: $(STAMPS)/global_place.sha
place: $(STAMPS)/place.sha
place_repair: $(STAMPS)/place_repair.sha
cts: $(STAMPS)/cts.sha
grt: $(STAMPS)/grt.sha
route: $(STAMPS)/route.sha
eco: $(STAMPS)/eco.sha
fix: $(STAMPS)/fix.sha
final: $(STAMPS)/final.sha

include mk/gls.mk mk/checks.mk mk/views.mk mk/stack.mk mk/correlate.mk

# Stages
# Each stamp holds the digest of its inputs and is rewritten only when that changes, so a stage reruns when the
# content of its inputs changes and never for a file's date alone.
$(STAMPS)/synth.sha: FORCE
	@$(STAGE) --name synth --stamp $@ --inputs $(SYNTH_INPUTS) \
		--settings "LANES=$(LANES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" --outputs $(RESULTS)/1_synth.odb -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@$(STAGE) --name floorplan --stamp $@ --inputs $(FLOORPLAN_INPUTS) --settings "UTILIZATION=$(UTILIZATION)" --outputs $(RESULTS)/2_floorplan.odb -- \
		bash -c '$(PYTHON) flow/outline.py $(REPORTS)/synth_stat.txt $(OUTLINE_MK) --utilization $(UTILIZATION) && $(ORFS) do-floorplan'

# Copy the floorplan to the global placer's input. pins.tcl places every pin, so the flow's two steps before
# global placement only load the floorplan and write it again, unchanged, at about 15 s a session.
$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.sha FORCE
	@$(STAGE) --name global_place --stamp $@ --inputs $(GLOBAL_PLACE_INPUTS) --outputs $(RESULTS)/3_3_place_gp.odb -- \
		bash -c 'cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb && $(ORFS) do-3_3_place_gp'

$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	@$(STAGE) --name place --stamp $@ --inputs $(DETAIL_PLACE_INPUTS) --outputs $(RESULTS)/3_place.odb -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Wire length limit (um) and slew and capacitance margins (%) of the repairs from placement to global routing
# A net over MAX_WIRE_LENGTH gets a buffer. The floorplan document derives it from the SS slew limit and the worst
# routed resistance and capacitance per um seen (run r23's net12654, 102 um on one BUFx3, 334.9 ps).
REPAIR_LIMITS = MAX_WIRE_LENGTH=80 SLEW_MARGIN=20 CAP_MARGIN=10

$(STAMPS)/place_repair.sha: $(STAMPS)/place.sha FORCE
	@$(STAGE) --name place_repair --stamp $@ --inputs $(PLACE_REPAIR_INPUTS) --settings $(REPAIR_LIMITS) \
		--outputs $(RESULTS)/3_6_place_repaired.odb -- \
		$(ORFS) $(FITTED_RC) $(REPAIR_LIMITS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

# Hold margin of the tree stage's repair
# Global routing repairs hold to its 15 ps margin with each buffer's nets routed again, 57 to 70 endpoints a minute
# in run r29 (4,355 endpoints left by the tree stage's 10 ps, 76 minutes), where the tree stage's repair on the
# placement estimate takes thousands of endpoints a minute. At 15 ps in the tree stage (trial r30) global routing
# found 1,771 hold endpoints, for 3,986 more buffers in the tree stage (runs/r29_r30_grt_whole_spef.rst).
CTS_MARGINS = HOLD_SLACK_MARGIN=15

$(STAMPS)/cts.sha: $(STAMPS)/place_repair.sha FORCE
	@$(STAGE) --name cts --stamp $@ --inputs $(CTS_INPUTS) --settings $(REPAIR_LIMITS) $(CTS_MARGINS) --outputs $(RESULTS)/4_cts.odb -- \
		bash -c '$(ORFS) $(FITTED_RC) $(REPAIR_LIMITS) $(CTS_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/cts_stage.tcl RUN_LOG_NAME_STEM=4_1_cts && \
		$(ORFS) $(FITTED_RC) $(REPAIR_LIMITS) $(CTS_MARGINS) do-4_cts'

# Wire parasitics fitted to run r11's extraction, from global routing on. The platform's layer values read the
# worst paths' nets 14% light in capacitance, so repair at global routing saw setup 25 ps better than extraction.
FITTED_RC = LAYER_PARASITICS_FILE=$(CURDIR)/flow/wire_rc.tcl

# Repair margins at global routing
# The routed block is repaired by threshold-voltage swaps in place, so global routing must leave the margin that
# routing takes. In runs r19 to r22 the worst setup fell from the 25 ps margin to -3.2 ps once extracted (28 ps), and
# hold from the 10 ps margin to -11.7 ps, 9.4 ps of which came from the port budgets' reference register moving with
# the routed clock arrivals (run r19). Setup takes 30 ps and hold 15 ps here; a 30 ps hold margin put 37,711
# endpoints under repair in run r11. Slew keeps its 20% beside the wire length limit, which the hook applies
# before global routing (flow/grt_repair.tcl).
GRT_MARGINS = SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=15 $(REPAIR_LIMITS)

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	@$(STAGE) --name grt --stamp $@ --inputs $(GRT_INPUTS) --settings $(GRT_MARGINS) --outputs $(RESULTS)/5_1_grt.odb -- \
		$(ORFS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_repair.tcl $(FITTED_RC) $(GRT_MARGINS) do-5_1_grt

# Detailed routing, then fill
# Run r13's repair in the routing session made the block worse, and runs r16 and r18 stopped that session with
# signal 11 at the incremental global route; the repair after routing is now a stage of its own (eco).
$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	@$(STAGE) --name route --stamp $@ --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_route.odb -- \
		$(ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_gcells.tcl $(FITTED_RC) do-5_2_route do-5_3_fillcell do-5_route \
		do-5_route.sdc

# Repair after detailed routing, in a session of its own (flow/route_eco.tcl)
# A first session extracts the routed block into SPEF and writes no database (flow/route_extract.tcl). The repair
# session reads that SPEF and swaps threshold-voltage twins in place, for setup to ECO_SETUP_MARGIN, for pins within
# ECO_SLEW_MARGIN (%) of the slew limit and, where setup has room, for hold below ECO_HOLD_FLOOR. The route stage's
# wires stay only when nothing is swapped: in run r31 the end of the incremental global route held open around the
# swaps removed the wires of every swapped cell's nets, which is a cause below. When setup, hold, slew,
# capacitance or the gated leaves' clock-pin slew (ECO_CLOCK_SLEW at SS) still miss, or wires were lost, the stage
# adds cells, logs each cause and routes the whole block again from its global routes. That
# path splits gated leaves over ECO_SPLIT_SLEW (flow/clock_split.tcl) and repairs to the ECO margins.
# The floors hold the flow's extraction at SS and FF to sign-off's reading: setup within 2 ps in runs r22 and r23,
# and hold within 6 ps in r11. Sign-off limits clock-pin slew to 60 ps at TT, which the flow's extraction read 1.11
# times higher at SS in run r21, so 64 ps at SS leaves about 2 ps on kept wires. The split keeps 58 ps, which left
# 9 ps at TT for the new routes in runs r22 and r23.
ECO_MARGINS = ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=12 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=5 ECO_HOLD_CELL=BUFx2_ASAP7_75t_L \
	ECO_SETUP_FLOOR=0 ECO_HOLD_FLOOR=3 ECO_CLOCK_SLEW=64 ECO_SPLIT_SLEW=58
ECO_SPEF = $(RESULTS)/5_4_route_eco_in.spef

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@$(STAGE) --name eco --stamp $@ --inputs $(ECO_INPUTS) --settings $(ECO_MARGINS) \
		--outputs $(RESULTS)/5_4_route_eco.odb -- \
		bash -c '$(ORFS) $(FITTED_RC) EXTRACT_ODB=5_route.odb EXTRACT_SPEF=$(ECO_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract && \
		$(ORFS) $(FITTED_RC) $(ECO_MARGINS) ECO_SPEF=$(ECO_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco'

# Repair the routed block on its own extraction, without routing it again as a whole
# The eco stage's whole-block route spends margins that its repair never timed (run r31: setup -9.9 ps at SS and
# hold -5.4 ps at FF at sign-off). A first session extracts the eco stage's block (flow/route_extract.tcl). The
# repair session (flow/route_fix.tcl) swaps the LVT cells of paths under FIX_SETUP_MARGIN at SS to SLVT in place,
# where the cell keeps FIX_HOLD_ROOM of hold slack, buffers (FIX_HOLD_CELL) the register data pins under
# FIX_HOLD_MARGIN at SS or FF where setup keeps FIX_SETUP_ROOM, places the buffers with every other cell held, gives
# the changed nets global routes and stores every pin's access points. flow/route_fix_wires.py removes the wires of
# each net that meets a pin away from that pin's stored points, on which the detailed router stops (DRT-1231), and
# flow/route_fix_route.tcl routes the nets without wires in detail on the stored points.
FIX_MARGINS = FIX_SETUP_MARGIN=10 FIX_HOLD_MARGIN=10 FIX_SETUP_ROOM=44 FIX_HOLD_ROOM=15 \
	FIX_HOLD_CELL=BUFx2_ASAP7_75t_L
FIX_SPEF = $(RESULTS)/5_5_route_fix_in.spef

$(STAMPS)/fix.sha: $(STAMPS)/eco.sha FORCE
	@$(STAGE) --name fix --stamp $@ --inputs $(FIX_INPUTS) --settings $(FIX_MARGINS) \
		--outputs $(RESULTS)/5_5_route_fix.odb -- \
		bash -c '$(ORFS) $(FITTED_RC) EXTRACT_ODB=5_4_route_eco.odb EXTRACT_SPEF=$(FIX_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_5_route_extract && \
		$(ORFS) $(FITTED_RC) $(FIX_MARGINS) FIX_SPEF=$(FIX_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_5_route_fix && \
		openroad -python -no_splash -exit flow/route_fix_wires.py $(RESULTS)/5_5_route_fix_pa.odb \
			$(RESULTS)/5_5_route_fix_pre.odb $(REPORTS)/5_5_route_fix_wires.rpt && \
		$(ORFS) $(FITTED_RC) run RUN_SCRIPT=$(CURDIR)/flow/route_fix_route.tcl RUN_LOG_NAME_STEM=5_5_route_fix_route'

# The fix stage's wire check rejects a bad input: a register of the eco stage's block moved 8 database units north
# with its wires kept must lose them, and no net beyond those of the unmoved block may
FIX_BAD_ODB ?= $(RESULTS)/5_4_route_eco.odb
FIX_BAD = $(BUILD)/fix_wires_bad
check-fix-wires-bad:
	@mkdir -p $(FIX_BAD)
	openroad -python -no_splash -exit flow/route_fix_wires.py $(FIX_BAD_ODB) $(FIX_BAD)/base.odb \
		$(FIX_BAD)/base.txt
	openroad -python -no_splash -exit flow/route_fix_wires_bad.py move $(FIX_BAD_ODB) $(FIX_BAD)/moved.odb \
		$(FIX_BAD)/nets.txt
	openroad -python -no_splash -exit flow/route_fix_wires.py $(FIX_BAD)/moved.odb $(FIX_BAD)/out.odb \
		$(FIX_BAD)/report.txt
	$(PYTHON) flow/route_fix_wires_bad.py judge $(FIX_BAD)/nets.txt $(FIX_BAD)/base.txt $(FIX_BAD)/report.txt

# Write the final database, DEF, netlist and parasitics, then stream the GDS
# The repaired database stands for the flow's metal fill step, which copies its input on this platform
$(STAMPS)/final.sha: $(STAMPS)/fix.sha FORCE
	@$(STAGE) --name final --stamp $@ --inputs $(FINAL_INPUTS) \
		--outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds -- \
		bash -c 'cp $(RESULTS)/5_5_route_fix.odb $(RESULTS)/6_1_fill.odb && \
		$(ORFS) $(FITTED_RC) do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS) do-gds'

FORCE:

# Checks
# check-flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a supply
# that does not reach the grid.
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0
CHECK_DEF = $(BUILD)/checked.def

CHECK_MODES = flow func shift

# Run the modes side by side, one session each, then read every log
check-flow:
	@pids=; for mode in $(CHECK_MODES); do \
		echo "check-flow: $$mode constraints on $(CHECK_ODB), log $(LOGS)/check_$$mode.log"; \
		RDOQ_MODE=$$mode RDOQ_ODB=$(abspath $(CHECK_ODB)) RDOQ_DEF=$(abspath $(CHECK_DEF)) RDOQ_LEGAL=$(CHECK_LEGAL) \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_$$mode > /dev/null & \
		pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; for mode in $(CHECK_MODES); do \
		wait $$1 || { echo "check-flow: FAILED, openroad stopped, see $(LOGS)/check_$$mode.log"; status=1; }; shift; \
		$(PYTHON) flow/check_log.py $(LOGS)/check_$$mode.log || status=1; \
	done; \
	exit $$status

# Worst path of each decision stage, failing endpoints by unit and the SLVT share
REPORT_ODB ?= $(RESULTS)/3_6_place_repaired.odb
report-paths:
	REPORT_ODB=$(abspath $(REPORT_ODB)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=report_paths > /dev/null
	@grep -E "^(stage|failing|cells|worst slack|tns)" $(LOGS)/report_paths.log

check-floorplan:
	$(PYTHON) flow/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk --outline $(OUTLINE_MK) \
		--logs $(LOGS)

# Run the floorplan check on a known-bad layout, which it must reject
check-floorplan-bad:
	@echo "check-floorplan-bad: tests/cases/floorplan_bad.def must be rejected"
	@if $(PYTHON) flow/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
		--utilization 54.0; then \
		echo "check-floorplan-bad: FAILED, the bad layout passed"; exit 1; \
	else echo "check-floorplan-bad: rejected as it must be"; fi

# Run the log check on a log with findings, which it must reject
check-log-bad:
	@echo "check-log-bad: tests/cases/check_flow_bad.log must be rejected"
	@if $(PYTHON) flow/check_log.py tests/cases/check_flow_bad.log; then \
		echo "check-log-bad: FAILED, the bad log passed"; exit 1; \
	else echo "check-log-bad: rejected as it must be"; fi

# Skip the flow's metric reports in CI, since nothing there reads them and they take minutes on this block. The
# databases are the same without them, and the stage stamps leave the setting out, so a build folder that CI made
# keeps its floorplan and placement without those reports.
ci-place: export SKIP_REPORT_METRICS = 1
ci-place: global_place

SIGNOFF_EARLY_OUT = build/signoff/rdoq.early

# Power feed points
# The sign-off configuration feeds the grid where the chip's assumed M8 straps cross the M7 straps. Regenerate the
# points from the floorplan and compare them with the committed ones.
POWER_SOURCES = $(BUILD)/power_sources.toml

check-power-sources: floorplan
	SOURCES_ODB=$(abspath $(RESULTS)/2_floorplan.odb) SOURCES_TOML=$(abspath $(POWER_SOURCES)) \
		openroad -no_splash -exit flow/power_sources.tcl
	$(PYTHON) flow/check_power_sources.py $(POWER_SOURCES) signoff/rdoq.toml

# Compare against a configuration with one feed point moved, which must be rejected
check-power-sources-bad: check-power-sources
	sed '0,/\["M7", /s//["M7", 1/' signoff/rdoq.toml > $(BUILD)/power_sources_bad.toml
	@if $(PYTHON) flow/check_power_sources.py $(POWER_SOURCES) $(BUILD)/power_sources_bad.toml; then \
		echo "check-power-sources-bad: FAILED, the moved feed point passed"; exit 1; \
	else echo "check-power-sources-bad: rejected as it must be"; fi

# Sign-off
# Rebuild to GDS, then run the sign-off command and the project's own checks side by side, each own target's output
# kept together. The hand-off views are written first, because the Liberty and stack checks read them. Every check
# runs even after a miss, and the target fails if any of them failed.
OWN_CHECKS = check-power-sources check-power-sources-bad scan-sim scan-sim-bad xsim xsim-bad \
	check-clock check-trunk check-slvt check-utilization check-pins check-chain-paths \
	check-clock-bad check-trunk-bad check-slvt-bad check-utilization-bad check-pins-bad check-chain-paths-bad \
	check-liberty check-liberty-bad check-stack check-stack-bad

SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_JOBS ?= 8
OWN_JOBS ?= 6

signoff: final
	@echo "== signoff: signoff run, output in $(SIGNOFF_LOG), and the own checks beside it"
	@mkdir -p $(BUILD)
	@{ signoff run signoff/rdoq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).status; } & \
	own=0; $(MAKE) --no-print-directory views || own=1; \
	$(MAKE) --no-print-directory own-checks || own=1; \
	wait; \
	echo "== signoff: signoff run output"; cat $(SIGNOFF_LOG); \
	test "$$(cat $(SIGNOFF_LOG).status)" = 0 && test $$own = 0

own-checks:
	@echo "== own checks: $(OWN_CHECKS)"
	@$(MAKE) --no-print-directory -k -j $(OWN_JOBS) --output-sync=target $(OWN_CHECKS) && echo "== own checks: all passed" || \
		{ echo "== own checks: FAILED, see the targets marked Error above"; exit 1; }

# CI runs the sign-off command's function checks beside the flow through global placement, since neither reads
# the other's output, and fails if either failed
CI_SIGNOFF_LOG = $(BUILD)/ci_signoff.log
CI_SIGNOFF_JOBS ?= 6

ci:
	@echo "== ci: sign-off lock, design, bench, coverage and mutants, output in $(CI_SIGNOFF_LOG), beside the flow"
	@mkdir -p $(BUILD)
	@{ signoff run signoff/rdoq.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
		> $(CI_SIGNOFF_LOG) 2>&1; echo $$? > $(CI_SIGNOFF_LOG).status; } & \
	flow=0; $(MAKE) --no-print-directory ci-flow || flow=1; \
	wait; \
	echo "== ci: sign-off output"; cat $(CI_SIGNOFF_LOG); \
	test "$$(cat $(CI_SIGNOFF_LOG).status)" = 0 || { echo "== ci: FAILED in the sign-off command"; exit 1; }; \
	test $$flow = 0 || { echo "== ci: FAILED in the flow steps"; exit 1; }; \
	echo "== ci: passed"

ci-flow:
	@echo "== ci: model cases"
	$(MAKE) cases-check
	$(MAKE) model-test
	@echo "== ci: flow through global placement"
	$(MAKE) ci-place NUM_CORES=$(NUM_CORES)
	@echo "== ci: early sign-off beside the flow checks on the placed database"
	@$(MAKE) --no-print-directory ci-early NUM_CORES=$(NUM_CORES) & early=$$!; \
	layout=0; $(MAKE) --no-print-directory ci-layout NUM_CORES=$(NUM_CORES) || layout=1; \
	status=0; wait $$early || { echo "== ci: FAILED in the early sign-off"; status=1; }; \
	test $$layout = 0 || { echo "== ci: FAILED in the flow or floorplan checks"; status=1; }; \
	exit $$status
	$(MAKE) check-floorplan-bad
	$(MAKE) check-log-bad

# The early sign-off and the flow checks read only the placed database, so they run side by side
ci-early:
	signoff run signoff/rdoq.toml --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_EARLY_OUT) -j $(NUM_CORES)

ci-layout:
	$(MAKE) check-flow NUM_CORES=$(NUM_CORES)
	@echo "== ci: floorplan and scan targets"
	$(MAKE) check-floorplan
	@echo "== ci: trunk check on its fixtures"
	$(MAKE) check-trunk-fixture

clean-flow:
	rm -rf $(BUILD)

# Model and cases
cases-check:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py
