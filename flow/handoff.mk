FLOW_BUILD ?= build/flow
PYTHON_EXE ?= python3

# HAND-OFF VIEWS
# HANDOFF_STAGE names another database of FLOW_BUILD, to try the views on an earlier stage. The views stay out of
# FLOW_BUILD, since KLayout reads every LEF in the DEF's folder when it streams the GDS and would find drfe twice.
HANDOFF_DIR ?= build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_RUN = $(HANDOFF_DIR)/run
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typ fast
HANDOFF_DATABASE = $(FLOW_BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_ENV = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=1 STAGE=$(HANDOFF_STAGE)
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/drfe_$(mode)_$(corner).lib))
HANDOFF_SPEF = $(HANDOFF_DIR)/drfe_slow.spef $(HANDOFF_DIR)/drfe_fast.spef
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_COPIES = $(HANDOFF_SDC) $(HANDOFF_DIR)/drfe.v $(HANDOFF_DIR)/drfe.gds $(HANDOFF_DIR)/drfe.odb \
  $(HANDOFF_DIR)/drfe.def

.PHONY: handoff topmetal2-check topmetal2-check-bad
handoff: $(HANDOFF_DIR)/manifest.txt

# $(1) log name, $(2) settings
define handoff_openroad
	@mkdir -p $(HANDOFF_RUN)
	$(HANDOFF_ENV) $(2) openroad -no_init -exit flow/handoff.tcl > $(HANDOFF_RUN)/$(1).log 2>&1 \
	  || (tail -30 $(HANDOFF_RUN)/$(1).log; exit 1)
	@grep '^TIMING\|^EXTRACT\|^INSERTION' $(HANDOFF_RUN)/$(1).log || true
endef

# ABSTRACT
$(HANDOFF_DIR)/drfe.lef: $(HANDOFF_DATABASE) scripts/handoff_abstract.py
	@mkdir -p $(HANDOFF_RUN)
	openroad -no_init -exit -python scripts/handoff_abstract.py $(HANDOFF_DATABASE) $@ > $(HANDOFF_RUN)/abstract.log 2>&1 \
	  || (tail -30 $(HANDOFF_RUN)/abstract.log; rm -f $@; exit 1)
	@grep '^ABSTRACT' $(HANDOFF_RUN)/abstract.log

# PARASITICS
# Maximum RC for the slow corner and minimum RC for the fast one are the nominal extraction with the capacitance
# unit scaled by 1.12 and 0.88. The nominal file serves the typical models and is not handed off.
$(HANDOFF_RUN)/drfe_typ.spef: $(HANDOFF_DATABASE) flow/handoff.tcl
	$(call handoff_openroad,extract,EXTRACT_SPEF=$(abspath $@))

$(HANDOFF_DIR)/drfe_slow.spef: $(HANDOFF_RUN)/drfe_typ.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $< > $@
	test "$$(grep '^\*C_UNIT' $@)" = "*C_UNIT 1.12 PF"

$(HANDOFF_DIR)/drfe_fast.spef: $(HANDOFF_RUN)/drfe_typ.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $< > $@
	test "$$(grep '^\*C_UNIT' $@)" = "*C_UNIT 0.88 PF"

handoff_spef = $(if $(filter typ,$(1)),$(HANDOFF_RUN)/drfe_typ.spef,$(HANDOFF_DIR)/drfe_$(1).spef)

# TIMING MODELS
# write_timing_model counts the driving cell of a clock port into every arc, and the SDC's output load into the
# clock-to-output tables once more than the chip's own load, so each mode's constraints are copied without
# set_driving_cell and set_load for the models. The copies stay in the run folder and are not handed off.
$(HANDOFF_RUN)/%.sdc: constraints/%.sdc flow/handoff.mk
	@mkdir -p $(@D)
	grep -v '^set_driving_cell \|^set_load ' $< > $@
	! grep -q 'set_driving_cell\|set_load' $@

# $(1) mode, $(2) corner; each model in a session of its own with only its corner loaded
define handoff_model
$(HANDOFF_DIR)/drfe_$(1)_$(2).lib: $(HANDOFF_DATABASE) $(call handoff_spef,$(2)) $(HANDOFF_RUN)/$(1).sdc flow/handoff.tcl
	$$(call handoff_openroad,$(1)_$(2),MODE=$(1) MODE_SDC=$$(abspath $(HANDOFF_RUN)/$(1).sdc) FLOW_CORNERS=$(2) \
	  MODEL_SPEF=$$(abspath $(call handoff_spef,$(2))) TIMING_MODEL=$$(abspath $$@))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

