TOP = hexham_hae
BUILD = build/$(TOP)
LOGS = $(BUILD)/logs
CONFIG = signoff/$(TOP).toml
FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc

# one layout is built for the faster grade and signed off at both periods; the flow's synthesis and repairs
# target this period, and each sign-off configuration sets its own
FLOW_PERIOD_PS ?= 833
export CORE_PERIOD_PS = $(FLOW_PERIOD_PS)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_BUILD_DIR = $(BUILD)
export FLOW_NETLIST = $(BUILD)/synth.v
export FLOW_SDC = $(FUNC_SDC)

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
# the project's own simulation adds the checks bound into the design, which the sign-off bench may not
# hold because they reach inside it
BOUND_CHECKS = checks/hae_bound_checks.sv
BENCH_RUNS := $(call design,[arg.replace("+test=", "") for arg in d["bench"]["plusargs"]])

# the released bench stays as it is, and the bench of the design as it now stands is a patched copy of it, with
# the overflow flags' cases and the reset cases. the copy holds the sources beside it, so that the fault
# scripts run in it as they would in the repository, and its design description names the patched bench
BENCH_PATCH = tests/bench.patch
SRC = $(BUILD)/src
SRC_SOURCES = rtl tb checks tests design.json
BENCH_FILES := $(addprefix $(SRC)/,$(call design,d["bench"]["files"])) $(BOUND_CHECKS)

include tools/tools.mk

.PHONY: all model measure-spread bench-src rtl-lint sim synth floorplan place cts route eco gds views equivalence early check signoff ci clean FORCE
.DELETE_ON_ERROR:

all: gds views

$(BUILD) $(LOGS):
	mkdir -p $@

# A stage is redone when the content of its inputs changes, not their dates: each stage's .inputs file holds
# the hashes of its input files and its command, and is rewritten only when these change.
# $(call stage_inputs,STAGE,FILES,COMMAND,EARLIER)
define stage_inputs
$(BUILD)/$(1).inputs: FORCE $(4) | $(LOGS)
	@{ sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))' 'period $(CORE_PERIOD_PS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# models of the protocols, outside CI
include model/Makefile-fragment

# the patched bench
bench-src: $(BUILD)/src.done
$(eval $(call stage_inputs,src,$(BENCH_PATCH) $(shell git ls-files $(SRC_SOURCES) 2>/dev/null || find $(SRC_SOURCES) -type f),patch))
$(BUILD)/src.done: $(BUILD)/src.inputs
	rm -rf $(SRC) && mkdir -p $(SRC)
	cp -r $(SRC_SOURCES) $(SRC)/
	patch -s -p1 -d $(SRC) < $(BENCH_PATCH)
	python3 -c 'import json; d = json.load(open("design.json")); \
		prefix = lambda items: ["$(SRC)/" + item for item in items]; \
		d["bench"]["files"] = prefix(d["bench"]["files"]); d["model"] = "$(SRC)/" + d["model"]; \
		json.dump(d, open("$(BUILD)/design.json", "w"), indent=2)'
	touch $@

# RTL
rtl-lint: | $(LOGS)
	$(LINT_RUN) > $(LOGS)/lint.log 2>&1 || { cat $(LOGS)/lint.log; exit 1; }
	$(call refuse_undefined_reads,$(LOGS)/lint.log)
	verilator --lint-only --top-module $(TOP) $(LINT_MODELS) $(RTL_FILES) \
		> $(LOGS)/verilator_lint.log 2>&1 || { cat $(LOGS)/verilator_lint.log; exit 1; }

sim: $(addprefix $(BUILD)/sim/,$(addsuffix .log,$(BENCH_RUNS)))

$(eval $(call stage_inputs,sim,design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) tools/tools.mk,$(call SIM_RUN,,),$(BUILD)/src.done))

$(BUILD)/sim/%.log: $(BUILD)/sim.inputs
	mkdir -p $(BUILD)/sim
	$(call SIM_RUN,+test=$*,$@.new) || { cat $@.new; exit 1; }
	tail -n 1 $@.new | grep -qx 'BENCH PASS' || { cat $@.new; exit 1; }
	mv $@.new $@

# synthesis
synth: $(BUILD)/synth.done

