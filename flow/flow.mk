# ======================================================================
# flow.mk   Layout stages of the motion search unit
# ======================================================================

ifeq ($(origin PNR_EXE),undefined)
include tools/tools.mk
endif

LAYOUT_DESIGN   := $(or $(TOP),motion_search)
LAYOUT_BUILD    ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST  ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_THREADS  := 4
ROUTE_THREADS   := 8
ROUTE_STAGES    := grt route final eco
LAYOUT_VIEWER   ?= openroad
LAYOUT_STREAMER ?= klayout

LAYOUT_SDC_DIR  ?= $(or $(SDC_DIR),constraints)
LAYOUT_SDCS     := $(or $(SDC_FILES),$(wildcard $(LAYOUT_SDC_DIR)/*.sdc))
LAYOUT_MODES    := func bist shift

# The flow repairs against the bist mode, which times every functional
# path and the bist_active fan-out to the collars as well.
LAYOUT_SDC      ?= $(LAYOUT_SDC_DIR)/bist.sdc

# The platform's settings overwrite DONT_USE_CELLS, so the list goes on
# the command line. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Extra settings for a trial run, such as an outline of another size
LAYOUT_ARGS     ?=

# A level's own settings and scripts stand in flow/LEVEL/ and replace
# those of the same name in flow/.
layout_script   = $(firstword $(wildcard flow/$(LAYOUT_DESIGN)/$(1)) flow/$(1))
LAYOUT_CONFIG   := $(call layout_script,config.mk)

# The stage whose database is handed off: the hold ECO on the routed block
HANDOFF_STAGE   := eco

# ----------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------

layout_dir = $(abspath $(LAYOUT_BUILD))/$(1)

layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(if $(filter $(ROUTE_STAGES),$(1)),$(ROUTE_THREADS),$(LAYOUT_THREADS)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  CLOCK_TREE_TOOL_ARGS='$(PNR_CTS_OPTIONS)' $(PNR_SETTINGS) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  MODE_SDC_FILES='$(foreach mode,$(LAYOUT_MODES),$(abspath $(LAYOUT_SDC_DIR)/$(mode).sdc))' \
  WORK_HOME=$(abspath $(LAYOUT_BUILD)) \
  RESULTS_DIR=$(call layout_dir,$(1)) \
  LOG_DIR=$(call layout_dir,$(1))/logs \
  REPORTS_DIR=$(call layout_dir,$(1))/reports \
  OBJECTS_DIR=$(call layout_dir,$(1))/objects \
  $(LAYOUT_ARGS)

# The settings of a stage are the untitled head of config.mk and the
# sections named.
config_sections = awk -v sections='$(1)' ' \
  /^\# -+$$/ { rule = 1; next } \
  rule && /^\# / { title = substr($$0, 3); rule = 0; next } \
  { rule = 0 } \
  title == "" || title ~ "^(" sections ")$$" { print }' $(LAYOUT_CONFIG)

# A stage runs again only when the hash of its inputs, settings and
# options changes; the stamp keeps its date otherwise.
define layout_stamp
$(LAYOUT_BUILD)/$(1)/inputs.sha256: layout-always $(2)
	@mkdir -p $$(@D)
	@{ cat $(2); $$(call config_sections,$(3)); \
	   echo '$(PNR_EXE) $(PNR_VERSION) $(if $(filter $(ROUTE_STAGES),$(1)),$(ROUTE_THREADS),$(LAYOUT_THREADS)) $(LAYOUT_DONT_USE) $(PNR_CTS_OPTIONS) $(PNR_SETTINGS_TCL) $(LAYOUT_ARGS)'; } \
	 | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; echo "$(1): inputs unchanged"; else mv $$@.new $$@; fi
endef

.PHONY: layout-always
layout-always:

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

floorplan_inputs := $(LAYOUT_NETLIST) $(LAYOUT_SDCS) $(PNR_SETTINGS_TCL) \
  $(foreach script,floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl layer_rc.tcl,$(call layout_script,$(script)))

$(eval $(call layout_stamp,floorplan,$(floorplan_inputs),Design|Corners and parasitics|Floorplan))

$(LAYOUT_BUILD)/floorplan/2_floorplan.odb: $(LAYOUT_BUILD)/floorplan/inputs.sha256
	rm -f $@
	cp $(LAYOUT_NETLIST) $(@D)/1_2_yosys.v
	echo 'source $(abspath $(LAYOUT_SDC))' > $(@D)/1_2_yosys.sdc
	$(call layout_make,floorplan) do-1_synth do-floorplan

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

place_inputs := $(LAYOUT_BUILD)/floorplan/2_floorplan.odb $(LAYOUT_SDCS) \
  $(foreach script,global_place_hook.tcl reset_place.tcl scan_stitch.tcl spare_plan.tcl spares.tcl place_checks.tcl \
  path_classes.tcl picture.tcl,$(call layout_script,$(script)))

$(eval $(call layout_stamp,place,$(place_inputs),Design|Corners and parasitics|Placement))

# Placement fails on an illegal macro, an unconnected supply pin, a
# constraint that matches nothing or an unconstrained endpoint, in any mode.
$(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def: $(LAYOUT_BUILD)/place/inputs.sha256
	rm -f $@ $(@D)/reports/3_timing_summary.txt
	cp $(LAYOUT_BUILD)/floorplan/2_floorplan.odb $(LAYOUT_BUILD)/floorplan/2_floorplan.sdc $(@D)/
	$(call layout_make,place) do-place
	layout=1; for mode in $(LAYOUT_MODES); do \
	  $(call layout_make,place) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) \
	    RUN_LOG_NAME_STEM=3_6_checks_$$mode PLACE_CHECK_MODE=$$mode PLACE_CHECK_LAYOUT=$$layout \
	    PLACE_CHECK_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc || exit 1; \
	  layout=0; \
	done
	QT_QPA_PLATFORM=offscreen $(call layout_make,place) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=3_7_picture OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  PICTURE_DEF=$(@D)/3_place.def PICTURE_FILE=$(abspath $(LAYOUT_BUILD))/$(LAYOUT_DESIGN)_place.png
	cp $(@D)/3_place.v $(@D)/$(LAYOUT_DESIGN).v
	cp $(@D)/3_place.def $@

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

cts_inputs := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def $(LAYOUT_SDCS) \
  $(foreach script,clock_trunk.tcl post_cts.tcl layout.sdc layer_rc.tcl timing_summary.tcl path_classes.tcl,$(call layout_script,$(script)))

$(eval $(call layout_stamp,cts,$(cts_inputs),Design|Corners and parasitics|Clock tree))

$(LAYOUT_BUILD)/cts/4_cts.odb: $(LAYOUT_BUILD)/cts/inputs.sha256
	rm -f $@ $(@D)/reports/timing_summary.txt
	cp $(LAYOUT_BUILD)/place/3_place.odb $(LAYOUT_BUILD)/place/3_place.sdc $(@D)/
	$(call layout_make,cts) do-cts

# ----------------------------------------------------------------------
# Trial clock tree
# ----------------------------------------------------------------------

# The planned trunk and the tree on the placed design, without the port
# buffers and repair of the clock tree stage, held to the insertion delay
# and skew targets at every sink, macros included. TRIAL_DB names another
# database to measure.
TRIAL_DIR := $(LAYOUT_BUILD)/cts_trial
TRIAL_DB  ?= $(TRIAL_DIR)/4_cts.odb

.PHONY: clock-trial clock-trial-tree
clock-trial-tree: $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp $(LAYOUT_BUILD)/place/3_place.odb $(LAYOUT_BUILD)/place/3_place.sdc $(TRIAL_DIR)/
	$(call layout_make,cts_trial) do-cts CLOCK_TRIAL=1

clock-trial: $(if $(filter $(TRIAL_DIR)/4_cts.odb,$(TRIAL_DB)),clock-trial-tree)
	$(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_targets.tcl) \
	  RUN_LOG_NAME_STEM=clock_trial CHECK_DEF=$(abspath $(TRIAL_DB)) CHECK_SPEF= \
	  CHECK_SDC=$(abspath $(LAYOUT_SDC_DIR)/func.sdc) CHECK_TARGETS=clock

# The clock path of the latest and the earliest sink, stage by stage, on
# a layout: the hand-off database with its extraction by default, or
# CLOCK_PATHS_DB alone with the placement's estimate.
CLOCK_PATHS_DB   ?= $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/6_final.odb
CLOCK_PATHS_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_PATHS_DB)),$(dir $(CLOCK_PATHS_DB))6_final.spef)

.PHONY: clock-paths
clock-paths:
	$(call layout_make,check) run RUN_SCRIPT=$(abspath runs/clock_paths.tcl) \
	  RUN_LOG_NAME_STEM=clock_paths CLOCK_DB=$(abspath $(CLOCK_PATHS_DB)) \
	  CLOCK_SPEF=$(if $(CLOCK_PATHS_SPEF),$(abspath $(CLOCK_PATHS_SPEF))) \
	  CLOCK_SDC=$(abspath $(LAYOUT_SDC_DIR)/func.sdc)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The router fails on a gcell edge short of tracks, and the stage on
# setup worse than ROUTE_SETUP_FLOOR, so that no detailed route starts
# from a layout that cannot close.
grt_inputs := $(LAYOUT_BUILD)/cts/4_cts.odb $(addprefix flow/,global_route_setup.tcl global_route_checks.tcl timing_summary.tcl path_classes.tcl)

$(eval $(call layout_stamp,grt,$(grt_inputs),Design|Corners and parasitics|Global route))

$(LAYOUT_BUILD)/grt/5_1_grt.odb: $(LAYOUT_BUILD)/grt/inputs.sha256
	rm -f $@ $(@D)/reports/timing_summary.txt
	cp $(LAYOUT_BUILD)/cts/4_cts.odb $(LAYOUT_BUILD)/cts/4_cts.sdc $(@D)/
	$(call layout_make,grt) do-5_1_grt

# ----------------------------------------------------------------------
# Detailed route, antennas and filler cells
# ----------------------------------------------------------------------

route_inputs := $(LAYOUT_BUILD)/grt/5_1_grt.odb flow/route_checks.tcl

$(eval $(call layout_stamp,route,$(route_inputs),Design|Corners and parasitics|Detailed route))

$(LAYOUT_BUILD)/route/5_route.odb: $(LAYOUT_BUILD)/route/inputs.sha256
	rm -f $@
	cp $(LAYOUT_BUILD)/grt/5_1_grt.odb $(LAYOUT_BUILD)/grt/5_1_grt.sdc $(LAYOUT_BUILD)/grt/route.guide $(@D)/
	$(call layout_make,route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------
# Final database, DEF, GDS and picture
# ----------------------------------------------------------------------

# The DEF is written ahead of the extraction, which drops the router's
# patches. The GDS is merged in the stage's own folder, where the layer
# file finds its LEFs, and its pin shapes are copied onto the metal.
final_inputs := $(LAYOUT_BUILD)/route/5_route.odb $(addprefix flow/,final_report.tcl timing_summary.tcl path_classes.tcl gds_pins.py picture.tcl)

$(eval $(call layout_stamp,final,$(final_inputs),Design|Corners and parasitics|Finishing))

$(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def: $(LAYOUT_BUILD)/final/inputs.sha256
	rm -f $@ $(@D)/$(LAYOUT_DESIGN).gds $(@D)/reports/timing_summary.txt
	cp $(LAYOUT_BUILD)/route/5_route.odb $(LAYOUT_BUILD)/route/5_route.sdc $(@D)/
	$(call layout_make,final) do-finish do-gds
	$(LAYOUT_STREAMER) -b -r flow/gds_pins.py -rd input=$(@D)/6_final.gds -rd output=$(@D)/$(LAYOUT_DESIGN).gds \
	  -rd tech=$(@D)/objects/klayout.lyt > $(@D)/logs/6_pins.log
	QT_QPA_PLATFORM=offscreen $(call layout_make,final) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=6_picture OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  PICTURE_DEF=$(@D)/6_final.def PICTURE_FILE=$(abspath $(LAYOUT_BUILD))/$(LAYOUT_DESIGN)_final.png
	cp $(@D)/6_final.v $(@D)/$(LAYOUT_DESIGN).v
	cp $(@D)/6_final.spef $(@D)/$(LAYOUT_DESIGN).spef
	cp $(@D)/6_final.def $@

# ----------------------------------------------------------------------
# Hold ECO on the routed database
# ----------------------------------------------------------------------

# Hold buffers go into the final database with every other cell locked,
# and only their nets are routed again. The stock report then writes the
# database, DEF and netlist ahead of the extraction, and the GDS is merged
# as in the final stage.
eco_inputs := $(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def $(LAYOUT_SDCS) tools/tools.mk \
  $(addprefix flow/,eco.tcl layer_rc.tcl global_route_setup.tcl route_checks.tcl \
  final_report.tcl timing_summary.tcl gds_pins.py)

$(eval $(call layout_stamp,eco,$(eco_inputs),Design|Corners and parasitics|Clock tree|Global route|Finishing|Hold ECO))

$(LAYOUT_BUILD)/eco/$(LAYOUT_DESIGN).def: $(LAYOUT_BUILD)/eco/inputs.sha256
	rm -f $@ $(@D)/$(LAYOUT_DESIGN).gds $(@D)/6_1_fill.odb $(@D)/reports/timing_summary.txt
	$(call layout_make,eco) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DATABASE=$(call layout_dir,final)/6_final.odb ECO_SPEF=$(call layout_dir,final)/6_final.spef \
	  ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
	test -f $(@D)/6_1_fill.odb
	cp $(LAYOUT_BUILD)/final/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(LAYOUT_BUILD)/final/6_final.sdc $(@D)/6_final.sdc
	$(call layout_make,eco) do-6_report do-gds
	$(LAYOUT_STREAMER) -b -r flow/gds_pins.py -rd input=$(@D)/6_final.gds -rd output=$(@D)/$(LAYOUT_DESIGN).gds \
	  -rd tech=$(@D)/objects/klayout.lyt > $(@D)/logs/6_pins.log
	cp $(@D)/6_final.v $(@D)/$(LAYOUT_DESIGN).v
	cp $(@D)/6_final.spef $(@D)/$(LAYOUT_DESIGN).spef
	cp $(@D)/6_final.def $@

# ----------------------------------------------------------------------
# Picture of the signed-off layout
# ----------------------------------------------------------------------

$(LAYOUT_BUILD)/$(LAYOUT_DESIGN)_eco.png: $(LAYOUT_BUILD)/eco/$(LAYOUT_DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call layout_make,eco) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=7_picture OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  PICTURE_DEF=$(abspath $(LAYOUT_BUILD)/eco/$(LAYOUT_DESIGN).def) PICTURE_FILE=$(abspath $@)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, abstract, netlist, Liberty and SPEF of each corner, the SDC of
# each mode as read, with its sourced files resolved, and the STIL scan
# description. The kit's rules give one set of extraction values, so every
# corner's SPEF is one extraction. The functional model serves func and
# bist, and the shift model the scan pins. The layout is built and
# repaired at SS and FF alone, and TT is a corner of the views only. The
# corners run from the slowest to the fastest, the order in which the
# views check holds their clock arrivals.
VIEWS_DIR    := $(LAYOUT_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEWS        := $(addprefix $(VIEWS_DIR)/$(LAYOUT_DESIGN),.gds .lef .v .stil \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(LAYOUT_MODES),_$(mode).sdc))

# The views come from the ECO stage's folder but only time, so they take
# the layout's thread count, not the router's.
view_run = $(call layout_make,$(HANDOFF_STAGE)) NUM_CORES=$(LAYOUT_THREADS) run RUN_SCRIPT=$(abspath flow/views.tcl) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_DATABASE=$(call layout_dir,$(HANDOFF_STAGE))/6_final.odb \
  VIEW_SPEF=$(call layout_dir,$(HANDOFF_STAGE))/6_final.spef

# The views are written again when the corners or their libraries change.
$(VIEWS_DIR)/$(LAYOUT_DESIGN).lef: $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).def flow/views.tcl flow/scan_description.py \
  flow/flow.mk $(LAYOUT_CONFIG)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  for model in func shift; do \
	    $(view_run) RUN_LOG_NAME_STEM=7_views_$${model}_$$corner VIEW_CORNER=$$corner VIEW_MODEL=$$model \
	      VIEW_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$model.sdc || exit 1; \
	  done; \
	done
	for mode in $(LAYOUT_MODES); do \
	  $(view_run) RUN_LOG_NAME_STEM=7_views_$$mode VIEW_CORNER=slow VIEW_MODE=$$mode \
	    VIEW_SDC=$(abspath $(LAYOUT_SDC_DIR))/$$mode.sdc || exit 1; \
	done
	cp $(FINAL_GDS) $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).v $(@D)/
	python3 flow/scan_description.py $(@D)/$(LAYOUT_DESIGN).v $(@D)/$(LAYOUT_DESIGN).stil $(KIT_CELLS)

$(filter-out %.lef,$(VIEWS)): $(VIEWS_DIR)/$(LAYOUT_DESIGN).lef

# The views are read back in fresh sessions: the abstract against the
# die and the netlist, the netlist, SPEF and SDC of every corner and
# mode timed flat, alone and against the SoC side of the ports, each
# timing model against the port budgets and the flat slacks, the corners
# against each other, and the GDS against the abstract's pins. Every
# step runs even after a failure.
VIEWS_CHECK_DIR := $(LAYOUT_BUILD)/views_check

views_check_run = $(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_views.tcl) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_CHECK_STEP=$(1) \
  RUN_LOG_NAME_STEM=views_$(2)

.PHONY: views-check
views-check: $(VIEWS)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	$(call views_check_run,abstract,abstract) CHECK_DEF=$(abspath $(FINAL_DEF)) || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(LAYOUT_MODES); do \
	    $(call views_check_run,block,block_$${corner}_$$mode) VIEW_CORNER=$$corner VIEW_MODE=$$mode || status=1; \
	    $(call views_check_run,flat,flat_$${corner}_$$mode) VIEW_CORNER=$$corner VIEW_MODE=$$mode || status=1; \
	  done; \
	  for model in func shift; do \
	    $(call views_check_run,model,model_$${model}_$$corner) VIEW_CORNER=$$corner VIEW_MODEL=$$model || status=1; \
	  done; \
	done; \
	$(call views_check_run,corners,corners) VIEW_CORNERS='$(VIEW_CORNERS)' || status=1; \
	$(LAYOUT_STREAMER) -b -r flow/check_views_gds.py -rd design=$(LAYOUT_DESIGN) -rd gds=$(VIEWS_DIR)/$(LAYOUT_DESIGN).gds \
	  -rd lef=$(VIEWS_DIR)/$(LAYOUT_DESIGN).lef -rd tech=$(LAYOUT_BUILD)/$(HANDOFF_STAGE)/objects/klayout.lyt || status=1; \
	if [ $$status = 0 ]; then echo "views-check: pass"; else echo "views-check: FAIL, see $(VIEWS_CHECK_DIR)"; exit 1; fi

# ----------------------------------------------------------------------
# Paths from input ports to output ports
# ----------------------------------------------------------------------

# No input port may reach an output port through logic alone, in any
# mode: neither in the timing of the routed block with its extraction,
# nor as an arc of the hand-off timing models. Every step runs even
# after a failure.
PORT_PATHS_DB    ?= $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/6_final.odb
PORT_PATHS_SPEF  ?= $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/6_final.spef
PORT_PATHS_VIEWS ?= $(VIEWS_DIR)
PORT_PATHS_DIR   ?= $(LAYOUT_BUILD)/port_paths
PORT_PATHS_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(foreach model,_ _shift_, \
  $(PORT_PATHS_VIEWS)/$(LAYOUT_DESIGN)$(model)$(corner).lib))

port_paths_run = $(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_port_paths.tcl) \
  RUN_LOG_NAME_STEM=port_paths_$(1) PORT_PATHS_MODE=$(1) PORT_PATHS_SDC=$(abspath $(LAYOUT_SDC_DIR))/$(1).sdc \
  PORT_PATHS_DB=$(abspath $(PORT_PATHS_DB)) PORT_PATHS_SPEF=$(abspath $(PORT_PATHS_SPEF))

.PHONY: port-paths
port-paths: $(PORT_PATHS_DB) $(PORT_PATHS_SPEF) $(PORT_PATHS_LIBS)
	rm -rf $(PORT_PATHS_DIR)
	mkdir -p $(PORT_PATHS_DIR)
	status=0; \
	for mode in $(LAYOUT_MODES); do \
	  log=$(PORT_PATHS_DIR)/timing_$$mode.log; \
	  $(call port_paths_run,$$mode) > $$log 2>&1 || status=1; \
	  grep -E '^check_port_paths: ' $$log || { tail -n 5 $$log; status=1; }; \
	  grep -qE "^check_port_paths: $$mode: 0 paths" $$log || status=1; \
	done; \
	python3 flow/check_port_arcs.py $(PORT_PATHS_LIBS) > $(PORT_PATHS_DIR)/views.log 2>&1 || status=1; \
	cat $(PORT_PATHS_DIR)/views.log; \
	if [ $$status = 0 ]; then echo "port-paths: PASS"; else echo "port-paths: FAIL, see $(PORT_PATHS_DIR)"; exit 1; fi

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

PLACE_DEF     := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def
PLACE_NETLIST := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).v
FINAL_DEF     := $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).def
FINAL_GDS     := $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).gds

.PHONY: floorplan place cts grt route final eco layout-check layout-targets

floorplan: $(LAYOUT_BUILD)/floorplan/2_floorplan.odb
place:     $(PLACE_DEF)
cts:       $(LAYOUT_BUILD)/cts/4_cts.odb
grt:       $(LAYOUT_BUILD)/grt/5_1_grt.odb
route:     $(LAYOUT_BUILD)/route/5_route.odb
final:     $(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def
eco:       $(LAYOUT_BUILD)/eco/$(LAYOUT_DESIGN).def $(LAYOUT_BUILD)/$(LAYOUT_DESIGN)_eco.png

$(PLACE_NETLIST): $(PLACE_DEF)
$(FINAL_GDS): $(FINAL_DEF)

# Floorplan and scan targets held against the placed design
CHECK_DEF ?= $(PLACE_DEF)

# Spares that a metal-only change uses, with its groups
CHECK_SPARES ?=

layout-check: $(CHECK_DEF)
	$(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  CHECK_SPARES=$(if $(CHECK_SPARES),$(abspath $(CHECK_SPARES)))

# Clock, SLVT and macro margin targets held against the final layout and
# its extraction
TARGETS_DEF  ?= $(FINAL_DEF)
TARGETS_SPEF ?= $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).spef
TARGETS_SDC  ?= $(LAYOUT_SDC_DIR)/func.sdc

layout-targets: $(TARGETS_DEF)
	$(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_targets.tcl) \
	  RUN_LOG_NAME_STEM=check_targets CHECK_DEF=$(abspath $(TARGETS_DEF)) \
	  CHECK_SPEF=$(if $(TARGETS_SPEF),$(abspath $(TARGETS_SPEF))) CHECK_SDC=$(abspath $(TARGETS_SDC))
