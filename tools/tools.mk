# Command lines of the synthesis, layout, simulation and equivalence tools,
# included by the Makefile, which sets the folders and file lists they use

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The flow scripts of OpenROAD, which hold the ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Slow-corner libraries, as synthesis reads them
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIBS)/fakeram7_64x256.lib $(ASAP7_LIBS)/fakeram7_256x32.lib \
    $(ASAP7_LIBS)/fakeram7_256x34.lib $(ASAP7_LIBS)/fakeram7_64x21.lib

# Synthesis
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(MATCH_LEN) $(FUNC_SDC) $(RTL)
# The same into another folder, from other sources: $(call SYNTHESIZE_IN,folder,sources)
SYNTHESIZE_IN = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(MATCH_LEN) $(FUNC_SDC) $(2)

# A speed grade's synthesis into its folder, from its sources and its
# constraint files (separated by commas): $(call SYNTHESIZE_GRADE,folder,sources,constraints)
SYNTHESIZE_GRADE = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(MATCH_LEN) $(3) $(2)

# Layout stages: $(call LAYOUT_STAGE,script,log)
LAYOUT_STAGE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(BUILD) \
    NETLIST=$(SYNTH_DIR)/synth.v FUNC_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Simulation of the bench, four-state: $(call FOUR_STATE,file list,top,plusargs)
FOUR_STATE = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(3)

# The same for a bench of several top-level modules: $(call FOUR_STATE_TOPS,file list,tops,plusargs)
FOUR_STATE_TOPS = $(POPPY) sim -f $(1) $(addprefix --top ,$(2)) --seed 1 --threads $(THREADS) $(3)

# Four-state simulation of a netlist with the kit's cell models and no timing:
# $(call GATE_SIM,file list,top). The gate-level scripts put in {files} and {top}.
GATE_SIM = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS)

# Equivalence of a netlist with the RTL, scan held off and scan_out left out.
# The checker refuses paths through links, so it runs in the real folder.
REFERENCE = $(GATESYN) ref --top denc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL)
EQ_NETLIST = python3 tools/eqcheck_netlist.py $(1) $(EQ_DIR)/in/net.v --top denc --remove-port scan_out
EQ_JOB = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" \
    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
EQUIVALENCE = (cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml)

# The same in another folder, for other sources and another netlist:
# $(call REFERENCE_IN,folder,sources), $(call EQ_NETLIST_IN,folder,netlist),
# $(call EQ_JOB_IN,folder) and $(call EQUIVALENCE_IN,folder)
REFERENCE_IN = $(GATESYN) ref --top denc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2)
EQ_NETLIST_IN = python3 tools/eqcheck_netlist.py $(2) $(1)/in/net.v --top denc --remove-port scan_out
EQ_JOB_IN = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" \
    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in > $(1)/job.yaml
EQUIVALENCE_IN = (cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml)

# Layout stages in a folder of their own, from a netlist of their own:
# $(call LAYOUT_STAGE_IN,script,log,results folder,netlist)
LAYOUT_STAGE_IN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(3) \
    NETLIST=$(4) FUNC_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Layout stages of a speed grade, with its own functional constraints:
# $(call LAYOUT_STAGE_GRADE,script,log,results folder,netlist,constraints)
LAYOUT_STAGE_GRADE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(3) \
    NETLIST=$(4) FUNC_SDC=$(5) THREADS=$(THREADS) \
    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Equivalence of two netlists of one design, register by register, scan held
# off. The folder holds in/golden.v and in/candidate.v: $(call EQ_PAIR_JOB,folder)
# writes the job and $(call EQ_PAIR,folder) runs it there.
EQ_PAIR_JOB = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" \
    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_pair.yaml.in > $(1)/job.yaml
EQ_PAIR = (cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml)

# Versions that key the stages
SYNTHESIS_VERSION = $(GATESYN) --version
LAYOUT_VERSION = $(LAYPNR) --version
FOUR_STATE_VERSION = $(POPPY) --version
EQUIVALENCE_VERSION = $(EQCHECK) --version

# Files that key the equivalence runs
EQ_INPUTS = tools/eqcheck.yaml.in tools/eqcheck_netlist.py
EQ_PAIR_INPUTS = tools/eqcheck_pair.yaml.in
