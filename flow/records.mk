RECORD_OUT ?= $(BUILD)/records
RECORD_NEGATIVE ?= $(RECORD_OUT)/negative
RECORD_CASES ?= tests/cases/records
RECORD_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
RECORD_REPAIR_LOGS ?= $(LOGS)/6_cts.log $(LOGS)/7_1_groute.log $(LOGS)/7_3_eco_0.log $(LOGS)/7_3_eco.log
export RECORD_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN)"))["clocks"]))' 2>/dev/null)
RECORD_AREA_POWER = $(RUN) $(OPENROAD) -no_splash -python -exit flow/record_area_power.py
# power of each instance, as the sign-off run computed it
RECORD_SIGNOFF_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
RECORD_CLOCK_POWER = $(RUN) $(OPENROAD) -no_splash -python -exit flow/clock_power.py

.PHONY: records records-negative

# The records read the final stage as it stands and build nothing. Power and drop come from the sign-off run's report.
records:
	@test -n "$(RECORD_CLOCKS)" || { echo "records: $(DESIGN) names no clocks"; exit 1; }
	@mkdir -p $(RECORD_OUT) $(LOGS)
	for corner in slow typ fast; do \
	  CORNER=$$corner MODE=func $(OPENROAD_RUN) flow/record_clocks.tcl 2>&1 | tee $(LOGS)/record_clocks_$$corner.log; \
	done
	for mode in func shift; do \
	  CORNER=slow MODE=$$mode SIDE=setup $(OPENROAD_RUN) flow/record_paths.tcl 2>&1 | tee $(LOGS)/record_paths_setup_$$mode.log; \
	  CORNER=fast MODE=$$mode SIDE=hold $(OPENROAD_RUN) flow/record_paths.tcl 2>&1 | tee $(LOGS)/record_paths_hold_$$mode.log; \
	done
	CORNER=slow MODE=func $(OPENROAD_RUN) flow/record_pins.tcl 2>&1 | tee $(LOGS)/record_pins.log
	for corner in slow fast; do \
	  CORNER=$$corner MODE=func $(OPENROAD_RUN) flow/record_views.tcl 2>&1 | tee $(LOGS)/record_views_$$corner.log; \
	done
	$(RECORD_AREA_POWER) $(BUILD)/6_final.odb $(RECORD_SIGNOFF_REPORT) $(RECORD_OUT)/area_power.txt $(RECORD_REPAIR_LOGS) 2>&1 | tee $(LOGS)/record_area_power.log
	$(RECORD_CLOCK_POWER) $(BUILD)/6_final.odb $(RECORD_SIGNOFF_INSTANCES) $(RECORD_OUT)/clock_power.txt 2>&1 | tee $(LOGS)/record_clock_power.log

# each record script on a bad input must fail, and fail on the fault that the input holds
define record_fails
	@if $(3) > $(RECORD_NEGATIVE)/$(1).log 2>&1; then echo "records-negative: $(1) passed its bad input"; exit 1; fi
	@grep -q -e "$(2)" $(RECORD_NEGATIVE)/$(1).log || { tail -5 $(RECORD_NEGATIVE)/$(1).log; echo "records-negative: $(1) failed, but not on the fault of its bad input"; exit 1; }
	@echo "records-negative: $(1) fails as it must: $$(grep -m1 -e "$(2)" $(RECORD_NEGATIVE)/$(1).log)"
endef

# The small block of the own checks stands in for the final stage. Its parasitics leave out the unrouted nets,
# its constraints have clk_fec alone, and in shift they give no port a budget. record_views would stop at those
# parasitics, so its case is the part that times the shipped model, run in sta on a model without the arc.
records-negative:
	@mkdir -p $(RECORD_NEGATIVE)
	CHECKS_DEF=$(CHECK_CASES)/checks_block_bad.def CHECKS_OUT=$(RECORD_NEGATIVE) $(OPENROAD_RUN) tests/gen/checks_def_to_odb.tcl > $(RECORD_NEGATIVE)/load.log 2>&1
	cp $(RECORD_NEGATIVE)/checks_block_bad.odb $(RECORD_NEGATIVE)/6_final.odb
	for corner in slow fast; do cp $(RECORD_NEGATIVE)/checks_block_bad.spef $(RECORD_NEGATIVE)/6_final_$$corner.spef; done
	$(call record_fails,record_clocks,connected drivers have no parasitics,BUILD=$(RECORD_NEGATIVE) RECORD_CLOCKS=clk_fec CORNER=slow MODE=func SDC=$(CHECK_CASES)/checks_block_func.sdc $(OPENROAD_RUN) flow/record_clocks.tcl)
	$(call record_fails,record_paths,defines no clock clk_demod,BUILD=$(RECORD_NEGATIVE) CORNER=fast MODE=func SIDE=hold SDC=$(CHECK_CASES)/checks_block_func.sdc $(OPENROAD_RUN) flow/record_paths.tcl)
	$(call record_fails,record_pins,has no clock or budget,BUILD=$(RECORD_NEGATIVE) RECORD_CLOCKS=clk_fec CORNER=slow MODE=shift SDC=$(CHECK_CASES)/checks_block_shift.sdc $(OPENROAD_RUN) flow/record_pins.tcl)
	$(call record_fails,record_area_power_log,has no hold repair line,$(RECORD_AREA_POWER) $(RECORD_NEGATIVE)/6_final.odb $(RECORD_CASES)/report_without_power.json $(RECORD_NEGATIVE)/area_power.txt $(RECORD_NEGATIVE)/load.log)
	$(call record_fails,record_area_power_report,has no item total under the check power,$(RECORD_AREA_POWER) $(RECORD_NEGATIVE)/6_final.odb $(RECORD_CASES)/report_without_power.json $(RECORD_NEGATIVE)/area_power.txt $(RECORD_CASES)/repair_without_hold.log)
	$(call record_fails,record_clock_power,tree cells have no row,$(RECORD_CLOCK_POWER) $(RECORD_NEGATIVE)/6_final.odb $(RECORD_CASES)/power_without_tree.tsv $(RECORD_NEGATIVE)/clock_power.txt)
	$(call record_fails,record_views,has no path from clk_fec to a rise at msc_valid,BUILD=$(RECORD_NEGATIVE) MODEL=$(RECORD_CASES)/model_without_msc_valid_arc.lib $(RUN) sta -no_init -exit flow/record_views.tcl)
	@echo "records-negative: every record script fails on its bad input"
