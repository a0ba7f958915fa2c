SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= design.json
BUILD ?= build/baguala_fec
THREADS ?= 4
SETTINGS_EXTRA ?=
STAGE_TIMEOUT ?= 3600
ROUTE_TIMEOUT ?= 14400
SIGNOFF_CONFIG ?= signoff/baguala_fec.toml
DERATE_FAULTS = tests/cases/sdc_without_derate.sdc tests/cases/sdc_derate_cells_only.sdc

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["$(1)"]) if isinstance(d["$(1)"], list) else d["$(1)"])' 2>/dev/null)
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)

export FLOW_DIR := $(CURDIR)/flow
export BUILD
export THREADS
export TOP
export RTL_FILES
export SETTINGS_EXTRA := $(foreach file,$(SETTINGS_EXTRA),$(abspath $(file)))
export SDC_FUNC := $(CURDIR)/flow/sdc/func.sdc
export TMPDIR := /tmp

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RUN = timeout $(STAGE_TIMEOUT)
OPENROAD_RUN = $(RUN) $(OPENROAD) -no_init -exit
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,1P_2048x64 2P_256x32 1P_1024x16 2P_256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(master)_c2_bm_bist.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach master,1P_2048x64 2P_256x32 1P_1024x16 2P_256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef)
FLOW_COMMON = flow/settings.tcl $(SETTINGS_EXTRA)

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of them and is
# rewritten only when that hash changes, so a new date alone rebuilds nothing.
define hash_inputs
@mkdir -p $(STAMPS)
@{ cat $(2) /dev/null; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth floorplan macros pdn place scan cts groute trunks route eco final views views-commit signoff ci ci-flow cases signoff-function check-derate check-floorplan check-floorplan-faults check-flow-faults signoff-early test model clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros_pins.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb $(BUILD)/5_place.png
scan: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_1_groute.odb
trunks: $(BUILD)/7_2_trunks.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_3_eco.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

# synthesis
$(STAMPS)/1_synth: FORCE
	@test -f $(DESIGN) || { echo "$(DESIGN) is missing"; exit 1; }
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "$(DESIGN) gives no top or files"; exit 1; }
	$(call hash_inputs,$@,$(RTL_FILES) $(DESIGN) flow/synth.tcl $(FLOW_COMMON),$(TOP) $(shell $(YOSYS) -V))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS)
	$(RUN) $(YOSYS) -c flow/synth.tcl -q -l $(LOGS)/1_synth.log > /dev/null
	$(RUN) sta -no_init -exit flow/cell_report.tcl 2>&1 | tee $(LOGS)/1_synth_cells.log

# floorplan, then both modes' constraints on its netlist
$(STAMPS)/2_floorplan: FORCE | $(BUILD)/1_synth.v
	$(call hash_inputs,$@,$(BUILD)/1_synth.v flow/floorplan.tcl flow/constraints.tcl flow/kit.tcl flow/sdc/func.sdc flow/sdc/shift.sdc $(FLOW_COMMON),$(shell $(OPENROAD) -version))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	for mode in func shift; do \
	  MODE=$$mode SDC=flow/sdc/$$mode.sdc STAGE_DB=$@ $(OPENROAD_RUN) flow/constraints.tcl 2>&1 | tee $(LOGS)/2_constraints_$$mode.log; \
	done

# macros and pins
$(STAMPS)/3_macros_pins: FORCE | $(BUILD)/2_floorplan.odb
	$(call hash_inputs,$@,$(BUILD)/2_floorplan.odb flow/macros_pins.py $(FLOW_COMMON),)

$(BUILD)/3_macros_pins.odb: $(STAMPS)/3_macros_pins
	$(RUN) $(OPENROAD) -python -exit flow/macros_pins.py 2>&1 | tee $(LOGS)/3_macros_pins.log

