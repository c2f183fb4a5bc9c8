# ----------------------------------------------------------------------
# tools.mk   Commands of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Thread counts
# ----------------------------------------------------------------------

SYNTH_THREADS := 8
PNR_THREADS   := 4
SIM_THREADS   := 4
EQUIV_THREADS := 4
EQUIV_BUDGET  := 1800

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(call synth_run,OUT_DIR,DESIGN_JSON): netlist TOP.v, libraries.txt,
# stages/ and reports of the level that the design description names
synth_run = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) $(2)

# $(call release_synth_run,CHECKOUT): a release's own synthesis script in
# its checkout, with the netlist, libraries.txt and stages/ in synth/
release_synth_run = cd $(1) && gatesyn tools/synth.tcl synth $(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

PNR_EXE     := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# $(call pnr_run,SCRIPT,LOG): a layout script in batch, from the root
pnr_run = $(PNR_EXE) -no_init -no_splash -exit -threads $(PNR_THREADS) -log $(2) $(1)

# Options of the clock tree builder. The tree is balanced to 20 ps.
# Unbounded, laypnr spread the registers over 48 ps at sign-off, and a
# gradient lane's operand registers reached the clock after its product
# registers on the other branch of a level-two buffer; bounded, the
# spread was 30 ps (run r20).
PNR_CTS_OPTIONS := -max_skew 20

# The eight-lane derivative's tree spans a die twice the size. With
# laypnr's slew aim lowered to 45 ps it buffers long nets more often, and
# the latest sink came from 439.5 to 347.0 ps (run r41).
ifeq ($(DESIGN),motion_search_x8)
PNR_CTS_OPTIONS += -max_slew 45
endif

# Settings of laypnr's repairs, which the floorplan stores in the
# database for every later stage (tools/layout_settings.tcl).
PNR_SETTINGS_TCL := tools/layout_settings.tcl
PNR_SETTINGS     := LAYOUT_TOOL_TCL=$(abspath $(PNR_SETTINGS_TCL))

# Options of the hold repair in the ECO. Without -hold_missed_only,
# laypnr also pads every end that meets hold narrowly (RSZ-9495), which
# put some 4,000 buffers into the routed block for 55 ends.
ECO_HOLD_OPTIONS := -hold_missed_only

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

SIM_VERSION := $(shell poppy --version 2>/dev/null)

# $(call sim_run,TOP,FILES,PLUSARGS): compiles and runs in four states
sim_run = poppy sim --threads $(SIM_THREADS) --top $(1) $(2) $(3)

# $(call sim_gate_run,TOP,FILES,PLUSARGS): a gate netlist with the kit's
# cell models, in four states, with their timing checks and paths off
sim_gate_run = poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) $(2) $(3)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(call equiv_run,NETLIST,SYNTH_DIR,OUT_DIR,DESIGN_JSON): exit 0 only
# when proved
equiv_run = $(CURDIR)/tools/equiv.sh $(1) $(2) $(3) $(EQUIV_THREADS) $(EQUIV_BUDGET) $(4)
