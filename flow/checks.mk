CHECK_BUILD ?= $(or $(BUILD),build/baguala_fec)
CHECK_OUT ?= $(CHECK_BUILD)/checks
CHECK_NEGATIVE ?= $(CHECK_OUT)/negative
CHECK_CASES ?= tests/cases/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD ?= openroad
CHECK_PYTHON ?= python3
CHECK_PYTHON_KLAYOUT ?= $(PYTHON_EXE)

# inputs, read as the flow leaves them (no check builds anything)
CHECK_FLOORPLAN ?= $(CHECK_BUILD)/2_floorplan.odb
CHECK_ROUTE ?= $(CHECK_BUILD)/7_route.odb
CHECK_ROUTED ?= $(CHECK_BUILD)/6_final.odb
CHECK_GDS ?= $(CHECK_BUILD)/6_final.gds
CHECK_CORNERS ?= slow typ fast
CHECK_MODES ?= func shift
# CORNER and MODE in these names stand for each of CHECK_CORNERS and CHECK_MODES
CHECK_SPEF ?= $(CHECK_BUILD)/6_final_CORNER.spef
CHECK_SDC ?= flow/sdc/MODE.sdc
CHECK_TRUNK_REPORT ?= $(CHECK_BUILD)/trunk_report.txt
CHECK_TRUNK_ARGS ?=
CHECK_NETLIST ?= $(CHECK_BUILD)/6_final.v
CHECK_SCAN_NETLIST ?= $(CHECK_BUILD)/6_final.v
CHECK_SCAN_CHAINS ?= $(CHECK_BUILD)/scan_chains.txt
CHECK_SCAN_ARGS ?=
CHECK_TOP ?= $(or $(TOP),baguala_fec)
CHECK_VIEWS ?= $(CHECK_BUILD)/views
CHECK_ABSTRACT ?= $(CHECK_VIEWS)/$(CHECK_TOP).lef
CHECK_VIEW_NETLIST ?= $(CHECK_VIEWS)/$(CHECK_TOP).v
# MODE stands for each of CHECK_MODES
CHECK_VIEW_SDC ?= $(CHECK_VIEWS)/$(CHECK_TOP)_MODE.sdc

CHECK_RUN = timeout $(CHECK_TIMEOUT)
CHECK_ODB_PYTHON = $(CHECK_RUN) $(CHECK_OPENROAD) -no_splash -threads $(CHECK_THREADS) -python -exit

.PHONY: check-route-opens check-clock-slew check-trunks check-tm2 check-util-l check-four-state check-scan-flush check-abstract check-views-sdc \
  check-own-negative

check-route-opens:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_ODB_PYTHON) flow/route_opens.py $(CHECK_ROUTE) 2>&1 | tee $(CHECK_OUT)/route_opens.log

# every corner and mode runs in a session of its own, and all of them run before the verdict
check-clock-slew:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  spef="$(CHECK_SPEF)"; \
	  for mode in $(CHECK_MODES); do \
	    sdc="$(CHECK_SDC)"; \
	    $(CHECK_RUN) checks/clock_slew.tcl -db $(CHECK_ROUTED) -spef $${spef//CORNER/$$corner} -corner $$corner -sdc $${sdc//MODE/$$mode} -mode $$mode \
	      2>&1 | tee $(CHECK_OUT)/clock_slew_$${corner}_$$mode.log | grep "^clock_slew:" || failed=1; \
	  done; \
	done; \
	exit $$failed

check-trunks:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_ODB_PYTHON) checks/trunk_report.py $(CHECK_ROUTED) $(CHECK_TRUNK_REPORT) $(CHECK_TRUNK_ARGS) 2>&1 | tee $(CHECK_OUT)/trunk_report.log

check-tm2:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RUN) $(CHECK_PYTHON_KLAYOUT) checks/tm2_spacing.py $(CHECK_GDS) 2>&1 | tee $(CHECK_OUT)/tm2_spacing.log

check-util-l:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_ODB_PYTHON) checks/utilization_l.py $(CHECK_FLOORPLAN) 2>&1 | tee $(CHECK_OUT)/utilization_l.log

check-four-state:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; checks/four_state.sh -t $(CHECK_TIMEOUT) $(CHECK_OUT)/four_state_rtl rtl 2>&1 | tee $(CHECK_OUT)/four_state_rtl.log
	set -o pipefail; checks/four_state.sh -t $(CHECK_TIMEOUT) $(CHECK_OUT)/four_state_netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECK_OUT)/four_state_netlist.log

check-scan-flush:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; checks/scan_flush.sh -s $(CHECK_TIMEOUT) $(CHECK_SCAN_ARGS) $(CHECK_OUT)/scan_flush $(CHECK_SCAN_CHAINS) $(CHECK_SCAN_NETLIST) 2>&1 | tee $(CHECK_OUT)/scan_flush.log

check-abstract:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RUN) $(CHECK_PYTHON) checks/abstract_lef.py $(CHECK_ABSTRACT) --netlist $(CHECK_VIEW_NETLIST) 2>&1 | tee $(CHECK_OUT)/abstract_lef.log

