# Tarboro-CFP build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# Threads of every stage. Placement, repair and routing repeat exactly only at the same count, so the closing
# run and its rebuilds use this one.
NUM_CORES ?= 12
DESIGN_JSON ?= $(ROOT)/design.json
FLOW_BUILD ?= $(ROOT)/build/flow
PYTHON_EXE ?= python3
export PYTHON_EXE

# The platform at run time: the kit's, with the project's layer RC in place of its fitted setRC.tcl
PLATFORM_DIR = $(FLOW_BUILD)/platform/ihp-sg13g2
ORFS = TERM=xterm TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/base
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
export NUM_CORES DESIGN_JSON
STAMP = $(PYTHON_EXE) flow/stage_stamp.py

.PHONY: ci synth floorplan place cts route final eco eco-run ci-flow ci-checks ci-checks-bad check-floorplan check-floorplan-bad timing early clean-flow

.PHONY: platform
platform:
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(PLATFORM_DIR)
	ln -s $(FLOW_HOME)/platforms/ihp-sg13g2/* $(PLATFORM_DIR)/
	rm $(PLATFORM_DIR)/setRC.tcl
	cp $(ROOT)/flow/place/layer_rc.tcl $(PLATFORM_DIR)/setRC.tcl

# synthesis, cell count by unit and the outline derived from it
synth: platform
	$(STAMP) prepare synth $(FLOW_BUILD)
	$(ORFS) synth
	$(STAMP) record synth $(FLOW_BUILD)
	$(PYTHON_EXE) flow/synth/unit_cells.py $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/cells_by_unit.txt
	$(PYTHON_EXE) flow/synth/gate_groups.py $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/gate_groups.txt
	$(PYTHON_EXE) flow/floorplan/outline.py $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/outline.mk

floorplan: synth
	$(STAMP) prepare floorplan $(FLOW_BUILD)
	$(ORFS) floorplan
	$(STAMP) record floorplan $(FLOW_BUILD)

place: floorplan
	$(STAMP) prepare place $(FLOW_BUILD)
	$(ORFS) place
	$(STAMP) record place $(FLOW_BUILD)
	$(MAKE) timing

cts: place
	$(STAMP) prepare cts $(FLOW_BUILD)
	$(ORFS) cts
	$(STAMP) record cts $(FLOW_BUILD)

# the global route is a run of its own script, which make cannot date, so a kept stage skips it
route: cts
	$(STAMP) prepare route $(FLOW_BUILD)
	test -f $(RESULTS)/5_route.odb || { \
		$(ORFS) RUN_SCRIPT=$(ROOT)/flow/route/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run && \
		test -f $(RESULTS)/5_1_grt.odb && \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; }
	$(STAMP) record route $(FLOW_BUILD)

final: route
	$(STAMP) prepare final $(FLOW_BUILD)
	$(ORFS) finish
	$(STAMP) record final $(FLOW_BUILD)

# placed timing at the slow corner
timing:
	rm -f $(FLOW_BUILD)/placed_timing.txt
	for mode in tarboro_cfp_func flow; do \
		ODB=$(RESULTS)/3_place.odb SDC=$(ROOT)/constraints/$$mode.sdc REPORT=$(FLOW_BUILD)/placed_timing.txt \
			$(OPENROAD) flow/reports/placed_timing.tcl || exit 1; \
	done
	cat $(FLOW_BUILD)/placed_timing.txt

# what CI runs on every landing
ci:
	signoff run signoff/tarboro_cfp.toml --only lock,design,bench,mutants,coverage
	python3 -m pytest -q model/test_model.py
	$(MAKE) internal-checks internal-checks-bad
	$(MAKE) ci-flow
	$(MAKE) check-floorplan PLACED=3_3_place_gp.odb STAGE=global
	signoff run signoff/tarboro_cfp.toml --early $(RESULTS)/3_3_place_gp.odb

# the flow through global placement and its gates
ci-flow: floorplan
	$(STAMP) prepare place $(FLOW_BUILD)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) ci-checks

ci-checks:
	for mode in flow tarboro_cfp_func tarboro_cfp_shift; do \
		ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(ROOT)/constraints/$$mode.sdc \
			$(OPENROAD) flow/checks/constraints.tcl || exit 1; \
	done
	ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/checks/layout.tcl

PLACED ?= 3_place.odb
STAGE ?= detailed
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --results $(RESULTS) --config flow/config.mk \
		--outline $(FLOW_BUILD)/outline.mk --placed $(PLACED) --stage $(STAGE)

# the constraint gate must reject a misspelt port and an input left without a delay
ci-checks-bad:
	sed -e 's/bf_valid/bf_valid_typo/' -e '/res_ready\]$$/d' constraints/flow.sdc > $(FLOW_BUILD)/constraints_bad.sdc
	! ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(FLOW_BUILD)/constraints_bad.sdc $(OPENROAD) flow/checks/constraints.tcl

# the floorplan check must reject a scratch copy with a rotated SRAM
check-floorplan-bad:
	RESULTS_DIR=$(RESULTS) SCRATCH=$(FLOW_BUILD)/floorplan_bad $(OPENROAD) tests/cases/floorplan_bad/rotate_macro.tcl
	! $(PYTHON_EXE) scripts/check_floorplan.py --results $(FLOW_BUILD)/floorplan_bad --config flow/config.mk \
		--outline $(FLOW_BUILD)/outline.mk

early:
	signoff run signoff/tarboro_cfp.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# own sign-off scripts on the final database, each with a bad input that must fail
FINAL_DB ?= $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/eco/6_final.odb
FINAL_SPEF ?= $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/eco/6_eco_final.spef
# the same at each corner's RC, as sign-off times it
FINAL_SPEF_CORNER ?= $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/eco/6_eco_final_{corner}.spef
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
OWN = $(FLOW_BUILD)/own
.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

# chain order as the stitch step wrote it; a database stitched before it wrote one takes the order traced from
# its own SI pins
SCAN_ORDER ?= $(RESULTS)/scan_order.txt
SCAN_ORDER_SOURCE = $(if $(wildcard $(SCAN_ORDER)),--order $(SCAN_ORDER),--order-from $(FINAL_DB))

scan-shift:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/scan_shift.py $(FINAL_DB) $(SCAN_ORDER_SOURCE) --work $(OWN)/scan_shift \
		--report $(OWN)/scan_shift.txt

scan-shift-bad:
	mkdir -p $(OWN)
	! $(PYTHON_EXE) scripts/scan_shift.py $(FINAL_DB) $(SCAN_ORDER_SOURCE) --work $(OWN)/scan_shift_bad \
		--bad open --report $(OWN)/scan_shift_open.txt
	grep -q '^FAIL chain 3' $(OWN)/scan_shift_open.txt
	! $(PYTHON_EXE) scripts/scan_shift.py $(FINAL_DB) $(SCAN_ORDER_SOURCE) --work $(OWN)/scan_shift_bad \
		--bad capture --report $(OWN)/scan_shift_capture.txt
	grep -q '^FAIL chain 3' $(OWN)/scan_shift_capture.txt
	ODB=$(FINAL_DB) SCRATCH=$(OWN)/scan_shift_bad $(OPENROAD) tests/cases/scan_bad/swap_flops.tcl
	! $(PYTHON_EXE) scripts/scan_shift.py $(OWN)/scan_shift_bad/6_final_swap.v $(SCAN_ORDER_SOURCE) \
		--work $(OWN)/scan_shift_bad --report $(OWN)/scan_shift_swap.txt
	grep -q '^FAIL chain 3 on clk: .* bits back: 0 wrong, 0 unknown, .* flop values: [1-9]' $(OWN)/scan_shift_swap.txt

reset-xcheck:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/reset_xcheck.py $(SYNTH_NETLIST) --report $(OWN)/reset_xcheck_synth.txt
	$(PYTHON_EXE) scripts/reset_xcheck.py $(FINAL_DB) --report $(OWN)/reset_xcheck.txt

reset-xcheck-bad:
	mkdir -p $(OWN)
	! $(PYTHON_EXE) scripts/reset_xcheck.py $(FINAL_DB) --bad sync --report $(OWN)/reset_xcheck_sync.txt
	grep -q '^FAIL res_valid' $(OWN)/reset_xcheck_sync.txt
	! $(PYTHON_EXE) scripts/reset_xcheck.py $(SYNTH_NETLIST) --bad no-reset --report $(OWN)/reset_xcheck_no_reset.txt
	grep -q '^FAIL res_valid' $(OWN)/reset_xcheck_no_reset.txt

# utilization, clock insertion and skew, DC current density and the compliance report
OPENROAD_PY = openroad -exit -no_init -threads 4
.PHONY: utilization utilization-bad clock-skew clock-skew-bad current-density current-density-bad compliance compliance-bad compliance-record

utilization:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/utilization.py --floorplan $(RESULTS)/2_1_floorplan.odb --current $(FINAL_DB) \
		--report $(OWN)/utilization.txt

utilization-bad:
	RESULTS_DIR=$(RESULTS) SCRATCH=$(OWN)/utilization_bad $(OPENROAD_PY) tests/cases/physreports_bad/utilization.tcl
	! $(PYTHON_EXE) scripts/utilization.py --floorplan $(OWN)/utilization_bad/2_1_floorplan.odb \
		--current $(FINAL_DB) --report $(OWN)/utilization_bad.txt
	grep -q FAIL $(OWN)/utilization_bad.txt

clock-skew:
	mkdir -p $(OWN)
	ODB=$(FINAL_DB) SPEF=$(FINAL_SPEF_CORNER) SPEF_TYP=$(FINAL_SPEF) REPORT=$(OWN)/clock_skew.txt $(OPENROAD_PY) scripts/clock_skew.tcl

clock-skew-bad:
	ODB=$(FINAL_DB) SCRATCH=$(OWN)/clock_skew_bad $(OPENROAD_PY) tests/cases/physreports_bad/clock_skew.tcl
	! ODB=$(OWN)/clock_skew_bad/clock_skew_bad.odb REPORT=$(OWN)/clock_skew_bad.txt $(OPENROAD_PY) scripts/clock_skew.tcl
	grep -q FAIL $(OWN)/clock_skew_bad.txt

# sign-off's grid currents at the sustained workload, written by its IR check before the own checks run
SIGNOFF_IR ?= $(ROOT)/build/signoff/tarboro_cfp/ir
CURRENT_DENSITY = $(PYTHON_EXE) scripts/current_density.py --odb $(FINAL_DB) --threads 2

current-density:
	mkdir -p $(OWN)
	$(CURRENT_DENSITY) --ir $(SIGNOFF_IR) --spef $(subst {corner},slow,$(FINAL_SPEF_CORNER)) \
		--scratch $(OWN)/current_density --report $(OWN)/current_density.txt

current-density-bad:
	mkdir -p $(OWN)/current_density_bad
	LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef IR=$(SIGNOFF_IR) \
		SCRATCH=$(OWN)/current_density_bad $(OPENROAD_PY) tests/cases/physreports_bad/current_density.tcl
	! $(CURRENT_DENSITY) --ir $(SIGNOFF_IR) --no-margin --lef $(OWN)/current_density_bad/metal1_tenth.lef \
		--scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_tenth.txt
	grep -q '^FAIL: current density (VDD Metal1 at' $(OWN)/current_density_bad_tenth.txt
	! $(CURRENT_DENSITY) --ir $(SIGNOFF_IR) --no-margin --lef $(OWN)/current_density_bad/via1_tenth.lef \
		--scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_via1.txt
	grep -q '^FAIL: current density (VDD Via1 at' $(OWN)/current_density_bad_via1.txt
	! $(CURRENT_DENSITY) --ir $(SIGNOFF_IR) --no-margin --lef $(OWN)/current_density_bad/metal1_table.lef \
		--scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_table.txt
	grep -q '^FAIL could not be measured (ValueError: .*unparsed current density' $(OWN)/current_density_bad_table.txt
	! $(CURRENT_DENSITY) --ir $(OWN)/current_density_bad/ir --power $(SIGNOFF_IR)/../power/instances.tsv --no-margin \
		--scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_scaled.txt
	grep -q '^FAIL: current density (VDD Metal1 at' $(OWN)/current_density_bad_scaled.txt
	! $(CURRENT_DENSITY) --ir $(OWN)/current_density_bad/ir_via_high --power $(SIGNOFF_IR)/../power/instances.tsv \
		--no-margin --scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_via_high.txt
	grep -q '^FAIL: current density (.*VDD rails at' $(OWN)/current_density_bad_via_high.txt
	! $(CURRENT_DENSITY) --ir $(OWN)/current_density_bad/ir_via_lost --power $(SIGNOFF_IR)/../power/instances.tsv \
		--no-margin --scratch $(OWN)/current_density_bad/run --report $(OWN)/current_density_bad_via_lost.txt
	grep -q '^FAIL could not be measured (ValueError: VDD rail at' $(OWN)/current_density_bad_via_lost.txt

compliance:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/compliance.py --odb $(FINAL_DB) --report $(OWN)/compliance.rst

# the compliance report of the routed block, kept in runs/ for the hand-off
compliance-record: compliance
	{ echo ".. generated by scripts/compliance.py through make compliance-record, from $(notdir $(FINAL_DB)) at commit $$(git rev-parse --short HEAD)"; \
	  echo; cat $(OWN)/compliance.rst; } > runs/compliance.rst

compliance-bad:
	ODB=$(FINAL_DB) SCRATCH=$(OWN)/compliance_bad $(OPENROAD_PY) tests/cases/physreports_bad/compliance.tcl
	! $(PYTHON_EXE) scripts/compliance.py --odb $(OWN)/compliance_bad/compliance_bad.odb \
		--report $(OWN)/compliance_bad.rst
	grep -q FAIL $(OWN)/compliance_bad.rst

# power by group, clock part, register group and unit, from sign-off's power table on the final database
SIGNOFF_POWER ?= $(ROOT)/build/signoff/tarboro_cfp/power/instances.tsv
SIGNOFF_FIGURES ?= $(ROOT)/build/signoff/tarboro_cfp/report.json
POWER_REPORT ?= $(OWN)/power_breakdown.rst
POWER_BREAKDOWN = $(PYTHON_EXE) scripts/power_breakdown.py
POWER_BAD = $(OWN)/power_breakdown_bad
.PHONY: power-breakdown power-breakdown-bad power-compare

power-breakdown:
	mkdir -p $(dir $(POWER_REPORT))
	$(POWER_BREAKDOWN) --power $(SIGNOFF_POWER) --figures $(SIGNOFF_FIGURES) --odb $(FINAL_DB) \
		--report $(POWER_REPORT) --json $(basename $(POWER_REPORT)).json

power-breakdown-bad:
	mkdir -p $(POWER_BAD)
	openroad -python -no_splash -exit -threads 2 tests/cases/power_breakdown_bad/make_bad.py --power $(SIGNOFF_POWER) \
		--odb $(FINAL_DB) --scratch $(POWER_BAD)
	! $(POWER_BREAKDOWN) --power $(POWER_BAD)/missing.tsv --figures $(SIGNOFF_FIGURES) --odb $(FINAL_DB) \
		--report $(POWER_BAD)/missing.rst
	grep -q '^FAIL missing file: .*/missing.tsv$$' $(POWER_BAD)/missing.rst
	! $(POWER_BREAKDOWN) --power $(POWER_BAD)/unparsed.tsv --figures $(SIGNOFF_FIGURES) --odb $(FINAL_DB) \
		--report $(POWER_BAD)/unparsed.rst
	grep -q '^FAIL unparsed line of .*, line 2 (could not convert' $(POWER_BAD)/unparsed.rst
	! $(POWER_BREAKDOWN) --power $(POWER_BAD)/total.tsv --figures $(SIGNOFF_FIGURES) --odb $(FINAL_DB) \
		--report $(POWER_BAD)/total.rst
	grep -q '^FAIL clock network differs from sign-off.s clock_power_mw: ' $(POWER_BAD)/total.rst
	! $(POWER_BREAKDOWN) --power $(POWER_BAD)/unclassified.tsv --figures $(SIGNOFF_FIGURES) \
		--odb $(POWER_BAD)/unclassified.odb --report $(POWER_BAD)/unclassified.rst
	grep -q '^FAIL clock cells in no part of the clock network (1): spare_buffer_0 ' $(POWER_BAD)/unclassified.rst
	grep -h '^FAIL' $(POWER_BAD)/*.rst

# two breakdowns side by side, each the JSON that power-breakdown writes next to its report
POWER_BEFORE ?= $(OWN)/power_before.json
POWER_AFTER ?= $(basename $(POWER_REPORT)).json
power-compare:
	$(POWER_BREAKDOWN) --compare $(POWER_BEFORE) $(POWER_AFTER) --report $(OWN)/power_compare.rst \
		--title "Power before and after"

# the via-copy strip's own wire comparison, with an encoder that drops a point
.PHONY: strip-bad
strip-bad:
	mkdir -p $(OWN)/strip_bad
	! openroad -python -no_splash -exit tests/cases/strip_bad/drop_point.py --odb $(ECO_RESULTS)/6_trunk_filled.odb \
		--out $(OWN)/strip_bad/6_1_fill.odb > $(OWN)/strip_bad.txt 2>&1
	cat $(OWN)/strip_bad.txt
	grep -q '^FAIL: the wire of .* differs from its shapes once its copies are off' $(OWN)/strip_bad.txt

# bench runs with the checks that look inside the design, and the mutants that only they catch
INTERNAL_CHECKS ?= $(OWN)/internal_checks
.PHONY: internal-checks internal-checks-bad

internal-checks:
	status=0; start=$$(date +%s); \
	tb/internal_checks.sh $(INTERNAL_CHECKS)/lanes4 4 || status=1; \
	tb/internal_checks.sh $(INTERNAL_CHECKS)/lanes3 3 +test=resets '+test=reset_sweep +watchdog_us=40000' \
		+test=arm_line || status=1; \
	echo "internal checks $$(( $$(date +%s) - start )) s"; \
	exit $$status

# each mutant on a copy of rtl/, in the shortest run that the check's own message fails
internal_checks_bad = \
	rm -rf $(INTERNAL_CHECKS)/mutant_$(1) && mkdir -p $(INTERNAL_CHECKS)/mutant_$(1) && \
	cp -r rtl $(INTERNAL_CHECKS)/mutant_$(1)/rtl && \
	patch -s --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(INTERNAL_CHECKS)/mutant_$(1)/rtl \
		< tests/cases/internal_checks_bad/mutant_$(1).patch && \
	{ RTL=$(INTERNAL_CHECKS)/mutant_$(1)/rtl tb/internal_checks.sh $(INTERNAL_CHECKS)/mutant_$(1) 4 '$(2)' \
		> $(INTERNAL_CHECKS)/mutant_$(1).txt; test $$? = 1; } && \
	cat $(INTERNAL_CHECKS)/mutant_$(1).txt && \
	grep -q '^FAIL $(2): .* MISMATCH .*$(3)' $(INTERNAL_CHECKS)/mutant_$(1).txt

internal-checks-bad:
	$(call internal_checks_bad,3,+test=resets +seed=1,g_lane.2..u_lane.u_sums_ram.u_macro.u_sums_check: depth 0 read before its first write at pulse 3)
	$(call internal_checks_bad,30,+test=resets +seed=1,read before its first write at pulse 3)
	$(call internal_checks_bad,90,+test=resets +seed=1,lane clock open with the stream and the result port idle)
	$(call internal_checks_bad,108,+test=resets +seed=1,lane clock open with the stream and the result port idle)
	$(call internal_checks_bad,estimator_early,+test=resets +seed=1,estimator clock closed with 1 words in flight and no stall)
	$(call internal_checks_bad,estimator_idle,+test=resets +seed=1,estimator clock open with 0 words in flight)
	$(call internal_checks_bad,products_open,+test=resets +seed=1,g_lane.2..u_lane.u_products_clock_gate.u_cell.u_gate_check: lane clock open with the stream and the result port idle)
	$(call internal_checks_bad,readout_open,+test=resets +seed=1,read-out clock open outside the drain and the read-out)
	$(call internal_checks_bad,accumulator_open,+test=resets +seed=1,accumulator clock open 20 edges after the last estimator word)
	$(call internal_checks_bad,accumulator_unarmed,+test=resets +seed=1,u_accumulator.u_clock_gate.u_cell.u_gate_check: clock open with the perfusion unit.s clock shut)
	$(call internal_checks_bad,capture_open,+test=resets +seed=1,pixel capture clock open with no pixel read in the cycle before)
	$(call internal_checks_bad,entry_open,+test=resets +seed=1,result FIFO entry 5 clock open without a push to it)
	$(call internal_checks_bad,stray_gate,+test=resets +seed=1,u_stream_in.u_clock_gate.u_cell.u_gate_check: clock gate of no known unit)
	$(call internal_checks_bad,entry_ungated,+test=resets +seed=1,clock-gate checks bound: 16 lane. 1 estimator. 4 perfusion. 15 result FIFO entry. expected 16. 1. 4 and 16)

# clock-gate and register-group activity of the workload run, on this RTL and on an earlier commit's
ACTIVITY_DIR ?= $(OWN)/activity
ACTIVITY_BASE ?= cc8ef1c
.PHONY: activity
activity:
	rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)/base
	git archive $(ACTIVITY_BASE) rtl | tar -x -C $(ACTIVITY_DIR)/base
	ACTIVITY=1 RTL=$(ACTIVITY_DIR)/base/rtl tb/internal_checks.sh $(ACTIVITY_DIR)/before 4 +case=workload
	ACTIVITY=1 tb/internal_checks.sh $(ACTIVITY_DIR)/after 4 +case=workload
	$(PYTHON_EXE) scripts/activity_table.py --before $(ACTIVITY_DIR)/before/_case_workload.log \
		--after $(ACTIVITY_DIR)/after/_case_workload.log --before-name $(ACTIVITY_BASE) \
		--after-name "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with changes')" \
		> $(ACTIVITY_DIR)/activity.rst
	cat $(ACTIVITY_DIR)/activity.rst

# sign-off's power window against the first and last stream word of the workload run
POWER_WINDOW_DIR ?= $(OWN)/power_window
.PHONY: power-window power-window-bad
power-window:
	rm -rf $(POWER_WINDOW_DIR)
	WINDOW=1 tb/internal_checks.sh $(POWER_WINDOW_DIR) 4 +case=workload
	python3 scripts/power_window.py --log $(POWER_WINDOW_DIR)/_case_workload.log --config signoff/tarboro_cfp.toml

power-window-bad: power-window
	sed -e 's/^from_ns = .*/from_ns = 1000.0/' signoff/tarboro_cfp.toml > $(POWER_WINDOW_DIR)/early.toml
	! python3 scripts/power_window.py --log $(POWER_WINDOW_DIR)/_case_workload.log \
		--config $(POWER_WINDOW_DIR)/early.toml
	grep -v "STREAM WINDOW" $(POWER_WINDOW_DIR)/_case_workload.log > $(POWER_WINDOW_DIR)/no_window.log
	! python3 scripts/power_window.py --log $(POWER_WINDOW_DIR)/no_window.log --config signoff/tarboro_cfp.toml

