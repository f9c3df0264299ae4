ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef
THREADS ?= 8

# cell libraries at the slow corner, by threshold flavour, and the macro's typical view
SYNTH_VT ?= RVT LVT
cell_libs = $(foreach vt,$(or $(2),$(SYNTH_VT)),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SYNTH_LIBS = $(call cell_libs,SS)
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
vt_tag = $(patsubst %VT,%,$(1))
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

# the platform's bars (small drives, scan flops and clock gates for inference), flops without a scan twin, latches
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# synthesis
SYNTH = gatesyn
SYNTH_RUN = env SYNTH_TOP='$(TOP)' SYNTH_OUT='$(BUILD)' SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(FUNC_SDC)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(THREADS)' \
  $(SYNTH) --run-record $(BUILD)/synth.run.json tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl

# lint, with the kit cell and the macro given by the simulation models
LINT_MODELS = tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv
LINT_RUN = $(SYNTH) lint --top $(TOP) --rules chip --portable $(addprefix --ours ,$(LINT_MODELS)) $(RTL_FILES)

# a read that can pass an array's end is x in simulation and any value in the netlist, so a lint or
# synthesis log that reports one fails its step: $(call refuse_undefined_reads,log)
export UNDEFINED_READ = [SV-276]
refuse_undefined_reads = ! grep -F '$(UNDEFINED_READ)' $(1)

# simulation of one bench run: $(call SIM_RUN,plusargs,log)
SIM = poppy
SIM_MODELS = $(LINT_MODELS)
SIM_RUN = $(SIM) sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed 1 $(1) > $(2) 2>&1

# layout: $(PNR) SCRIPT, from the repository's root
PNR = laypnr -exit -no_init -threads $(THREADS)

# equivalence of a netlist with the RTL, in the folder $(EQUIV_DIR), whose inputs lie in its folder in/
EQUIV = eqcheck
EQUIV_WALL_S ?= 3600
# the layout's repair also places SLVT cells, so the equivalence job reads every flavour
EQUIV_LIBS = $(call cell_libs,SS,RVT LVT SLVT) $(MACRO_LIBS)
EQUIV_REF = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e "s|',]|']|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
EQUIV_RUN = cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
EQUIV_INPUTS = tools/eqcheck.yaml tools/strip_ports.py

# the tree builder's own options, read by flow/cts.tcl
export FLOW_CTS_HOOK = tools/hooks/cts.tcl

# an own check's bench, four-state from X: $(SIMULATE) TOP FILES... PLUSARGS
SIMULATE = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS) --top
# the same from a start of zeros, for the power-up state of a gated lane, which an unknown enable would clock
SIMULATE_ZERO_START = $(SIM) sim --seed 1 --x-initial 0 --threads $(THREADS) --build-threads $(THREADS) --top
