FLOW_BUILD := build/flow
FLOW_THREADS := 4
FLOW_MODES := func shift capture
FLOW_SRAM_SLOW_LIBS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/drfe/base

# Every stage reruns only when the content of one of its inputs changes: its stamp keeps its date otherwise.
FLOW_STAMP = $(PYTHON) scripts/flow_stamp.py --setting threads=$(FLOW_THREADS)
FLOW_LOG = $(FLOW_BUILD)/logs
FLOW_ENV = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(abspath constraints/func.sdc)

# $(1) stage, $(2) script, $(3) further settings; elapsed times go to logs/times.txt
define flow_openroad
	@mkdir -p $(FLOW_LOG)
	$(FLOW_ENV) $(3) /usr/bin/time -f "$(1) %e s" -a -o $(FLOW_LOG)/times.txt \
	  openroad -no_init -exit $(2) > $(FLOW_LOG)/$(1).log 2>&1 || (tail -30 $(FLOW_LOG)/$(1).log; exit 1)
endef

.PHONY: synth floorplan pins scan pdn global_place stitch place timing check-floorplan flow-early flow-ci FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pins: $(FLOW_BUILD)/2_pins.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
global_place: $(FLOW_BUILD)/3_global.odb
stitch: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/3_place.odb
timing: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/reports/timing_$(mode).rpt)

# SYNTHESIS
# ORFS synthesis only. The platform bars the scan clock gate, so the list is given again without it.
$(FLOW_BUILD)/1_synth.stamp: FORCE
	@$(FLOW_STAMP) $@ $(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	@mkdir -p $(FLOW_LOG)
	/usr/bin/time -f "synth %e s" -a -o $(FLOW_LOG)/times.txt \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	  do-yosys-canonicalize do-yosys > $(FLOW_LOG)/synth.log 2>&1 || (tail -30 $(FLOW_LOG)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN, PINS, SCAN REPLACEMENT AND GRID
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(call flow_openroad,floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/2_pins.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/2_floorplan.odb flow/pins.tcl flow/libraries.tcl

$(FLOW_BUILD)/2_pins.odb: $(FLOW_BUILD)/2_pins.stamp
	$(call flow_openroad,pins,flow/pins.tcl)

$(FLOW_BUILD)/2_scan.stamp: $(FLOW_BUILD)/2_pins.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/2_pins.odb flow/scan.tcl flow/libraries.tcl

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.stamp
	$(call flow_openroad,scan,flow/scan.tcl)

$(FLOW_BUILD)/2_pdn.stamp: $(FLOW_BUILD)/2_scan.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/2_scan.odb flow/pdn.tcl flow/libraries.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.stamp
	$(call flow_openroad,pdn,flow/pdn.tcl)

# PLACEMENT AND CHAINS
$(FLOW_BUILD)/3_global.stamp: $(FLOW_BUILD)/2_pdn.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/2_pdn.odb flow/global_place.tcl flow/timing.tcl flow/libraries.tcl \
	  constraints/func.sdc

$(FLOW_BUILD)/3_global.odb: $(FLOW_BUILD)/3_global.stamp
	$(call flow_openroad,global_place,flow/global_place.tcl)

$(FLOW_BUILD)/3_scan.stamp: $(FLOW_BUILD)/3_global.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/3_global.odb flow/stitch.tcl flow/timing.tcl flow/libraries.tcl \
	  constraints/func.sdc

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.stamp
	$(call flow_openroad,stitch,flow/stitch.tcl)

$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/3_scan.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/3_scan.odb flow/place.tcl flow/timing.tcl flow/libraries.tcl \
	  constraints/func.sdc

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp
	$(call flow_openroad,place,flow/place.tcl)

# TIMING AT THE SLOW CORNER, ONE SESSION A MODE
.PRECIOUS: $(FLOW_BUILD)/reports/timing_%.stamp
$(FLOW_BUILD)/reports/timing_%.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/3_place.odb flow/report_timing.tcl flow/libraries.tcl constraints/$*.sdc

$(FLOW_BUILD)/reports/timing_%.rpt: $(FLOW_BUILD)/reports/timing_%.stamp
	$(call flow_openroad,timing_$*,flow/report_timing.tcl,MODE=$* MODE_SDC=$(abspath constraints/$*.sdc) FLOW_CORNERS=slow)
	@grep '^TIMING' $(FLOW_LOG)/timing_$*.log

# FLOORPLAN AND SCAN CHECK
# The check must also fail on a copy of the placed design that a test case has damaged in four places.
check-floorplan: $(FLOW_BUILD)/3_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)
	@mkdir -p $(FLOW_BUILD)/bad
	cp $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/bad/
	$(FLOW_ENV) BAD_BUILD=$(abspath $(FLOW_BUILD)/bad) openroad -no_init -exit tests/cases/floorplan_bad.tcl \
	  > $(FLOW_LOG)/floorplan_bad.log 2>&1
	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/bad > $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "is not upright" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "adc_valid is not on the upper half of the west edge" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "SCE is not on scan_en" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "chain 5 " $(FLOW_LOG)/check_floorplan_bad.log
	@echo "The floorplan check fails on tests/cases/floorplan_bad.tcl as it should"

# The placed design against the locked limits, in every mode (constraints, exceptions and ports)
flow-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early

flow-ci: check-floorplan flow-early
