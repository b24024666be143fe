# Silicate-MVBF build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK := $(ROOT)/build/flow
VARIANT ?= base
RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

# Flow settings that the platform would overwrite, and the machine share.
# DFFHQx4 has no scan twin, flops stay LVT, and the LVT SDFH flops stay free
# so that repair can size the scan flops that replace the plain ones. The
# stock metrics report took over ten minutes at the clock tree, and the
# project's own reports give the figures, so it is skipped.
NUM_CORES := 4
# Detailed routing is most of the run, so it gets more threads of its own:
# run 9's router took 3 h 12 min on 8 threads with a peak of 29.9 GB, so it
# runs on 14 of the machine's 15 cores, alone (run 10: 2 h 34 min on 12).
ROUTE_CORES := 14
# Global placement took 21.6 of CI's 36 minutes on 4 threads. On 12 it took
# 20.2 minutes in run 11, since its timing repair runs on one thread.
GPLACE_CORES := 12
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDF*_ASAP7_75t_SL ICG* DFFHQx4_* DFF*_ASAP7_75t_SL
# The flow's own step targets carry no order between them, so they run one
# at a time even when make runs in parallel (make ci).
ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(RTL)" SET_RC_TCL=$(ROOT)/flow/set_rc.tcl \
    SKIP_REPORT_METRICS=1

RESULTS := $(FLOW_WORK)/results/asap7/mvbf/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/mvbf/$(VARIANT)
STAMPS := $(FLOW_WORK)/stamps/$(VARIANT)
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# Each stage is keyed by the content of its inputs and the key of the stage
# before it, so a stage is redone exactly when something it reads changed.
comma := ,
stage_key = $(shell cd $(ROOT) && sh scripts/stage_key.sh '$(1)' '$(2)' $(3))
SYNTH_KEY := $(call stage_key,$(NUM_CORES) $(DONT_USE),design$(comma)synthesis,$(RTL))
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),floorplan,flow/set_rc.tcl flow/mvbf_flow.sdc flow/mvbf_func.sdc flow/floorplan.tcl flow/zones.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl)
GPLACE_KEY := $(call stage_key,$(FLOORPLAN_KEY) $(GPLACE_CORES),placement,flow/gate_split.tcl flow/scan_stitch.tcl flow/supplies.tcl)
PLACE_KEY := $(call stage_key,$(GPLACE_KEY),placement,flow/place_repair.tcl)
CTS_KEY := $(call stage_key,$(PLACE_KEY),clock tree,flow/pre_cts.tcl flow/post_cts.tcl flow/balance.tcl flow/leaf_split.tcl flow/pre_grt.tcl flow/stage_slack.tcl)
GRT_KEY := $(call stage_key,$(CTS_KEY),routing,flow/pre_grt.tcl flow/post_grt.tcl)
ROUTE_KEY := $(call stage_key,$(GRT_KEY) $(ROUTE_CORES),routing,)
# Hold target of the ECO over SS and FF, and the setup slack that its
# buffers must leave, both in ps
ECO_HOLD_MARGIN ?= 0
ECO_SETUP_MARGIN ?= 5
# ECO rounds, each repair routed and extracted before the next
ECO_ROUNDS ?= 3
ECO_KEY := $(call stage_key,$(ROUTE_KEY) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS),routing,flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/hold_nets.tcl)
FINAL_KEY := $(call stage_key,$(ECO_KEY),finishing,)

# A stage clears its own stamp and those of every stage after it.
STAGES := synth floorplan gplace place cts grt route eco final
define restart
	mkdir -p $(STAMPS)
	cd $(STAMPS) && rm -f $(foreach s,$(wordlist $(1),9,$(STAGES)),$(s)-*)
endef