# SCAN CHAINS
# The finish stage traces the chains into FLOW_BUILD/scan_chains.txt. A shift-mode session adds each register's
# edge of scan_clk, and the description adds the ports, lengths and test protocol.
$(HANDOFF_RUN)/scan_edges.txt: $(HANDOFF_DATABASE) $(HANDOFF_RUN)/shift.sdc flow/handoff.tcl
	$(call handoff_openroad,scan_edges,MODE=shift MODE_SDC=$(abspath $(HANDOFF_RUN)/shift.sdc) FLOW_CORNERS=slow \
	  SCAN_EDGES=$(abspath $@))

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_RUN)/scan_edges.txt $(HANDOFF_DATABASE) scripts/handoff_scan.py
	$(PYTHON_EXE) scripts/handoff_scan.py --chains $(FLOW_BUILD)/scan_chains.txt --edges $< \
	  --database $(HANDOFF_DATABASE) --out $@

# COPIES
# The finish stage writes the netlist and the DEF along with its database.
$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/drfe.odb: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/drfe.def: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/$(HANDOFF_STAGE).def $@

$(HANDOFF_DIR)/drfe.v: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/$(HANDOFF_STAGE).v $@

$(HANDOFF_DIR)/drfe.gds: $(FLOW_BUILD)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
# The sessions name the files they wrote on their HANDOFF lines.
HANDOFF_FINISH = $(if $(filter 6_final,$(HANDOFF_STAGE)),written by flow/finish.tcl,of stage $(HANDOFF_STAGE))
HANDOFF_STREAM = $(if $(filter 6_final,$(HANDOFF_STAGE)),streamed by KLayout (make gds),of stage $(HANDOFF_STAGE))
HANDOFF_VIEWS = drfe.lef drfe.odb drfe.def drfe.v drfe.gds $(notdir $(HANDOFF_MODELS) $(HANDOFF_SPEF)) scan_chains.txt

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/drfe.lef $(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_COPIES) \
  $(HANDOFF_DIR)/scan_chains.txt
	( echo "Views of drfe from $(HANDOFF_DATABASE)."; \
	  echo "The timing models were written from the mode's constraints less set_driving_cell and set_load."; \
	  echo "write_timing_model sets the port delays, port loads and timing derates aside, so the models carry no derate."; \
	  echo; \
	  echo "drfe.lef: abstract view, scripts/handoff_abstract.py on $(HANDOFF_DATABASE)"; \
	  echo "drfe.odb: copy of $(HANDOFF_DATABASE), $(HANDOFF_FINISH)"; \
	  echo "drfe.def: copy of $(FLOW_BUILD)/$(HANDOFF_STAGE).def, $(HANDOFF_FINISH)"; \
	  echo "drfe.v: copy of $(FLOW_BUILD)/$(HANDOFF_STAGE).v, $(HANDOFF_FINISH)"; \
	  echo "drfe.gds: copy of $(FLOW_BUILD)/$(HANDOFF_STAGE).gds, $(HANDOFF_STREAM)"; \
	  grep -h '^HANDOFF' $(HANDOFF_RUN)/extract.log | sed 's/^HANDOFF drfe_typ.spef:/nominal RC:/'; \
	  echo "drfe_slow.spef: nominal RC with *C_UNIT 1.12 PF (maximum RC), by flow/handoff.mk"; \
	  echo "drfe_fast.spef: nominal RC with *C_UNIT 0.88 PF (minimum RC), by flow/handoff.mk"; \
	  grep -h '^HANDOFF' $(foreach view,$(HANDOFF_MODELS),\
	    $(HANDOFF_RUN)/$(patsubst drfe_%.lib,%,$(notdir $(view))).log) | sed 's/^HANDOFF //'; \
	  $(foreach mode,$(HANDOFF_MODES),echo "$(mode).sdc: copy of constraints/$(mode).sdc";) \
	  echo "scan_chains.txt: scripts/handoff_scan.py from $(FLOW_BUILD)/scan_chains.txt ($(HANDOFF_FINISH))\
	    and the scan_clk edges of a shift-mode session" ) > $@
	@test $$(grep -c '^drfe\|^scan_chains' $@) -eq $(words $(HANDOFF_VIEWS))
	@cat $@

# TIMING MODELS AGAINST THE FLAT TIMING
# Each mode and corner is timed flat twice on the same database and parasitics: under the block's constraints, and
# under the model's conditions (no driving cell, no derate, HANDOFF_LOAD_PF on the outputs). The models must match
# the second within
# HANDOFF_TOLERANCE_NS, and runs/handoff.rst shows both beside them.
HANDOFF_CHECK = build/checks/handoff
HANDOFF_TOLERANCE_NS = 0.02
HANDOFF_LOAD_PF = 0.020
HANDOFF_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach conditions,signoff model,\
  $(HANDOFF_CHECK)/flat/$(mode)_$(corner)_$(conditions).csv)))