# the whole level from a clean checkout: layout, sign-off and the project's own checks (outside CI)
OWN_CHECKS = scan-shift reset-xcheck utilization clock-skew current-density compliance internal-checks power-breakdown \
	power-window
OWN_BAD = scan-shift-bad reset-xcheck-bad utilization-bad clock-skew-bad current-density-bad compliance-bad \
	internal-checks-bad strip-bad power-breakdown-bad power-window-bad
.PHONY: signoff own-checks own-checks-bad
signoff: eco
	status=0; start=$$(date +%s); \
	signoff run signoff/tarboro_cfp.toml -j $(NUM_CORES) || status=1; \
	echo "signoff    run    $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt; \
	$(MAKE) -k own-checks own-checks-bad || status=1; \
	$(MAKE) views views-bad || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
own-checks-bad: $(OWN_BAD)

# Sign-off's power check on the routed database ahead of the ECO, where each power lever is judged: a copy of
# the configuration that names that database
POWER_TRIAL_DB ?= $(RESULTS)/6_final.odb
POWER_TRIAL ?= $(FLOW_BUILD)/power_trial
.PHONY: power-trial
power-trial:
	mkdir -p $(POWER_TRIAL)
	sed -e 's|^odb = .*|odb = "$(POWER_TRIAL_DB)"|' -e 's|^gds = .*|gds = "$(basename $(POWER_TRIAL_DB)).gds"|' \
		signoff/tarboro_cfp.toml > $(POWER_TRIAL)/tarboro_cfp_trial.toml
	grep -q '^odb = "$(POWER_TRIAL_DB)"' $(POWER_TRIAL)/tarboro_cfp_trial.toml
	signoff run $(POWER_TRIAL)/tarboro_cfp_trial.toml --only power --out $(POWER_TRIAL)/signoff -j 4

