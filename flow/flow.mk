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
FLOW_SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
$(FLOW_BUILD)/1_synth.stamp: FORCE
	@$(FLOW_STAMP) $@ $(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl flow/abc.script

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	@mkdir -p $(FLOW_LOG)
	/usr/bin/time -f "synth %e s" -a -o $(FLOW_LOG)/times.txt \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" \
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
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/3_scan.odb flow/place.tcl flow/timing.tcl flow/libraries.tcl flow/repair.tcl \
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
# The check must also fail on a copy of the design that two test cases have damaged in five places.
check-floorplan: $(FLOW_BUILD)/3_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)
	@mkdir -p $(FLOW_BUILD)/bad
	$(FLOW_ENV) BAD_BUILD=$(abspath $(FLOW_BUILD)/bad) openroad -no_init -exit tests/cases/floorplan_bad_outline.tcl \
	  > $(FLOW_LOG)/floorplan_bad_outline.log 2>&1
	$(FLOW_ENV) BAD_BUILD=$(abspath $(FLOW_BUILD)/bad) openroad -no_init -exit tests/cases/floorplan_bad.tcl \
	  > $(FLOW_LOG)/floorplan_bad.log 2>&1
	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/bad > $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "has its pins facing south, not north" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "adc_valid is not on the upper half of the west edge" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "SCE is not on scan_en" $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "chain 5 " $(FLOW_LOG)/check_floorplan_bad.log
	grep -q "die area .* outside the outline of the RTL freeze" $(FLOW_LOG)/check_floorplan_bad.log
	@echo "The floorplan check fails on tests/cases/floorplan_bad.tcl as it should"

# The placed design against the locked limits, in every mode (constraints, exceptions and ports)
flow-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early

flow-ci: check-floorplan flow-early

# CLOCK TREE, ROUTING AND FINISHING
# These stages run on more threads than the earlier ones, and their stamps carry their own thread count.
FLOW_LATE_THREADS := 12
FLOW_LATE_STAMP = $(PYTHON) scripts/flow_stamp.py --setting threads=$(FLOW_LATE_THREADS)
# FLOW_LATE_CPUS picks the cores (a list for taskset) where another run holds the first ones.
FLOW_LATE_CPUS ?= 0-$(shell expr $(FLOW_LATE_THREADS) - 1)
FLOW_LATE = FLOW_THREADS=$(FLOW_LATE_THREADS) taskset -c $(FLOW_LATE_CPUS)
FLOW_SRAM_GDS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: cts global_route route clock_eco skew_eco eco eco_shift eco_setup eco_antenna final gds
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/5_route.odb
clock_eco: $(FLOW_BUILD)/5_clock.odb
skew_eco: $(FLOW_BUILD)/5_skew.odb
eco: $(FLOW_BUILD)/5_eco.odb
eco_shift: $(FLOW_BUILD)/5_eco_shift.odb
eco_setup: $(FLOW_BUILD)/5_eco_setup.odb
eco_antenna: $(FLOW_BUILD)/5_eco_antenna.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_1_tree.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/clock_report.tcl flow/clock_edit.tcl \
	  flow/timing.tcl flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/4_1_tree.stamp
	$(call flow_openroad,cts,flow/cts.tcl,$(FLOW_LATE))

$(FLOW_BUILD)/4_2_repair.stamp: $(FLOW_BUILD)/4_1_tree.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/4_1_tree.odb flow/cts_repair.tcl flow/repair.tcl flow/clock_report.tcl flow/timing.tcl \
	  flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_2_repair.stamp
	$(call flow_openroad,cts_repair,flow/cts_repair.tcl,$(FLOW_LATE))

# Hold in shift mode, in a session that reads the shift constraints
$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/4_2_repair.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/4_2_repair.odb flow/cts_shift.tcl flow/clock_edit.tcl flow/timing.tcl \
	  flow/libraries.tcl constraints/shift.sdc

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp
	$(call flow_openroad,cts_shift,flow/cts_shift.tcl,FLOW_SDC=$(abspath constraints/shift.sdc) $(FLOW_LATE))

$(FLOW_BUILD)/5_grt.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/clock_report.tcl flow/timing.tcl \
	  flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/5_grt.stamp
	$(call flow_openroad,global_route,flow/global_route.tcl,$(FLOW_LATE))