check-views-sdc:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; failed=0; \
	for mode in $(CHECK_MODES); do \
	  sdc="$(CHECK_VIEW_SDC)"; \
	  $(CHECK_RUN) checks/sdc_standalone.tcl -sdc $${sdc//MODE/$$mode} -netlist $(CHECK_VIEW_NETLIST) -top $(CHECK_TOP) \
	    2>&1 | tee $(CHECK_OUT)/sdc_standalone_$$mode.log | grep "^sdc_standalone:" || failed=1; \
	done; \
	exit $$failed

# each check on its bad input must fail, and fail on the fault that the input holds
define check_fails
	@if $(CHECK_RUN) $(3) > $(CHECK_NEGATIVE)/$(1).log 2>&1; then echo "check-own-negative: $(1) passed its bad input"; exit 1; fi
	@grep -q -e "$(2)" $(CHECK_NEGATIVE)/$(1).log || { tail -5 $(CHECK_NEGATIVE)/$(1).log; echo "check-own-negative: $(1) failed, but not on the fault of its bad input"; exit 1; }
	@echo "check-own-negative: $(1) fails as it must: $$(grep -m1 -e "$(2)" $(CHECK_NEGATIVE)/$(1).log)"
endef

# the trunk counts take the two nets of the bad case on the default rule and one planted net each
check-own-negative:
	@mkdir -p $(CHECK_NEGATIVE)
	CHECKS_DEF=$(CHECK_CASES)/checks_block_bad.def CHECKS_OUT=$(CHECK_NEGATIVE) $(CHECK_RUN) $(CHECK_OPENROAD) -no_init -no_splash -exit tests/gen/checks_def_to_odb.tcl > $(CHECK_NEGATIVE)/load.log 2>&1
	$(CHECK_ODB_PYTHON) tests/gen/route_open_trunk.py $(CHECK_ROUTE) $(CHECK_NEGATIVE)/route_open_trunk.odb > $(CHECK_NEGATIVE)/route_open_trunk.log 2>&1 \
	  || { tail -3 $(CHECK_NEGATIVE)/route_open_trunk.log; exit 1; }
	$(call check_fails,route_opens,open clknet_5_3_0_clk_fec_regs: wire in,$(CHECK_OPENROAD) -no_splash -python -exit flow/route_opens.py $(CHECK_NEGATIVE)/route_open_trunk.odb)
	$(call check_fails,clock_slew,clock pins over 0.600 ns,checks/clock_slew.tcl -db $(CHECK_NEGATIVE)/checks_block_bad.odb -spef $(CHECK_NEGATIVE)/checks_block_bad.spef -corner slow -sdc $(CHECK_CASES)/checks_block_func.sdc -mode func)
	$(call check_fails,trunk_report,trunk nets break the trunk rules,$(CHECK_OPENROAD) -no_splash -python -exit checks/trunk_report.py $(CHECK_NEGATIVE)/checks_block_bad.odb $(CHECK_NEGATIVE)/trunk_report.txt --clock clk_fec)
	$(call check_fails,trunk_width,FAIL width: 4 nets have wire below double width,$(CHECK_OPENROAD) -no_splash -python -exit checks/trunk_report.py $(CHECK_NEGATIVE)/checks_block_bad.odb $(CHECK_NEGATIVE)/trunk_report.txt --clock clk_fec)
	$(call check_fails,trunk_layer,FAIL layer: 4 nets have wire off Metal4/Metal5,$(CHECK_OPENROAD) -no_splash -python -exit checks/trunk_report.py $(CHECK_NEGATIVE)/checks_block_bad.odb $(CHECK_NEGATIVE)/trunk_report.txt --clock clk_fec)
	$(call check_fails,utilization_l,outside 51% to 53%,$(CHECK_OPENROAD) -no_splash -python -exit checks/utilization_l.py $(CHECK_NEGATIVE)/checks_block_bad.odb)
	$(call check_fails,tm2_spacing,FAIL TM2.bR,$(CHECK_PYTHON_KLAYOUT) checks/tm2_spacing.py $(CHECK_CASES)/tm2_close_lines.txt --allow-tm2)
	$(call check_fails,tm2_own_use,TopMetal2 belongs to the chip,$(CHECK_PYTHON_KLAYOUT) checks/tm2_spacing.py $(CHECK_CASES)/tm2_close_lines.txt)
	$(call check_fails,four_state,FAIL control outputs unknown,checks/four_state.sh -d $(CHECK_CASES)/four_state_unreset.json $(CHECK_NEGATIVE)/four_state rtl)
	$(call check_fails,scan_flush,pattern never arrives,checks/scan_flush.sh -t checks_scan $(CHECK_NEGATIVE)/scan_flush $(CHECK_CASES)/scan_broken.chains $(CHECK_CASES)/scan_broken.v)
	$(call check_fails,abstract_overlap,overlap: FAIL,$(CHECK_PYTHON) checks/abstract_lef.py $(CHECK_CASES)/abstract_bad.lef)
	$(call check_fails,abstract_pins,clk_demod on the west edge,$(CHECK_PYTHON) checks/abstract_lef.py $(CHECK_CASES)/abstract_bad.lef)
	$(call check_fails,sdc_standalone,sources a file,checks/sdc_standalone.tcl -sdc flow/sdc/func.sdc -netlist $(CHECK_CASES)/scan_broken.v -top checks_scan)
	$(call check_fails,sdc_unmatched,read_sdc says: Warning,checks/sdc_standalone.tcl -sdc $(CHECK_CASES)/sdc_unmatched.sdc -netlist $(CHECK_CASES)/scan_broken.v -top checks_scan)
	@echo "check-own-negative: every check fails on its bad input"