# power grid
$(STAMPS)/4_pdn: FORCE | $(BUILD)/3_macros_pins.odb
	$(call hash_inputs,$@,$(BUILD)/3_macros_pins.odb flow/pdn.tcl flow/kit.tcl $(FLOW_COMMON),)

$(BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

# global placement, repair, detailed placement
$(STAMPS)/5_place: FORCE | $(BUILD)/4_pdn.odb
	$(call hash_inputs,$@,$(BUILD)/4_pdn.odb flow/place.tcl flow/kit.tcl flow/sdc/func.sdc $(FLOW_COMMON),)

$(BUILD)/5_place.odb: $(STAMPS)/5_place
	$(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/image.py
	$(RUN) $(KLAYOUT) -zz -r flow/image.py -rd placed=$(BUILD)/5_place.def -rd out=$@ -rd lefs="$(KIT_LEFS)"

# scan chains stitched by place
$(STAMPS)/5_scan: FORCE | $(BUILD)/5_place.odb
	$(call hash_inputs,$@,$(BUILD)/5_place.odb flow/scan.py $(FLOW_COMMON),)

$(BUILD)/5_scan.odb: $(STAMPS)/5_scan
	$(RUN) $(OPENROAD) -python -exit flow/scan.py 2>&1 | tee $(LOGS)/5_scan.log

$(BUILD)/scan_chains.txt: $(BUILD)/5_scan.odb
	@test -f $@

# clock trees, SRAM clock taps, tree cells spaced, timing repair at both corners
$(STAMPS)/6_cts: FORCE | $(BUILD)/5_scan.odb
	$(call hash_inputs,$@,$(BUILD)/5_scan.odb flow/cts.tcl flow/timing.tcl flow/kit.tcl flow/sdc/func.sdc $(FLOW_COMMON),)

$(BUILD)/6_cts.odb: $(STAMPS)/6_cts
	$(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

# global route, repair on its parasitics, antenna diodes
$(STAMPS)/7_1_groute: FORCE | $(BUILD)/6_cts.odb
	$(call hash_inputs,$@,$(BUILD)/6_cts.odb flow/groute.tcl flow/timing.tcl flow/kit.tcl flow/sdc/func.sdc $(FLOW_COMMON),)

$(BUILD)/7_1_groute.odb: $(STAMPS)/7_1_groute
	$(OPENROAD_RUN) flow/groute.tcl 2>&1 | tee $(LOGS)/7_1_groute.log

# clock trunks alone, even tree levels first, then odd ones
$(STAMPS)/7_2_trunks: FORCE | $(BUILD)/7_1_groute.odb
	$(call hash_inputs,$@,$(BUILD)/7_1_groute.odb flow/route_trunks.py flow/trunks.py flow/kit.tcl $(FLOW_COMMON),)

$(BUILD)/7_2_trunks.odb: $(STAMPS)/7_2_trunks
	$(RUN) $(OPENROAD) -no_splash -python -exit flow/route_trunks.py 2>&1 | tee $(LOGS)/7_2_trunks.log
	@test -f $@

# detailed route of every other net, the trunks held
$(STAMPS)/7_route: FORCE | $(BUILD)/7_2_trunks.odb
	$(call hash_inputs,$@,$(BUILD)/7_2_trunks.odb flow/route.py flow/trunks.py flow/route_opens.py flow/kit.tcl $(FLOW_COMMON),)

$(BUILD)/7_route.odb: $(STAMPS)/7_route
	timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_splash -python -exit flow/route.py 2>&1 | tee $(LOGS)/7_route.log
	@test -f $@

# hold ECO on extracted parasitics, the trunks held
$(STAMPS)/7_3_eco: FORCE | $(BUILD)/7_route.odb
	$(call hash_inputs,$@,$(BUILD)/7_route.odb flow/eco.py flow/eco_extract.tcl flow/trunks.py flow/route_opens.py flow/timing.tcl flow/kit.tcl flow/sdc/func.sdc $(FLOW_COMMON),)

# A second round works on the extraction of the first one's result, since the first round's repair can leave a
# miss there (run 023: one fast-corner hold miss of 10 ps). It puts a delay cell in front of each such miss.
$(BUILD)/7_3_eco.odb: $(STAMPS)/7_3_eco
	ECO_SOURCE=7_route ECO_TARGET=7_3_eco_0 timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_splash -python -exit flow/eco.py 2>&1 | tee $(LOGS)/7_3_eco_0.log
	@test -f $(BUILD)/7_3_eco_0.odb
	ECO_SOURCE=7_3_eco_0 ECO_TARGET=7_3_eco ECO_DIRECT=1 timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_splash -python -exit flow/eco.py 2>&1 | tee $(LOGS)/7_3_eco.log
	@test -f $@

# fill, final database, netlist, parasitics at each corner, GDS
$(STAMPS)/8_final: FORCE | $(BUILD)/7_3_eco.odb
	$(call hash_inputs,$@,$(BUILD)/7_3_eco.odb flow/final.tcl flow/report.tcl flow/gds.py flow/timing.tcl flow/kit.tcl flow/sdc/func.sdc flow/sdc/shift.sdc $(FLOW_COMMON),)

$(BUILD)/6_final.odb: $(STAMPS)/8_final
	$(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/8_final.log
	for mode in func shift; do \
	  MODE=$$mode SDC=flow/sdc/$$mode.sdc $(OPENROAD_RUN) flow/report.tcl 2>&1 | tee $(LOGS)/8_report_$$mode.log; \
	done

# The DEF names its LEFs by path, and KLayout reads them from the DEF's folder, so the stream runs there.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cd $(BUILD) && $(RUN) $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd routed=6_final.def -rd out=6_final.gds -rd lefs="$(KIT_LEFS)" \
	  -rd gds="$(KIT_GDS)" -rd top=$(TOP) 2>&1 | tee $(abspath $(LOGS))/8_gds.log

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/final_image.py
	$(RUN) $(KLAYOUT) -zz -r flow/final_image.py -rd gds=$(BUILD)/6_final.gds -rd out=$@

# clock network power estimate of a stage, with placement parasitics and the bench's clock gate activity
clock-power-%: FORCE
	@test -f $(BUILD)/$*.odb || { echo "clock-power: $(BUILD)/$*.odb is missing"; exit 1; }
	@mkdir -p $(LOGS) $(BUILD)/reports
	STAGE_DB=$(BUILD)/$*.odb OUT=$(BUILD)/reports/tree_power_$*.tsv $(OPENROAD_RUN) flow/clock_power_estimate.tcl 2>&1 | tee $(LOGS)/clock_power_$*.log
	$(RUN) $(OPENROAD) -no_splash -python -exit flow/clock_power.py $(BUILD)/$*.odb $(BUILD)/reports/tree_power_$*.tsv \
	  $(BUILD)/reports/clock_power_$*.txt 2>&1 | tee -a $(LOGS)/clock_power_$*.log

# hand-off views
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(VIEWS)/trunk_report.txt
VIEW_INPUTS = $(BUILD)/6_final.odb flow/views.tcl flow/kit.tcl flow/timing.tcl $(FLOW_COMMON)

# the ring register map that the testbench and the model read
RING_MAP ?= doc/ring_map.csv
VIEW_FILES += $(VIEWS)/ring_map.csv $(VIEWS)/scan_chains.txt

views: $(VIEW_FILES)
	$(MAKE) --no-print-directory check-abstract check-views-sdc

$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/abstract.py
	@mkdir -p $(VIEWS) $(LOGS)
	$(RUN) $(OPENROAD) -no_splash -python -exit flow/abstract.py $(BUILD)/6_final.odb $@ 2>&1 | tee $(LOGS)/9_views_abstract.log

$(VIEWS)/$(TOP).v: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=netlist $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_netlist.log

$(VIEWS)/$(TOP)_physical.v: $(VIEWS)/$(TOP).v
	@test -f $@

# Liberty one corner a session, and each mode's SDC with its port budgets resolved
$(VIEWS)/$(TOP)_%.lib: $(VIEW_INPUTS) $(BUILD)/6_final_%.spef flow/sdc/func.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=liberty CORNER=$* $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_$*.log

$(VIEWS)/$(TOP)_%.sdc: $(VIEW_INPUTS) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef) flow/sdc/%.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=sdc MODE=$* SDC=flow/sdc/$*.sdc $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_sdc_$*.log

$(VIEWS)/$(TOP)_%.spef: $(BUILD)/6_final_%.spef $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ring_map.csv: $(RING_MAP)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(VIEWS)
	cp $< $@

$(RING_MAP):
	@echo "views: $@ is missing, and the views need the ring register map"; exit 1

# The trunk check writes its report whether its rules pass or not, and make signoff judges them. Here the report
# only has to be newer than the final database.
$(VIEWS)/trunk_report.txt: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS) $(LOGS)
	if [ ! $(BUILD)/trunk_report.txt -nt $(BUILD)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory check-trunks > $(LOGS)/9_views_trunks.log 2>&1 || true; \
	  grep -m1 "^trunk_report: \(FAIL\|PASS\)" $(LOGS)/9_views_trunks.log || true; \
	fi
	test $(BUILD)/trunk_report.txt -nt $(BUILD)/6_final.odb || { echo "views: no trunk report of this database, see $(LOGS)/9_views_trunks.log"; exit 1; }
	cp $(BUILD)/trunk_report.txt $@

# the abstract and Liberty views kept in the repository, after a full run
views-commit: views
	@mkdir -p views
	cp $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) views/

# checks
check-derate: $(BUILD)/1_synth.v
	@mkdir -p $(LOGS)
	for sdc in flow/sdc/func.sdc flow/sdc/shift.sdc; do \
	  NETLIST=$(BUILD)/1_synth.v SDC=$$sdc $(RUN) sta -no_init -exit checks/check_derate.tcl 2>&1 | tee $(LOGS)/check_derate_$$(basename $$sdc .sdc).log; \
	done
	for sdc in $(DERATE_FAULTS); do \
	  log=$(LOGS)/check_derate_$$(basename $$sdc .sdc).log; \
	  if NETLIST=$(BUILD)/1_synth.v SDC=$$sdc $(RUN) sta -no_init -exit checks/check_derate.tcl > $$log 2>&1; then \
	    echo "check_derate passed $$sdc"; exit 1; \
	  fi; \
	  grep -q "^DERATE FAIL" $$log || { echo "check_derate did not judge $$sdc, see $$log"; exit 1; }; \
	  echo "check_derate refuses $$sdc: $$(grep -m1 '^DERATE FAIL' $$log)"; \
	done

check-floorplan: $(BUILD)/5_scan.odb
	$(RUN) $(OPENROAD) -python -exit checks/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/5_scan.odb 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-faults: $(BUILD)/5_place.odb
	rm -rf $(BUILD)/faults/floorplan
	$(RUN) $(OPENROAD) -python -exit tests/cases/floorplan_faults.py $(BUILD)/2_floorplan.odb $(BUILD)/5_place.odb $(BUILD)/faults/floorplan > $(LOGS)/floorplan_faults.log 2>&1
	while read fault rule floorplan placed; do \
	  log=$(BUILD)/faults/floorplan/$$fault.log; \
	  if $(RUN) $(OPENROAD) -python -exit checks/check_floorplan.py $$floorplan $$placed > $$log 2>&1; then \
	    echo "check_floorplan passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^$$rule .*FAIL" $$log || { echo "check_floorplan missed $$fault in its rule $$rule, see $$log"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 "^$$rule: " $$log)"; \
	done < $(BUILD)/faults/floorplan/faults.txt

# each bad input must stop its stage with the named message
check-flow-faults: $(BUILD)/4_pdn.odb
	rm -rf $(BUILD)/faults/flow && mkdir -p $(BUILD)/faults/flow
	for case in sdc_unmatched_port:"match nothing" sdc_unconstrained_output:"timing checks fail"; do \
	  name=$${case%%:*}; expect=$${case#*:}; log=$(BUILD)/faults/flow/$$name.log; \
	  if MODE=$$name SDC=tests/cases/$$name.sdc STAGE_DB=$(BUILD)/2_floorplan.odb BUILD=$(BUILD)/faults/flow $(OPENROAD_RUN) flow/constraints.tcl > $$log 2>&1; then \
	    echo "constraints passed $$name"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$log || { echo "constraints stopped on $$name for another cause, see $$log"; exit 1; }; \
	  echo "$$name: $$(grep -m1 "$$expect" $$log)"; \
	done
	mkdir -p $(BUILD)/faults/flow/macros && cp $(BUILD)/2_floorplan.odb $(BUILD)/faults/flow/macros/
	if BUILD=$(BUILD)/faults/flow/macros SETTINGS_EXTRA=$(CURDIR)/tests/cases/macros_overlap.tcl $(RUN) $(OPENROAD) -python -exit flow/macros_pins.py > $(BUILD)/faults/flow/macros.log 2>&1; then \
	  echo "macro stage passed tests/cases/macros_overlap.tcl"; exit 1; \
	fi
	grep -A1 "illegal macro placement" $(BUILD)/faults/flow/macros.log
	mkdir -p $(BUILD)/faults/flow/pdn && cp $(BUILD)/3_macros_pins.odb $(BUILD)/faults/flow/pdn/
	if BUILD=$(BUILD)/faults/flow/pdn SETTINGS_EXTRA=$(CURDIR)/tests/cases/pdn_coarse_macro_straps.tcl $(OPENROAD_RUN) flow/pdn.tcl > $(BUILD)/faults/flow/pdn.log 2>&1; then \
	  echo "pdn stage passed tests/cases/pdn_coarse_macro_straps.tcl"; exit 1; \
	fi
	grep -m1 "PSM-0069" $(BUILD)/faults/flow/pdn.log
	grep -m1 "PSM-0039" $(BUILD)/faults/flow/pdn.log

# Sign-off and the own checks all run, and the target fails afterwards on any of them.
SIGNOFF_OUT ?= build/signoff/baguala_fec
# --record renews runs/signoff.csv, which the check 'record' compares against
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-clock-slew check-trunks check-tm2 check-util-l check-four-state check-scan-flush check-derate check-floorplan \
  check-abstract check-views-sdc
signoff: $(VIEW_FILES) $(BUILD)/scan_chains.txt
	@mkdir -p $(LOGS)
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	echo "signoff: $$(tail -1 $(LOGS)/signoff.log)"; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/$$check.log 2>&1; then echo "$$check: pass"; \
	  else echo "$$check: FAIL, see $(LOGS)/$$check.log"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

signoff-early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb --out $(BUILD)/signoff_early 2>&1 | tee $(LOGS)/signoff_early.log

ci-flow: place check-floorplan check-derate signoff-early

# benches and models
test:
	tb/run_bench.sh

model:
	model/run_model.sh

cases:
	$(PYTHON) tests/gen/make_cases.py

# sign-off's function checks on the sources alone
signoff-function:
	@mkdir -p $(BUILD)
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function 2>&1 | tee $(BUILD)/signoff_function.log
	@tail -1 $(BUILD)/signoff_function.log | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'

# continuous integration
ci: model signoff-function ci-flow check-flow-faults check-floorplan-faults

clean:
	rm -rf $(BUILD)

-include flow/checks.mk
-include flow/records.mk
