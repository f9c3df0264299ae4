# The overflow-flag change of release 1.5, made on the routed database of release 1.4. The released sources stay
# as they are; the patch is applied to a copy in the change's build folder, which is synthesized for the cones of
# the changed registers and for equivalence, and the layout script edits a copy of the released database.
# The design's sources now hold the change, so these rules, the configurations in eco/signoff/ (in signoff/ there)
# and the fault script run only at commit 767e7b8, whose Makefile includes them.
ECO_NAME = $(TOP)_eco1
ECO_BUILD = build/$(ECO_NAME)
ECO_LOGS = $(ECO_BUILD)/logs
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/overflow_flags.patch
ECO_SOURCES = rtl tb checks tests design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH = $(addprefix $(ECO_SRC)/,$(call design,d["bench"]["files"]) $(BOUND_CHECKS))
ECO_LEFS = $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef
ECO_LEVELS = $(ECO_NAME) $(ECO_NAME)_1200
eco_pnr = FLOW_BUILD_DIR=$(ECO_BUILD) $(2) $(PNR) -log $(ECO_LOGS)/$(1).log $(3) > /dev/null \
	|| { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }

# the rules below are read by the top make alone; the change's synthesis, simulation and equivalence run the
# released rules in a make of their own, with the change's folder as the build
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco1-test-own-checks eco1-paths eco1-picture eco1-test-faults eco1 eco1-src eco1-synth eco1-sim eco1-gds eco1-views eco1-equivalence eco1-own-checks eco1-signoff eco1-ci

$(ECO_BUILD) $(ECO_LOGS):
	mkdir -p $@

# a stage of the change is redone when the content of its inputs changes, as in the released flow
define eco_stage_inputs
$(ECO_BUILD)/$(1).inputs: FORCE $(4) | $(ECO_LOGS)
	@{ sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))' 'period $(CORE_PERIOD_PS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the patched copy, and its design description with paths from the repository's root
eco1-src: $(ECO_BUILD)/src.done
$(eval $(call eco_stage_inputs,src,$(ECO_PATCH) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null || find $(ECO_SOURCES) -type f),patch))
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); \
		prefix = lambda items: ["$(ECO_SRC)/" + item for item in items]; \
		d["files"] = prefix(d["files"]); d["bench"]["files"] = prefix(d["bench"]["files"]); d["model"] = "$(ECO_SRC)/" + d["model"]; \
		json.dump(d, open("$(ECO_BUILD)/design.json", "w"), indent=2)'
	touch $@

# synthesis of the patched RTL, by the released synthesis rule in the change's folder
eco1-synth: $(ECO_BUILD)/synthesized.done
$(ECO_BUILD)/synthesized.done: $(ECO_BUILD)/src.done FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"
	touch -r $(ECO_BUILD)/synth.done $@

# the patched bench in the simulator, with the bound checks, by the released simulation rule
eco1-sim: $(ECO_BUILD)/src.done
	runs=$$(python3 -c 'import json; d = json.load(open("$(ECO_BUILD)/design.json")); \
		print(" ".join(a.replace("+test=", "") for a in d["bench"]["plusargs"]))') && [ -n "$$runs" ] && \
	$(MAKE) --no-print-directory sim BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" BENCH_RUNS="$$runs"

# the change on the released routed database: cones, placement beside their logic, scan, spares, routing
eco1: $(ECO_BUILD)/eco1.done
$(eval $(call eco_stage_inputs,eco1,$(BUILD)/final.odb $(ECO_BUILD)/synth.v eco/eco1.tcl eco/netlist_patch.py eco/changed_registers.txt $(FLOW_COMMON),$(PNR),$(BUILD)/eco.done $(ECO_BUILD)/synthesized.done))
$(ECO_BUILD)/eco1.done: $(ECO_BUILD)/eco1.inputs
	python3 eco/netlist_patch.py --base $(BUILD)/final.v --base-def $(BUILD)/final.def --chains $(BUILD)/scan_chains.txt \
		--patched $(ECO_BUILD)/synth.v --lef $(ECO_LEFS) --changed eco/changed_registers.txt \
		--tcl $(ECO_BUILD)/edits.tcl --report $(ECO_BUILD)/patch.txt --chains-out $(ECO_BUILD)/scan_chains.txt
	$(call eco_pnr,eco1,ECO_BUILD_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/final.odb,eco/eco1.tcl)
	cp $(BUILD)/$(TOP).pins.csv $(ECO_BUILD)/
	touch $@

eco1-gds: $(ECO_BUILD)/gds.done
$(ECO_BUILD)/gds.done: $(ECO_BUILD)/eco1.done flow/gds.py
	python3 flow/gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -n 40 $(ECO_LOGS)/gds.log; exit 1; }
	touch $@

eco1-views: $(ECO_BUILD)/views.done
$(ECO_BUILD)/views.done: $(ECO_BUILD)/eco1.done flow/views.tcl $(FLOW_COMMON)
	for corner in $(VIEW_CORNERS); do \
		$(call eco_pnr,views_$$corner,FLOW_CORNER=$$corner,flow/views.tcl); \
	done
	touch $@