HANDOFF_COMPARE = $(PYTHON_EXE) scripts/handoff_timing_check.py --flat $(HANDOFF_CHECK)/flat \
  --database $(HANDOFF_DATABASE) --tolerance $(HANDOFF_TOLERANCE_NS) --load $(HANDOFF_LOAD_PF)

.PHONY: handoff-timing-check handoff-timing-check-bad handoff-lef-check handoff-lef-check-bad

handoff_sdc = $(if $(filter model,$(2)),$(HANDOFF_RUN)/$(1).sdc,constraints/$(1).sdc)

# $(1) mode, $(2) corner, $(3) conditions
define handoff_flat
$(HANDOFF_CHECK)/flat/$(1)_$(2)_$(3).csv: $(HANDOFF_DATABASE) $(call handoff_spef,$(2)) $(call handoff_sdc,$(1),$(3)) \
  scripts/handoff_flat_timing.tcl
	@mkdir -p $$(@D)
	DATABASE=$(abspath $(HANDOFF_DATABASE)) CORNER=$(2) MODE=$(1) CONDITIONS=$(3) LOAD=$(HANDOFF_LOAD_PF) \
	  MODE_SDC=$(abspath $(call handoff_sdc,$(1),$(3))) SPEF=$$(abspath $(call handoff_spef,$(2))) OUT=$$(abspath $$@) \
	  timeout 3600 openroad -no_init -exit scripts/handoff_flat_timing.tcl > $$(@:.csv=.log) 2>&1 \
	  || (tail -20 $$(@:.csv=.log); rm -f $$@; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach conditions,signoff model,\
  $(eval $(call handoff_flat,$(mode),$(corner),$(conditions))))))

handoff-timing-check: $(HANDOFF_MODELS) $(HANDOFF_FLAT) scripts/handoff_timing_check.py
	$(HANDOFF_COMPARE) --models $(HANDOFF_DIR) --rst runs/handoff.rst --report $(HANDOFF_CHECK)/timing/report.txt

# The check must fail on three damaged copies of the models: the fast models given the slow figures, a hold arc
# taken out of drfe_func_typ.lib, and out_valid's clock-to-output moved by 0.1 ns in drfe_func_slow.lib.
handoff-timing-check-bad: $(HANDOFF_MODELS) $(HANDOFF_FLAT) scripts/handoff_timing_check.py tests/cases/handoff_models_bad.py
	$(PYTHON_EXE) tests/cases/handoff_models_bad.py $(HANDOFF_DIR) $(HANDOFF_CHECK)/bad/models
	status=0; $(HANDOFF_COMPARE) --models $(HANDOFF_CHECK)/bad/models --rst $(HANDOFF_CHECK)/bad/handoff.rst \
	  --report $(HANDOFF_CHECK)/bad/report.txt > /dev/null || status=$$?; test $$status -eq 1
	grep -q '^MISMATCH drfe_func_fast.lib ' $(HANDOFF_CHECK)/bad/report.txt
	grep -q '^MISSING drfe_func_typ.lib adc_valid hold clk_adc' $(HANDOFF_CHECK)/bad/report.txt
	grep -q '^MISMATCH drfe_func_slow.lib out_valid output_late clk_dsp' $(HANDOFF_CHECK)/bad/report.txt
	@echo "The timing model check fails on tests/cases/handoff_models_bad.py as it should"

# ABSTRACT AGAINST THE LAYOUT
# The LEF's outline, pin names, layers and shapes against the database's and the GDS's pin shapes and labels.
$(HANDOFF_CHECK)/database_pins.json: $(HANDOFF_DATABASE) scripts/handoff_database_pins.py
	@mkdir -p $(@D)
	openroad -no_init -exit -python scripts/handoff_database_pins.py $(HANDOFF_DATABASE) $@ > $(@:.json=.log) 2>&1 \
	  || (tail -20 $(@:.json=.log); rm -f $@; exit 1)

HANDOFF_LEF_CHECK = $(PYTHON_EXE) scripts/handoff_lef_check.py --database $(HANDOFF_CHECK)/database_pins.json \
  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

handoff-lef-check: $(HANDOFF_DIR)/drfe.lef $(HANDOFF_DIR)/drfe.gds $(HANDOFF_CHECK)/database_pins.json \
  scripts/handoff_lef_check.py
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_DIR)/drfe.lef --gds $(HANDOFF_DIR)/drfe.gds \
	  --report $(HANDOFF_CHECK)/lef/report.txt

