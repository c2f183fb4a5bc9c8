# ======================================================================
# flow.mk   Layout stages of the motion search unit
# ======================================================================

ifeq ($(origin PNR_EXE),undefined)
include tools/tools.mk
endif

LAYOUT_DESIGN   := motion_search
LAYOUT_BUILD    ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST  ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_THREADS  := 4
LAYOUT_VIEWER   ?= openroad

LAYOUT_SDC_DIR  ?= constraints
LAYOUT_SDCS     := $(wildcard $(LAYOUT_SDC_DIR)/*.sdc)
LAYOUT_MODES    := func bist shift

# The flow repairs against the bist mode, which times every functional
# path and the bist_active fan-out to the collars as well.
LAYOUT_SDC      ?= $(LAYOUT_SDC_DIR)/bist.sdc

# The platform's settings overwrite DONT_USE_CELLS, so the list goes on
# the command line. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Extra settings for a trial run, such as an outline of another size
LAYOUT_ARGS     ?=

# ----------------------------------------------------------------------
# Stage runs
# ----------------------------------------------------------------------

layout_dir = $(abspath $(LAYOUT_BUILD))/$(1)

layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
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
  title == "" || title ~ "^(" sections ")$$" { print }' flow/config.mk

# A stage runs again only when the hash of its inputs, settings and
# options changes; the stamp keeps its date otherwise.
define layout_stamp
$(LAYOUT_BUILD)/$(1)/inputs.sha256: layout-always $(2)
	@mkdir -p $$(@D)
	@{ cat $(2); $$(call config_sections,$(3)); \
	   echo '$(PNR_EXE) $(PNR_VERSION) $(LAYOUT_THREADS) $(LAYOUT_DONT_USE) $(LAYOUT_ARGS)'; } \
	 | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; echo "$(1): inputs unchanged"; else mv $$@.new $$@; fi
endef

.PHONY: layout-always
layout-always:

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

floorplan_inputs := $(LAYOUT_NETLIST) $(LAYOUT_SDCS) \
  $(addprefix flow/,floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl layer_rc.tcl)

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
  $(addprefix flow/,scan_stitch.tcl place_checks.tcl picture.tcl)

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
# Clock tree, routing and finishing
# ----------------------------------------------------------------------

cts_inputs := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def $(LAYOUT_SDCS) flow/post_cts.tcl

$(eval $(call layout_stamp,cts,$(cts_inputs),Design|Corners and parasitics|Clock tree))

$(LAYOUT_BUILD)/cts/4_cts.odb: $(LAYOUT_BUILD)/cts/inputs.sha256
	rm -f $@
	cp $(LAYOUT_BUILD)/place/3_place.odb $(LAYOUT_BUILD)/place/3_place.sdc $(@D)/
	$(call layout_make,cts) do-cts

route_inputs := $(LAYOUT_BUILD)/cts/4_cts.odb

$(eval $(call layout_stamp,route,$(route_inputs),Design|Corners and parasitics|Routing and finishing))

$(LAYOUT_BUILD)/route/5_route.odb: $(LAYOUT_BUILD)/route/inputs.sha256
	rm -f $@
	cp $(LAYOUT_BUILD)/cts/4_cts.odb $(LAYOUT_BUILD)/cts/4_cts.sdc $(@D)/
	$(call layout_make,route) do-route

final_inputs := $(LAYOUT_BUILD)/route/5_route.odb

$(eval $(call layout_stamp,final,$(final_inputs),Design|Corners and parasitics|Routing and finishing))

$(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def: $(LAYOUT_BUILD)/final/inputs.sha256
	rm -f $@
	cp $(LAYOUT_BUILD)/route/5_route.odb $(LAYOUT_BUILD)/route/5_route.sdc $(@D)/
	$(call layout_make,final) do-finish do-gds
	cp $(@D)/6_final.gds $(@D)/$(LAYOUT_DESIGN).gds
	cp $(@D)/6_final.def $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

PLACE_DEF     := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).def
PLACE_NETLIST := $(LAYOUT_BUILD)/place/$(LAYOUT_DESIGN).v
FINAL_DEF     := $(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def
FINAL_GDS     := $(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).gds

.PHONY: floorplan place cts route final layout-check

floorplan: $(LAYOUT_BUILD)/floorplan/2_floorplan.odb
place:     $(PLACE_DEF)
cts:       $(LAYOUT_BUILD)/cts/4_cts.odb
route:     $(LAYOUT_BUILD)/route/5_route.odb
final:     $(FINAL_DEF)

$(PLACE_NETLIST): $(PLACE_DEF)
$(FINAL_GDS): $(FINAL_DEF)

# Floorplan and scan targets held against the placed design
CHECK_DEF ?= $(PLACE_DEF)

layout-check: $(CHECK_DEF)
	$(call layout_make,check) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(abspath $(CHECK_DEF))