$(FLOW_BUILD)/5_route.stamp: $(FLOW_BUILD)/5_grt.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_grt.odb flow/route.tcl flow/routing.tcl flow/timing.tcl \
	  flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.stamp
	$(call flow_openroad,route,flow/route.tcl,$(FLOW_LATE))

# Timing repair on the routed database, with parasitics extracted in a session of their own
$(FLOW_BUILD)/5_route_spef.stamp: $(FLOW_BUILD)/5_route.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_route.odb flow/extract.tcl flow/libraries.tcl

$(FLOW_BUILD)/5_route.spef: $(FLOW_BUILD)/5_route_spef.stamp
	$(call flow_openroad,extract_route,flow/extract.tcl,STAGE=5_route $(FLOW_LATE))

# Clock skew on the routed database, routed and extracted again before the timing repair
$(FLOW_BUILD)/5_clock.stamp: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef flow/clock_eco.tcl flow/routing.tcl \
	  flow/eco_route.tcl flow/clock_report.tcl flow/clock_edit.tcl flow/clock_skew.tcl flow/timing.tcl flow/libraries.tcl \
	  constraints/func.sdc

$(FLOW_BUILD)/5_clock.odb: $(FLOW_BUILD)/5_clock.stamp
	$(call flow_openroad,clock_eco,flow/clock_eco.tcl,$(FLOW_LATE))

$(FLOW_BUILD)/5_clock_spef.stamp: $(FLOW_BUILD)/5_clock.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_clock.odb flow/extract.tcl flow/libraries.tcl

$(FLOW_BUILD)/5_clock.spef: $(FLOW_BUILD)/5_clock_spef.stamp
	$(call flow_openroad,extract_clock,flow/extract.tcl,STAGE=5_clock $(FLOW_LATE))

# A second round of the same balancing on the first round's routed and extracted edits
$(FLOW_BUILD)/5_skew.stamp: $(FLOW_BUILD)/5_clock.odb $(FLOW_BUILD)/5_clock.spef FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_clock.odb $(FLOW_BUILD)/5_clock.spef flow/skew_eco.tcl flow/routing.tcl \
	  flow/eco_route.tcl flow/clock_report.tcl flow/clock_edit.tcl flow/clock_skew.tcl flow/timing.tcl flow/libraries.tcl \
	  constraints/func.sdc

$(FLOW_BUILD)/5_skew.odb: $(FLOW_BUILD)/5_skew.stamp
	$(call flow_openroad,skew_eco,flow/skew_eco.tcl,$(FLOW_LATE))

$(FLOW_BUILD)/5_skew_spef.stamp: $(FLOW_BUILD)/5_skew.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_skew.odb flow/extract.tcl flow/libraries.tcl

$(FLOW_BUILD)/5_skew.spef: $(FLOW_BUILD)/5_skew_spef.stamp
	$(call flow_openroad,extract_skew,flow/extract.tcl,STAGE=5_skew $(FLOW_LATE))

$(FLOW_BUILD)/5_eco.stamp: $(FLOW_BUILD)/5_skew.odb $(FLOW_BUILD)/5_skew.spef FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_skew.odb $(FLOW_BUILD)/5_skew.spef flow/eco.tcl flow/routing.tcl \
	  flow/eco_route.tcl flow/eco_repair.tcl flow/clock_report.tcl flow/timing.tcl flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.stamp
	$(call flow_openroad,eco,flow/eco.tcl,$(FLOW_LATE))

# Shift-mode hold on the routed database, in a session that reads the shift constraints
$(FLOW_BUILD)/5_eco_spef.stamp: $(FLOW_BUILD)/5_eco.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco.odb flow/extract.tcl flow/libraries.tcl

$(FLOW_BUILD)/5_eco.spef: $(FLOW_BUILD)/5_eco_spef.stamp
	$(call flow_openroad,extract_eco,flow/extract.tcl,STAGE=5_eco $(FLOW_LATE))

$(FLOW_BUILD)/5_eco_shift.stamp: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.spef FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.spef flow/eco_shift.tcl flow/routing.tcl \
	  flow/eco_route.tcl flow/eco_repair.tcl flow/timing.tcl flow/libraries.tcl constraints/shift.sdc

$(FLOW_BUILD)/5_eco_shift.odb: $(FLOW_BUILD)/5_eco_shift.stamp
	$(call flow_openroad,eco_shift,flow/eco_shift.tcl,FLOW_SDC=$(abspath constraints/shift.sdc) $(FLOW_LATE))