# The check must fail on a copy of the abstract with the outline 1 um narrower, adc_valid moved 2 um north,
# out_valid on Metal4 and sta_pps renamed.
handoff-lef-check-bad: $(HANDOFF_DIR)/drfe.lef $(HANDOFF_DIR)/drfe.gds $(HANDOFF_CHECK)/database_pins.json \
  scripts/handoff_lef_check.py tests/cases/handoff_lef_bad.py
	@mkdir -p $(HANDOFF_CHECK)/bad
	$(PYTHON_EXE) tests/cases/handoff_lef_bad.py $(HANDOFF_DIR)/drfe.lef $(HANDOFF_CHECK)/bad/drfe.lef
	status=0; $(HANDOFF_LEF_CHECK) --lef $(HANDOFF_CHECK)/bad/drfe.lef --gds $(HANDOFF_DIR)/drfe.gds \
	  --report $(HANDOFF_CHECK)/bad/lef_report.txt > /dev/null || status=$$?; test $$status -eq 1
	grep -q '^MISMATCH size' $(HANDOFF_CHECK)/bad/lef_report.txt
	grep -q '^MISMATCH adc_valid shape' $(HANDOFF_CHECK)/bad/lef_report.txt
	grep -q '^MISMATCH out_valid layer' $(HANDOFF_CHECK)/bad/lef_report.txt
	grep -q '^MISSING sta_pps' $(HANDOFF_CHECK)/bad/lef_report.txt
	@echo "The abstract check fails on tests/cases/handoff_lef_bad.py as it should"

# STATIC IR DROP FROM THE CHIP'S CROSSINGS
# Each supply is fed only where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, with the
# bench's workload at the typical corner (the idle-power check's activity).
IR_DIR = build/checks/ir
IR_PITCH = 200
IR_WIDTH = 10
IR_SAIF = build/checks/power/workload.saif

.PHONY: ir-crossings
ir-crossings: $(HANDOFF_DATABASE) $(HANDOFF_RUN)/drfe_typ.spef $(IR_SAIF) scripts/ir_crossings.tcl
	@mkdir -p $(IR_DIR)
	for net in VDD VSS; do \
	  DATABASE=$(abspath $(HANDOFF_DATABASE)) SPEF=$(abspath $(HANDOFF_RUN)/drfe_typ.spef) SAIF=$(abspath $(IR_SAIF)) \
	  SAIF_SCOPE=power_replay/dut SDC=$(abspath constraints/func.sdc) NET=$$net PITCH=$(IR_PITCH) WIDTH=$(IR_WIDTH) \
	  OUT_DIR=$(abspath $(IR_DIR)) timeout 3600 openroad -no_init -exit scripts/ir_crossings.tcl > $(IR_DIR)/$$net.log 2>&1 \
	  || { tail -20 $(IR_DIR)/$$net.log; exit 1; }; done
	( echo "database $(HANDOFF_DATABASE), parasitics $(HANDOFF_RUN)/drfe_typ.spef, activity $(IR_SAIF)"; \
	  grep -h '^IR ' $(IR_DIR)/VDD.log $(IR_DIR)/VSS.log ) > $(IR_DIR)/report.txt
	test $$(grep -c '^IR ' $(IR_DIR)/report.txt) -eq 2
	@cat $(IR_DIR)/report.txt

# TOPMETAL2 SPACING
# The grid and signals stay below TopMetal2, so the finished block is expected to show no TopMetal2 shape.
TOPMETAL2_CHECK = build/checks/topmetal2

topmetal2-check: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $< drfe --report $(TOPMETAL2_CHECK)/report.txt

# The check must fail on two pairs of lines 4 um apart over 80 um, two wide lines and a wide and a narrow one,
# and must pass the pairs beside them, which each keep one of the limits. Exit status 2 means it did not run.
topmetal2-check-bad:
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(TOPMETAL2_CHECK)/cases
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_CHECK)/cases/good.gds topmetal2_case \
	  --report $(TOPMETAL2_CHECK)/good/report.txt > /dev/null
	status=0; $(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_CHECK)/cases/bad.gds topmetal2_case \
	  --report $(TOPMETAL2_CHECK)/bad/report.txt > /dev/null || status=$$?; test $$status -eq 1
	grep -qx 'FIGURE topmetal2_spacing_violations 2' $(TOPMETAL2_CHECK)/bad/report.txt
	grep -q 'space 4.000 um, run 80.000 um, between (6.000, 0.000) and (10.000, 80.000)' \
	  $(TOPMETAL2_CHECK)/bad/report.txt
	grep -q 'space 4.000 um, run 80.000 um, between (606.000, 0.000) and (610.000, 80.000)' \
	  $(TOPMETAL2_CHECK)/bad/report.txt
	@echo "The TopMetal2 check fails on tests/cases/topmetal2_bad.py as it should"