# picture of the routed block for the records
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/eco/6_final.gds --out runs/routed.png

# Metal5 usage per gcell after a first global route of the clock-tree database, at two threads
CONGESTION_DIR ?= $(FLOW_BUILD)/congestion
CONGESTION_PICTURE ?= $(CONGESTION_DIR)/metal5.png
.PHONY: congestion-picture
congestion-picture:
	mkdir -p $(CONGESTION_DIR)
	rm -f $(CONGESTION_DIR)/metal5.txt
	CONGESTION_TABLE=$(CONGESTION_DIR)/metal5.txt $(ORFS) NUM_CORES=2 WORK_HOME=$(CONGESTION_DIR) RESULTS_DIR=$(RESULTS) \
		RUN_SCRIPT=$(ROOT)/scripts/congestion_picture.tcl RUN_LOG_NAME_STEM=congestion_picture run
	$(PYTHON_EXE) scripts/congestion_picture.py --table $(CONGESTION_DIR)/metal5.txt --out $(CONGESTION_PICTURE)

# ECO on the routed block in a variant of its own, then that variant's final report and GDS
include $(ROOT)/flow/eco/eco.mk
include $(ROOT)/flow/views/views.mk
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/tarboro_cfp/eco
eco: final
	$(STAMP) prepare eco $(FLOW_BUILD)
	test -f $(ECO_RESULTS)/6_final.gds || $(MAKE) eco-run
	$(STAMP) record eco $(FLOW_BUILD)