$(eval $(call stage_inputs,synth,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS) tools/tools.mk,$(SYNTH_RUN)))

$(BUILD)/synth.done: $(BUILD)/synth.inputs
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -n 40 $(LOGS)/synth.log; exit 1; }
	$(call refuse_undefined_reads,$(LOGS)/synth.log)
	touch $@

# layout: each stage script reads the database of the stage before it under $(BUILD) and writes its own
FLOW_COMMON = flow/settings.tcl flow/open.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
pnr = $(PNR) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null || { tail -n 40 $(LOGS)/$(1).log; exit 1; }

floorplan: $(BUILD)/floorplan.done
$(eval $(call stage_inputs,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/synth.done))
$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	$(call pnr,floorplan)
	$(call pnr,scan_swap)
	$(call pnr,pdn)
	touch $@

place: $(BUILD)/place.done
$(eval $(call stage_inputs,place,$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/floorplan.done))
$(BUILD)/place.done: $(BUILD)/place.inputs
	$(call pnr,place)
	touch $@

cts: $(BUILD)/cts.done
$(eval $(call stage_inputs,cts,$(BUILD)/3_place.odb flow/cts.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/place.done))
$(BUILD)/cts.done: $(BUILD)/cts.inputs
	$(call pnr,cts)
	touch $@

route: $(BUILD)/route.done
$(eval $(call stage_inputs,route,$(BUILD)/4_cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/cts.done))
$(BUILD)/route.done: $(BUILD)/route.inputs
	$(call pnr,route)
	touch $@

# the last misses repaired on the routed layout, which becomes the final one
eco: $(BUILD)/eco.done
$(eval $(call stage_inputs,eco,$(BUILD)/5_route.odb flow/eco.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/route.done))
$(BUILD)/eco.done: $(BUILD)/eco.inputs
	$(call pnr,eco)
	touch $@

# the GDS merge
gds: $(BUILD)/gds.done
$(eval $(call stage_inputs,gds,$(BUILD)/final.def flow/gds.py,python3 flow/gds.py,$(BUILD)/eco.done))
$(BUILD)/gds.done: $(BUILD)/gds.inputs
	python3 flow/gds.py $(BUILD)/final.def $(BUILD)/final.gds > $(LOGS)/gds.log 2>&1 || { tail -n 40 $(LOGS)/gds.log; exit 1; }
	touch $@

# hand-off views; each corner's timing view is written in a session of its own
VIEW_CORNERS = ss tt ff
views: $(BUILD)/views.done
$(eval $(call stage_inputs,views,$(BUILD)/final.odb flow/views.tcl $(FLOW_COMMON),$(PNR),$(BUILD)/eco.done))
$(BUILD)/views.done: $(BUILD)/views.inputs
	for corner in $(VIEW_CORNERS); do \
		FLOW_CORNER=$$corner $(PNR) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -n 40 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	touch $@

# equivalence of a netlist with the RTL; the checker refuses paths through links, so it runs in the real folder
EQUIV_NETLIST ?= $(BUILD)/synth.v
EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence
equivalence: $(BUILD)/synth.done
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	python3 tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) scan_out
	$(EQUIV_REF) > $(LOGS)/equivalence_ref.log 2>&1 || { cat $(LOGS)/equivalence_ref.log; exit 1; }
	$(EQUIV_JOB)
	$(EQUIV_RUN) > $(abspath $(LOGS))/equivalence.log 2>&1 || { tail -n 20 $(abspath $(LOGS))/equivalence.log; exit 1; }
	tail -n 1 $(LOGS)/equivalence.log

# sign-off: constraints on the last layout (or the netlist), the sources, and the whole run
EARLY_STAGE ?= place
early_input = $(BUILD)/$(or $(word 2,$(subst :, ,$(filter $(1):%,synth:synth.v floorplan:2_floorplan.def \
	place:3_place.def cts:4_cts.def route:5_route.def eco:final.def))),unknown_stage_$(1))
early: $(BUILD)/$(EARLY_STAGE).done $(BUILD)/src.done
	signoff run $(CONFIG) --early $(call early_input,$(EARLY_STAGE))

CHECK_GROUPS ?= lock,design,bench,mutants,coverage
check: $(BUILD)/src.done
	signoff run $(CONFIG) --only $(CHECK_GROUPS) --out $(BUILD)/signoff_check_$(notdir $(basename $(CONFIG)))