.PHONY: synth floorplan gplace place cts grt route eco final ci-place early check-floorplan test-check-floorplan report-place image clock-image clean-flow

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
gplace: $(STAMPS)/gplace-$(GPLACE_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	$(call restart,1)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	$(call restart,2)
	cp flow/mvbf_flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/gplace-$(GPLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(call restart,3)
	$(ORFS) NUM_CORES=$(GPLACE_CORES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Timing repair after detailed placement, whose result the clock tree
# starts from.
$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/gplace-$(GPLACE_KEY)
	$(call restart,4)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	$(call restart,5)
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt-$(GRT_KEY): $(STAMPS)/cts-$(CTS_KEY)
	$(call restart,6)
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/grt-$(GRT_KEY)
	$(call restart,7)
	rm -f $(RESULTS)/5_route_drt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing ECO on the routed database, in rounds (flow/eco_rounds.sh): each
# extracts and times the database before it in a session of its own
# (flow/eco_extract.tcl), repairs it (flow/eco.tcl; a Vt swap alone needs no
# routing) and routes the new and changed nets in a session of their own,
# with every other net held as it is (flow/eco_route.tcl). The first starts
# from the router's own result, kept as 5_route_drt.odb.
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	$(call restart,8)
	test -f $(RESULTS)/5_route_drt.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) THREADS=$(ROUTE_CORES) ECO_ROUNDS=$(ECO_ROUNDS) \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    MVBF_FLOW_SDC=$(ROOT)/flow/mvbf_flow.sdc MVBF_FUNC_SDC=$(ROOT)/flow/mvbf_func.sdc \
	    DONT_USE_CELLS="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    sh flow/eco_rounds.sh
	touch $@

# metal fill, final report with extraction, netlist and GDS
$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/eco-$(ECO_KEY)
	$(call restart,9)
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# CI: the flow through global placement and its checks
SLOW_LIBS := $(filter-out %FAKE.lib,$(wildcard $(foreach vt,LVT SLVT,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out %fakeram7_64x256.lib %fakeram_256x64.lib,$(SLOW_LIBS))) \
    $(filter %fakeram7_64x256.lib %fakeram_256x64.lib,$(SLOW_LIBS))
PLACED ?= $(RESULTS)/3_place.odb

CHECK_PLACE = LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    MVBF_FUNC_SDC=$(ROOT)/flow/mvbf_func.sdc $(OPENROAD) scripts/check_place.tcl

ci-place: gplace
	PLACED_ODB=$(RESULTS)/2_floorplan.odb SDC= GRID=1 $(CHECK_PLACE)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SDC=flow/mvbf_flow.sdc GRID=0 $(CHECK_PLACE)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SDC=flow/mvbf_func.sdc GRID=0 $(CHECK_PLACE)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SDC=flow/mvbf_shift.sdc GRID=0 $(CHECK_PLACE)
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb LEGAL=0

early: gplace
	signoff run signoff/mvbf.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb \
	    --out build/flow/signoff-early

LEGAL ?= 1

check-floorplan:
	PLACED_ODB=$(PLACED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SETTINGS=flow/config.mk LEGAL=$(LEGAL) \
	    $(OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan:
	LEGAL=$(LEGAL) sh scripts/test_check_floorplan.sh $(PLACED) $(RESULTS)/2_floorplan.odb

# timing by unit, the exchange and the angle unit at placement
report-place:
	PLACED_ODB=$(PLACED) SDC=flow/mvbf_func.sdc LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MVBF_FUNC_SDC=$(ROOT)/flow/mvbf_func.sdc \
	    $(OPENROAD) scripts/report_place.tcl | tee $(REPORTS)/place_by_unit.rpt

# placement picture under a virtual display
image:
	ODB=$(PLACED) IMAGE=$(IMAGE) xvfb-run -a openroad -no_init -gui scripts/layout_image.tcl
	convert $(IMAGE) -resize 1600x -colors 32 PNG8:$(IMAGE)

IMAGE ?= runs/mvbf_place.png

# clock tree picture of the clock tree stage's database
clock-image:
	ODB=$(RESULTS)/4_cts.odb IMAGE=$(CLOCK_IMAGE) xvfb-run -a openroad -no_init -gui scripts/clock_image.tcl
	convert $(CLOCK_IMAGE) -resize 1600x -colors 32 PNG8:$(CLOCK_IMAGE)

CLOCK_IMAGE ?= runs/clock_tree.png

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/mvbf/$(VARIANT) $(FLOW_WORK)/logs/asap7/mvbf/$(VARIANT) \
	    $(FLOW_WORK)/reports/asap7/mvbf/$(VARIANT) $(FLOW_WORK)/objects/asap7/mvbf/$(VARIANT) $(STAMPS)

# CI: the function checks by signoff and the four-state check beside
# synthesis, then the flow through global placement with its checks and the
# early sign-off run on the placed database
.PHONY: ci ci-function ci-rtl
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-rtl synth
	$(MAKE) --no-print-directory -j 2 ci-place early

ci-rtl: xcheck test-xcheck

ci-function:
	signoff lock
	signoff run signoff/mvbf.toml -j 12 --only lock,design,bench,coverage,mutants --out build/ci/function

# gate-level scan shift through every chain, and the bad netlists it must fail
NETLIST ?= $(RESULTS)/6_final.v
.PHONY: scan-shift test-scan-shift xcheck test-xcheck test-bench-faults

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --work build/scan-shift/netlist \
	    --platform $(FLOW_HOME)/platforms/asap7

test-scan-shift:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 sh scripts/test_scan_shift.sh $(NETLIST) build/scan-shift/cases

# four-state RTL simulation: no control output unknown after reset
xcheck:
	sh scripts/xcheck.sh build/xcheck/rtl

test-xcheck:
	sh scripts/test_xcheck.sh build/xcheck/cases

# formal proofs of the mutants that the sign-off mutant check leaves alive,
# and the bad mutants that each proof must fail
.PHONY: mutant-proofs test-mutant-proofs
mutant-proofs:
	sh scripts/mutant_proofs.sh build/formal/mutants

test-mutant-proofs:
	sh scripts/mutant_proofs.sh --bad build/formal/mutant-cases

# planted faults that the bench must catch
test-bench-faults:
	JOBS=$(NUM_CORES) sh scripts/test_bench_faults.sh build/bench-faults

# feed points of the drop analysis, where the chip's M8 straps cross the
# block's M7 straps; the grid is complete from the floorplan on
.PHONY: power-sources test-power-sources
power-sources: floorplan
	ODB=$(RESULTS)/2_floorplan.odb OUTPUT=signoff/mvbf.power.toml $(OPENROAD) scripts/power_sources.tcl

# The generator must pass the grid and fail each bad grid in
# tests/cases/power_sources_*, with the message that the case expects.
POWER_WORK := $(FLOW_WORK)/power_sources
test-power-sources: floorplan
	mkdir -p $(POWER_WORK)
	ODB=$(RESULTS)/2_floorplan.odb OUTPUT=$(POWER_WORK)/good.toml $(OPENROAD) scripts/power_sources.tcl > $(POWER_WORK)/good.log
	for case in tests/cases/power_sources_*.tcl; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    GOOD_ODB=$(RESULTS)/2_floorplan.odb BAD_ODB=$(POWER_WORK)/bad.odb $(OPENROAD) $$case > $(POWER_WORK)/edit.log || exit 1; \
	    if ODB=$(POWER_WORK)/bad.odb OUTPUT=$(POWER_WORK)/bad.toml $(OPENROAD) scripts/power_sources.tcl > $(POWER_WORK)/bad.log; then \
	        echo "$$case: the generator passed it"; exit 1; \
	    fi; \
	    grep -qF "FAIL $$expect" $(POWER_WORK)/bad.log || { echo "$$case: failed without '$$expect'"; exit 1; }; \
	    echo "$$case: fails as expected"; \
	done

# hand-off views besides the GDS, each timing view in a session of its own
HANDOFF_DIR ?= $(FLOW_WORK)/handoff/$(VARIANT)
FINAL_ODB ?= $(RESULTS)/6_final.odb
HANDOFF := FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: handoff
handoff: final
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF) CORNER=SS LIBS="$(SLOW_LIBS)" SDC=flow/mvbf_func.sdc $(OPENROAD) scripts/handoff_timing.tcl
	$(HANDOFF) CORNER=FF LIBS="$(FAST_LIBS)" SDC=flow/mvbf_func.sdc $(OPENROAD) scripts/handoff_timing.tcl
	$(HANDOFF) LIBS="$(SLOW_LIBS)" SPEF=$(HANDOFF_DIR)/mvbf_SS.spef MODE=func SDC=flow/mvbf_func.sdc \
	    $(OPENROAD) scripts/handoff_sdc.tcl
	$(HANDOFF) LIBS="$(SLOW_LIBS)" SPEF=$(HANDOFF_DIR)/mvbf_SS.spef MODE=shift SDC=flow/mvbf_shift.sdc \
	    $(OPENROAD) scripts/handoff_sdc.tcl
	$(HANDOFF) $(OPENROAD) scripts/handoff.tcl
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/mvbf.gds

# the hand-off views read back as chip integration reads them, against the
# final database and the sign-off run's port timing, and the bad views that
# the read-back must fail
READBACK = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_ODB=$(FINAL_ODB) LIBS="$(SLOW_LIBS)" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIGNOFF_DIR=build/signoff/mvbf \
    POWER_SOURCES=signoff/mvbf.power.toml WORK=$(FLOW_WORK)/handoff_readback
.PHONY: handoff-readback test-handoff-readback
handoff-readback:
	$(READBACK) $(OPENROAD) scripts/handoff_readback.tcl

test-handoff-readback:
	$(READBACK) sh scripts/test_handoff_readback.sh

# layout targets that the sign-off command does not judge: utilization, SLVT
# share, clock skew and insertion, the exchange's slack and wire share, and
# clock slew where an SDC limits it
LAYOUT ?= $(RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(HANDOFF_DIR)/mvbf_SS.spef
# core_clk's insertion limit is the specification's 400 ps, set by the time
# the clock takes to cross the block (Clock tree), not the derived 300 ps.
REPORT_LAYOUT = INSERTION_MAX_PS_core_clk=400 ODB=$(LAYOUT) SDC=flow/mvbf_func.sdc MODE_SDCS="flow/mvbf_func.sdc flow/mvbf_shift.sdc" \
    SPEF_SLOW=$(LAYOUT_SPEF) SPEF_FAST=$(LAYOUT_SPEF) LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MVBF_FUNC_SDC=$(ROOT)/flow/mvbf_func.sdc

.PHONY: report-layout test-report-layout
report-layout:
	mkdir -p $(REPORTS)
	$(REPORT_LAYOUT) $(OPENROAD) scripts/report_layout.tcl > $(REPORTS)/layout.rpt; \
	    status=$$?; cat $(REPORTS)/layout.rpt; exit $$status

test-report-layout:
	$(REPORT_LAYOUT) TMPDIR=$(FLOW_WORK) sh scripts/test_report_layout.sh $(LAYOUT)

# the exchange paths between bank pairs, with their wire share
REPORT_EXCHANGE = ODB=$(LAYOUT) SPEF=$(LAYOUT_SPEF) SDC=flow/mvbf_func.sdc LIBS="$(SLOW_LIBS)"
.PHONY: report-exchange test-report-exchange
report-exchange:
	mkdir -p $(REPORTS)
	$(REPORT_EXCHANGE) $(OPENROAD) scripts/report_exchange.tcl > $(REPORTS)/exchange.rpt; \
	    status=$$?; cat $(REPORTS)/exchange.rpt; exit $$status

test-report-exchange:
	mkdir -p $(REPORTS)
	env $$(grep -v '^#' tests/cases/exchange_margin.env) $(REPORT_EXCHANGE) $(OPENROAD) \
	    scripts/report_exchange.tcl > $(REPORTS)/exchange_margin.log; \
	    if [ $$? -eq 0 ]; then echo "exchange_margin passed the report"; exit 1; fi; \
	    grep -F "FAIL $$(sed -n 's/^# expect: //p' tests/cases/exchange_margin.env)" $(REPORTS)/exchange_margin.log

# the shapes that the ECO's routing holds, against the wires they stand for,
# and the bad DEFs that the check must fail
.PHONY: check-hold-nets test-hold-nets
check-hold-nets:
	ODB=$(LAYOUT) WORK=$(FLOW_WORK)/hold-nets $(OPENROAD) scripts/check_hold_nets.tcl

test-hold-nets:
	sh scripts/test_hold_nets.sh $(LAYOUT)

# The whole sign-off: the flow to GDS, the hand-off views, every check of the
# sign-off command in both modes at SS and FF, and the project's own scripts
# with the bad inputs that each must fail. The sign-off command runs beside
# the hand-off views and the project's scripts to save time, since it reads
# none of them. Every part runs, and the target fails
# if any part failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS := report-layout test-report-layout report-exchange test-report-exchange scan-shift \
    test-scan-shift xcheck test-xcheck test-bench-faults test-power-sources test-handoff-readback \
    mutant-proofs test-mutant-proofs check-hold-nets test-hold-nets

# The project's own checks run CHECK_JOBS at a time, each into a log of its
# own, which is printed in the list's order once all have ended. Run one
# after the other, with the hand-off views ahead of them, they took an hour
# of run 14's make signoff, beside a sign-off run of half an hour. Each
# uses a work folder of its own.
CHECK_JOBS ?= 4
CHECKS_WORK := $(FLOW_WORK)/checks
.PHONY: own-checks
own-checks:
	rm -rf $(CHECKS_WORK); mkdir -p $(CHECKS_WORK); \
	printf '%s\n' $(OWN_CHECKS) | xargs -P $(CHECK_JOBS) -I{} sh -c \
	    '$(MAKE) --no-print-directory {} > $(CHECKS_WORK)/{}.log 2>&1; echo "{} $$?" >> $(CHECKS_WORK)/status'; \
	status=0; \
	for check in $(OWN_CHECKS); do \
	    cat $(CHECKS_WORK)/$$check.log; \
	    grep -qx "$$check 0" $(CHECKS_WORK)/status || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/mvbf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(FLOW_WORK)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$run || { echo "make signoff: the sign-off run failed"; status=1; }; \
	$(MAKE) --no-print-directory handoff-readback || { echo "make signoff: handoff-readback failed"; status=1; }; \
	cat $(FLOW_WORK)/signoff.log; \
	exit $$status