# one session a round, each from the database of the round before; OpenSTA reads a script line by line as it
# runs, so the session runs a copy
eco-run: platform
	mkdir -p $(ECO_RESULTS)
	cp $(ROOT)/flow/eco/eco.tcl $(ECO_RESULTS)/eco.tcl
	set -e; for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
		if [ $$round = 1 ]; then from=$(RESULTS); odb=$(ECO_ODB); \
		else from=$(ECO_RESULTS); odb=6_eco_round$$((round - 1)).odb; fi; \
		ECO_FROM=$$from ECO_ODB=$$odb ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
			ECO_CLOCK_TARGET=$(ECO_CLOCK_TARGET) ECO_SKEW_GOAL=$(ECO_SKEW_GOAL) ECO_INSERTION_GOAL=$(ECO_INSERTION_GOAL) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAPTURE_MARGIN=$(ECO_CAPTURE_MARGIN) ECO_MARGINS="$(ECO_MARGINS)" ECO_SETUP_MARGINS="$(ECO_SETUP_MARGINS)" \
			ECO_RC_SCALE="$(ECO_RC_SCALE)" ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(ORFS) NUM_CORES=$(ECO_THREADS) \
			FLOW_VARIANT=eco RUN_SCRIPT=$(ECO_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco_round$$round run; \
	done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) eco-trunk

