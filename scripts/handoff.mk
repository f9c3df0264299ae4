# own checks of the routed design, for what the sign-off run does not measure. each corner's timing runs in a
# session of its own, the slow corner first
OWN_TIMEOUT = timeout 900
export PNR SIMULATE
OWN_RESULTS = $(addprefix $(BUILD)/,check_views.txt handoff_report.txt handoff_report_1200.txt clock_report.txt scan_shift.txt xprop.txt)
own_pnr = FLOW_CORNER=$(2) $(3) $(OWN_TIMEOUT) $(PNR) -log $(LOGS)/$(1)$(4)_$(2).log scripts/$(1).tcl > /dev/null \
	|| { tail -n 20 $(LOGS)/$(1)$(4)_$(2).log; exit 1; }

.PHONY: check-views handoff-report handoff-record clock-report scan-shift xprop own-checks test-own-checks

# every view read back by the tools that will read it at the top
check-views: $(BUILD)/check_views.txt
$(BUILD)/check_views.txt: $(BUILD)/views.done $(BUILD)/gds.done scripts/check_views.py $(wildcard scripts/check_views_*.tcl) \
		$(FLOW_COMMON)
	python3 scripts/check_views.py --build $(BUILD)

# the hand-off report at each level's core clock period: the specification's level and the 1.2 GHz grade
handoff-report: $(BUILD)/handoff_report.txt $(BUILD)/handoff_report_1200.txt
$(BUILD)/handoff_report.txt: $(BUILD)/views.done scripts/handoff_report.tcl $(FLOW_COMMON)
	$(call own_pnr,handoff_report,ss,CORE_PERIOD_PS=952)
	$(call own_pnr,handoff_report,ff,CORE_PERIOD_PS=952)
$(BUILD)/handoff_report_1200.txt: $(BUILD)/views.done scripts/handoff_report.tcl $(FLOW_COMMON)
	$(call own_pnr,handoff_report,ss,CORE_PERIOD_PS=833 FLOW_REPORT_NAME=handoff_report_1200,_1200)
	$(call own_pnr,handoff_report,ff,CORE_PERIOD_PS=833 FLOW_REPORT_NAME=handoff_report_1200,_1200)

# the run record of the report, for the run named on the command line: make handoff-record RUN=NAME
COMMIT ?= $(shell git rev-parse --short HEAD)
handoff-record: $(BUILD)/handoff_report.txt $(BUILD)/handoff_report_1200.txt
	$(if $(RUN),,$(error handoff-record needs RUN, the name of the run))
	python3 scripts/handoff_record.py --run $(RUN) --commit $(COMMIT) $(addprefix --report ,$^)

clock-report: $(BUILD)/clock_report.txt
$(BUILD)/clock_report.txt: $(BUILD)/views.done scripts/clock_report.tcl $(FLOW_COMMON)
	$(call own_pnr,clock_report,ss)
	$(call own_pnr,clock_report,tt)
	$(call own_pnr,clock_report,ff)

scan-shift: $(BUILD)/scan_shift.txt
$(BUILD)/scan_shift.txt: $(BUILD)/eco.done scripts/scan_shift.sh scripts/cell_models.sh tests/scan_shift_tb.sv
	BUILD=$(BUILD) scripts/scan_shift.sh

xprop: $(BUILD)/xprop.txt
$(BUILD)/xprop.txt: $(BUILD)/eco.done scripts/xprop.sh scripts/cell_models.sh tests/xprop_tb.sv design.json $(RTL_FILES)
	BUILD=$(BUILD) scripts/xprop.sh

own-checks: $(BUILD)/own_checks.txt
$(BUILD)/own_checks.txt: $(OWN_RESULTS) $(BUILD)/floorplan.done scripts/design_figures.py
	python3 scripts/design_figures.py --build $(BUILD) $(addprefix --with ,$(OWN_RESULTS))

# each own check once on a damaged copy of its input, where it must fail
test-own-checks: $(BUILD)/views.done $(BUILD)/src.done
	scripts/test_check_views.sh $(BUILD)
	scripts/test_handoff_report.sh $(BUILD)
	scripts/test_clock_report.sh $(BUILD)
	scripts/test_scan_shift.sh $(BUILD)
	scripts/test_xprop.sh
	cd $(SRC) && $(CURDIR)/scripts/test_bound_checks.sh
	cd $(SRC) && $(CURDIR)/scripts/test_port_faults.sh
	scripts/test_design_figures.sh $(BUILD)