# Last setup repair by sizing, on the extraction of the shift ECO's database
$(FLOW_BUILD)/5_eco_shift_spef.stamp: $(FLOW_BUILD)/5_eco_shift.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco_shift.odb flow/extract.tcl flow/libraries.tcl

$(FLOW_BUILD)/5_eco_shift.spef: $(FLOW_BUILD)/5_eco_shift_spef.stamp
	$(call flow_openroad,extract_eco_shift,flow/extract.tcl,STAGE=5_eco_shift $(FLOW_LATE))

$(FLOW_BUILD)/5_eco_setup.stamp: $(FLOW_BUILD)/5_eco_shift.odb $(FLOW_BUILD)/5_eco_shift.spef FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco_shift.odb $(FLOW_BUILD)/5_eco_shift.spef flow/eco_setup.tcl \
	  flow/routing.tcl flow/eco_route.tcl flow/eco_repair.tcl flow/timing.tcl flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/5_eco_setup.odb: $(FLOW_BUILD)/5_eco_setup.stamp
	$(call flow_openroad,eco_setup,flow/eco_setup.tcl,$(FLOW_LATE))

# Antenna diodes at every input of the nets that still break a rule
$(FLOW_BUILD)/5_eco_antenna.stamp: $(FLOW_BUILD)/5_eco_setup.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco_setup.odb flow/eco_antenna.tcl flow/routing.tcl flow/eco_route.tcl \
	  flow/libraries.tcl

$(FLOW_BUILD)/5_eco_antenna.odb: $(FLOW_BUILD)/5_eco_antenna.stamp
	$(call flow_openroad,eco_antenna,flow/eco_antenna.tcl,$(FLOW_LATE))

$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_eco_antenna.odb FORCE
	@$(FLOW_LATE_STAMP) $@ $(FLOW_BUILD)/5_eco_antenna.odb flow/finish.tcl flow/libraries.tcl constraints/func.sdc

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(call flow_openroad,finish,flow/finish.tcl,$(FLOW_LATE))

# GDS
# KLayout streams the DEF with the platform's layer map, and its technology file names the LEFs relative to
# the DEF's folder, as in ORFS: streamed from elsewhere, the GDS would lose its vias.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --reference-dir $(abspath $(FLOW_BUILD)) --map-files $(FLOW_PLATFORM)/sg13g2.map

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=drfe -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_SRAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOG)/gds.log 2>&1 || (tail -30 $(FLOW_LOG)/gds.log; exit 1)

# TIMING AND CLOCKS OF A LATER STAGE, ONE SESSION A MODE AND CORNER
# make stage-timing STAGE=4_cts; routed stages are extracted first.
STAGE ?= 4_cts
.PHONY: stage-timing
stage-timing: $(FLOW_BUILD)/$(STAGE).odb
	@mkdir -p $(FLOW_LOG)
	for mode in $(FLOW_MODES); do for corner in slow fast; do \
	  $(FLOW_ENV) FLOW_THREADS=1 STAGE=$(STAGE) MODE=$$mode MODE_SDC=$(abspath constraints)/$$mode.sdc \
	  FLOW_CORNERS=$$corner openroad -no_init -exit flow/report_layout.tcl \
	  > $(FLOW_LOG)/timing_$(STAGE)_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep '^TIMING\|^CLOCK' $(FLOW_LOG)/timing_$(STAGE)_$${mode}_$$corner.log; done; done

# CORRELATION
# A routed stage timed from placement estimates and from its extraction, each mode in a session of its own.
.PHONY: correlation
correlation: $(FLOW_BUILD)/$(STAGE).odb
	@mkdir -p $(FLOW_LOG)
	for mode in func shift capture; do \
	  $(FLOW_ENV) FLOW_THREADS=1 STAGE=$(STAGE) MODE=$$mode MODE_SDC=$(abspath constraints)/$$mode.sdc \
	  openroad -no_init -exit flow/correlate.tcl > $(FLOW_LOG)/correlation_$(STAGE)_$$mode.log 2>&1 || exit 1; \
	  grep '^CORRELATION' $(FLOW_LOG)/correlation_$(STAGE)_$$mode.log; done

# PICTURES
# The routed layout and the placement after the tree stage, with each unit in its own colour, for runs/.
.PHONY: pictures
pictures: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/4_cts.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/6_final.odb runs/layout.png
	$(PYTHON_EXE) scripts/placement_picture.py $(FLOW_BUILD)/4_cts.odb runs/placement.png