# the clock trunk routed again on Metal4-Metal5 (rule a) from the last round's database
.PHONY: eco-trunk
eco-trunk: platform
	flow/eco/trunk/run.sh $(ECO_RESULTS)/6_eco_routed.odb $(ECO_RESULTS)/6_trunk_routed.odb $(ECO_RESULTS) \
		$(FLOW_BUILD)/logs/ihp-sg13g2/tarboro_cfp/eco $(ECO_THREADS)
	$(MAKE) eco-finish

# tied drivers resized, antennas and fill on the trunk passes' database, then extraction, report and GDS
.PHONY: eco-finish
eco-finish: platform
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) TRUNK_ODB=6_trunk_routed.odb $(ORFS) NUM_CORES=$(ECO_THREADS) \
		FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco/trunk/finish.tcl RUN_LOG_NAME_STEM=6_trunk_finish run
	openroad -python -no_splash -exit flow/eco/trunk/strip.py --odb $(ECO_RESULTS)/6_trunk_filled.odb \
		--out $(ECO_RESULTS)/6_1_fill.odb
	ECO_RC_SCALE="$(ECO_RC_SCALE)" $(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco \
		RUN_SCRIPT=$(ROOT)/flow/eco/trunk/extract.tcl RUN_LOG_NAME_STEM=6_trunk_extract run
	$(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco do-6_report do-gds

# function fault bench, also sign-off's extra bench
FAULT_BENCH_DIR ?= $(ROOT)/build/fault_bench
FAULT_BENCH_TESTS = reset_command abandoned_readout stale_pixels clear_frame reset_release_command
FAULT_BENCH_RTL = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FAULT_BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAULT_BENCH_MODELS = $(foreach m,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))"),\
	$(FAULT_BENCH_KIT)/sg13g2_sram/verilog/$(m).v) \
	$(FAULT_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FAULT_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(FAULT_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
.PHONY: fault-bench

$(FAULT_BENCH_DIR)/tarboro_cfp_faults_tb: $(FAULT_BENCH_RTL) tb/tarboro_cfp_faults_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set (the SRAM and cell models come from the kit)"; exit 1; }
	@mkdir -p $(FAULT_BENCH_DIR)
	@echo "verilator --binary --timing: fault bench into $(FAULT_BENCH_DIR)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(FAULT_BENCH_DIR)/obj --top-module tarboro_cfp_faults_tb \
		-j 4 -o $@ $(FAULT_BENCH_RTL) tb/tarboro_cfp_faults_tb.sv $(addprefix -v ,$(FAULT_BENCH_MODELS)) \
		> $(FAULT_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(FAULT_BENCH_DIR)/build.log; exit 1; }

fault-bench: $(FAULT_BENCH_DIR)/tarboro_cfp_faults_tb
	@cd $(ROOT) && status=0; for t in $(FAULT_BENCH_TESTS); do \
		start=$$(date +%s%N); \
		$(FAULT_BENCH_DIR)/tarboro_cfp_faults_tb +test=$$t +period_ns=8.333 > $(FAULT_BENCH_DIR)/$$t.log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $(FAULT_BENCH_DIR)/$$t.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "PASS +test=$$t ($$ms ms)"; \
		else echo "FAIL +test=$$t ($$ms ms): $$last, see $(FAULT_BENCH_DIR)/$$t.log"; status=1; fi; \
	done; exit $$status

# each fault planted again in a copy of the RTL must fail its own run
FAULT_BAD_DIR ?= $(ROOT)/build/fault_bench_bad
.PHONY: fault-bench-bad
fault-bench-bad:
	for test in $(FAULT_BENCH_TESTS); do \
		rm -rf $(FAULT_BAD_DIR)/$$test && mkdir -p $(FAULT_BAD_DIR)/$$test && cp -r rtl $(FAULT_BAD_DIR)/$$test/rtl && \
		patch -s --fuzz=0 --no-backup-if-mismatch -p1 -d $(FAULT_BAD_DIR)/$$test \
			< tests/cases/fault_bench_bad/$$test.patch || exit 1; \
		$(MAKE) -s fault-bench FAULT_BENCH_DIR=$(FAULT_BAD_DIR)/$$test/build FAULT_BENCH_TESTS=$$test \
			FAULT_BENCH_RTL="$$(echo $(FAULT_BENCH_RTL) | sed "s|rtl/|$(FAULT_BAD_DIR)/$$test/rtl/|g")" \
			> $(FAULT_BAD_DIR)/$$test.txt 2>&1; \
		cat $(FAULT_BAD_DIR)/$$test.txt; \
		grep -q "^FAIL +test=$$test" $(FAULT_BAD_DIR)/$$test.txt || exit 1; \
	done