# equivalence of the change's netlist with the patched RTL. the checker pairs registers by name, so its copy
# of the netlist gives the new flops back the names that synthesis gave them
eco1-equivalence: $(ECO_BUILD)/eco1.done
	python3 eco/checker_names.py $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/final_checker.v
	$(MAKE) --no-print-directory equivalence BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_BUILD)/final_checker.v

# the own checks on the change's layout; the floorplan stage is the released one
ECO_OWN = $(addprefix $(ECO_BUILD)/,check_views.txt handoff_report.txt handoff_report_1200.txt clock_report.txt \
	scan_shift.txt xprop.txt floorplan_check.txt)
eco1-own-checks: $(ECO_BUILD)/own_checks.txt
$(ECO_BUILD)/check_views.txt: $(ECO_BUILD)/views.done $(ECO_BUILD)/gds.done scripts/check_views.py $(wildcard scripts/check_views_*.tcl)
	FLOW_BUILD_DIR=$(ECO_BUILD) python3 scripts/check_views.py --build $(ECO_BUILD)
$(ECO_BUILD)/handoff_report.txt: $(ECO_BUILD)/views.done scripts/handoff_report.tcl
	for corner in ss ff; do $(call eco_pnr,handoff_report_$$corner,FLOW_CORNER=$$corner CORE_PERIOD_PS=952,scripts/handoff_report.tcl); done
$(ECO_BUILD)/handoff_report_1200.txt: $(ECO_BUILD)/views.done scripts/handoff_report.tcl
	for corner in ss ff; do $(call eco_pnr,handoff_report_1200_$$corner,FLOW_CORNER=$$corner CORE_PERIOD_PS=833 FLOW_REPORT_NAME=handoff_report_1200,scripts/handoff_report.tcl); done
$(ECO_BUILD)/clock_report.txt: $(ECO_BUILD)/views.done scripts/clock_report.tcl
	for corner in ss tt ff; do $(call eco_pnr,clock_report_$$corner,FLOW_CORNER=$$corner,scripts/clock_report.tcl); done
$(ECO_BUILD)/scan_shift.txt: $(ECO_BUILD)/eco1.done scripts/scan_shift.sh scripts/cell_models.sh tests/scan_shift_tb.sv
	BUILD=$(ECO_BUILD) scripts/scan_shift.sh
$(ECO_BUILD)/xprop.txt: $(ECO_BUILD)/eco1.done scripts/xprop.sh scripts/cell_models.sh tests/xprop_tb.sv
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" scripts/xprop.sh
$(ECO_BUILD)/floorplan_check.txt: $(ECO_BUILD)/eco1.done scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --build $(BUILD) --placed $(ECO_BUILD)/final.def --spare-prefix spare_ > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
$(ECO_BUILD)/own_checks.txt: $(ECO_OWN) scripts/design_figures.py
	python3 scripts/design_figures.py --build $(ECO_BUILD) --floorplan $(BUILD)/2_floorplan.def \
		$(addprefix --with ,$(filter-out %/floorplan_check.txt,$(ECO_OWN)))

# the worst paths through the change's nets at both periods, for its run record
eco1-paths: $(ECO_BUILD)/views.done eco/new_paths.tcl
	for period in 952 833; do for corner in ss ff; do \
		$(call eco_pnr,new_paths_$${corner}_$$period,FLOW_CORNER=$$corner CORE_PERIOD_PS=$$period,eco/new_paths.tcl); \
		grep '^new paths: worst' $(ECO_LOGS)/new_paths_$${corner}_$$period.log || exit 1; \
	done; done

# the picture of the change's cells on the layout, for its run record
eco1-picture: $(ECO_BUILD)/eco1.done
	$${PYTHON_EXE:-python3} eco/picture.py $(ECO_BUILD)/final.def runs/21_overflow_eco_cells.png

# each own check once on a damaged copy of its input from the change's build, where it must fail
eco1-test-own-checks: $(ECO_BUILD)/own_checks.txt
	scripts/test_check_views.sh $(ECO_BUILD)
	scripts/test_handoff_report.sh $(ECO_BUILD)
	scripts/test_clock_report.sh $(ECO_BUILD)
	scripts/test_scan_shift.sh $(ECO_BUILD)
	scripts/test_design_figures.sh $(ECO_BUILD) $(BUILD)/2_floorplan.def

# the change's levels, after the released ones
eco1-signoff: eco1-gds eco1-views eco1-own-checks
	status=0; for level in $(ECO_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; exit $$status

# what CI runs for the change: the patched bench, the change on the routed database and its gate on slack and
# router violations, equivalence with the patched RTL, and the lock of the change's configurations
eco1-test-faults: $(ECO_BUILD)/src.done
	SIMULATE="$(SIMULATE)" bash eco/test_faults.sh $(ECO_SRC)

eco1-ci: eco1-sim eco1 eco1-test-faults
	python3 scripts/flow_gate.py $(ECO_LOGS)/eco1.log eco signoff/pending
	python3 scripts/check_floorplan.py --build $(BUILD) --placed $(ECO_BUILD)/final.def --spare-prefix spare_
	sh scripts/test_check_floorplan.sh $(BUILD) $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory eco1-equivalence
	for level in $(ECO_LEVELS); do signoff run signoff/$$level.toml --only lock --out $(ECO_BUILD)/signoff_lock_$$level || exit 1; done

endif
