# ---------------------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------
SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

# Runs repeat exactly at a fixed thread count
FLOW_THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,top,sdc,netlist,stage folder,report folder,files)
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stock flow's stages, run by laypnr in OpenROAD's place.
# DONT_USE_CELLS goes on the command line, since the platform sets it after
# the design's settings. DFFHQx4 is barred because it has no scan twin.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*

# $(call layout,config,targets)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) OR_SEED=1 \
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(2)

# $(call layout_script,script,log), a script of the project on a saved stage
layout_script = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call simulate,file list,top,seed,plusargs): compiles and runs at once,
# and ends with exit 1 on an error or a failed assertion
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4)

# $(call simulate_netlist,file list,top,seed,plusargs): a netlist with the
# kit's cell models and no timing checks, from unknown start values
simulate_netlist = $(SIM_EXE) sim -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call reference,top,output,removed output port,libraries,files): the RTL
# as the checker's reference, without the scan outputs that the layout adds
reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) -o $(2) --findings $(2).findings \
	--remove-port $(3) --threads $(FLOW_THREADS) $(5)

# $(call equivalence,folder,job,log): the checker refuses paths through
# links, so it runs in the folder's real path, with its inputs one folder below
equivalence = cd $(1) && cd "$$(pwd -P)" && $(EQUIV_EXE) --config $(2) > $(3) 2>&1