# four cores keep a whole run of this size within the machine's memory. both levels are signed off on the one
# layout, the specification's level and then the 1.2 GHz grade, and a failing level does not stop the next
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS ?= $(TOP) $(TOP)_1200
signoff: gds views own-checks $(BUILD)/src.done
	status=0; for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; exit $$status

# what CI runs: the sources' checks at both levels (mutants and coverage once, since both levels share the
# sources and the bench), the bench in the simulator with the bound checks, the flow at full size through
# detailed routing, the gate on its slack and router violations, the floorplan and scan check, each level's
# constraints on the placed layout, and equivalence of the synthesized and the routed netlist. each own
# check also shows that it fails on a damaged input, and the fault scripts run in the patched copy, whose
# bench is the one that matches the RTL. the two early runs go side by side on the placed database that the
# eco prerequisite has built, so neither starts a make of its own
ci: check rtl-lint sim eco
	$(MAKE) --no-print-directory check CONFIG=signoff/$(TOP)_1200.toml CHECK_GROUPS=lock,design,bench
	sh scripts/test_area_power_split.sh
	cd $(SRC) && SIMULATE="$(SIMULATE)" bash $(CURDIR)/scripts/test_bound_checks.sh
	cd $(SRC) && SIMULATE="$(SIMULATE)" bash $(CURDIR)/scripts/test_port_faults.sh
	cd $(SRC) && SIMULATE="$(SIMULATE)" bash $(CURDIR)/scripts/test_bench_faults.sh
	SIMULATE="$(SIMULATE)" bash scripts/test_overflow_faults.sh $(SRC)
	SIMULATE="$(SIMULATE)" bash scripts/test_count_faults.sh $(SRC)
	cd $(SRC) && SIMULATE="$(SIMULATE)" SIMULATE_ZERO_START="$(SIMULATE_ZERO_START)" bash $(CURDIR)/scripts/test_reset_faults.sh
	LINT_RUN="$(LINT_RUN)" bash scripts/test_undefined_reads.sh
	python3 scripts/flow_gate.py $(LOGS)/eco.log eco signoff/pending
	bash scripts/test_flow_gate.sh $(LOGS)/eco.log
	python3 scripts/check_floorplan.py --build $(BUILD) --placed $(BUILD)/3_place.def
	sh scripts/test_check_floorplan.sh $(BUILD)
	signoff run $(CONFIG) --early $(call early_input,place) > $(LOGS)/early.log 2>&1 & level=$$!; \
	signoff run signoff/$(TOP)_1200.toml --early $(call early_input,place) > $(LOGS)/early_1200.log 2>&1; \
	grade=$$?; wait $$level; level=$$?; tail -n 3 $(LOGS)/early.log $(LOGS)/early_1200.log; \
	[ $$level -eq 0 ] && [ $$grade -eq 0 ] || { cat $(LOGS)/early.log $(LOGS)/early_1200.log; exit 1; }
	$(MAKE) equivalence
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/final.v

clean:
	rm -rf $(BUILD)

include scripts/handoff.mk

# after a change of the die or the grid, the committed feed points are taken from the grid stage again
update-power-sources: $(BUILD)/floorplan.done
	cp $(BUILD)/power_sources.toml signoff/$(TOP).power.toml

# the layout picture of the README, from the routed layout
picture: $(BUILD)/eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def openroad -exit -no_init scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(LOGS)/picture.log; exit 1; }

# throughput of the bench's spread run over eight trace seeds, with the read-port probe bound in, outside CI
MEASURE_SEEDS ?= 1 2 3 4 5 6 7 8
measure-spread: $(BUILD)/sim.inputs
	mkdir -p $(BUILD)/measure
	$(foreach seed,$(MEASURE_SEEDS),$(call SIM_RUN,checks/hae_measure.sv +test=spread +measure +seed=$(seed),$(BUILD)/measure/spread_$(seed).log) &) wait
	python3 scripts/spread_summary.py $(addprefix $(BUILD)/measure/spread_,$(addsuffix .log,$(MEASURE_SEEDS))) \
		> $(BUILD)/measure/summary.txt
	cat $(BUILD)/measure/summary.txt
