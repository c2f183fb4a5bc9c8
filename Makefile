# ----------------------------------------------------------------------
# Makefile   Build, checks and hand-off of the motion search unit
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# The level that a call builds: the four-lane product by default, or
# DESIGN=motion_search_x8 for the eight-lane derivative. Each level has
# its own design description, constraints, flow settings and build folder.
DESIGN        ?= motion_search

# The four-lane product builds as the 1.1 GHz grade. The 1.0 GHz limits
# stay beside it for the releases built from their own commits.
ifeq ($(DESIGN),motion_search)
DESIGN_JSON   ?= design.json
SIGNOFF       := signoff/motion_search_1g1.toml
SDC_DIR       := constraints
SDC_FILES     := $(wildcard constraints/*.sdc)
else
DESIGN_JSON   ?= designs/$(DESIGN).json
SIGNOFF       := signoff/$(DESIGN).toml
SDC_DIR       := constraints/$(DESIGN)
SDC_FILES     := $(wildcard $(SDC_DIR)/*.sdc) constraints/clock.sdc constraints/ports.sdc
endif

TOP           := $(shell jq -r .top $(DESIGN_JSON))
BUILD         := build/$(TOP)
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

RTL_FILES     := $(shell jq -r '.files[]' $(DESIGN_JSON))

# ----------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------

# $(call record_inputs,FILES,WORDS) in the recipe of a .sha target that
# depends on FORCE. The file is rewritten only when the contents of the
# inputs or the words change, so stages behind it follow content, not
# dates.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR    := $(BUILD)/synth
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call record_inputs,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_THREADS))

$(SYNTH_NET): $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_DIR),$(DESIGN_JSON)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NET)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := $(shell jq -r .bench.top $(DESIGN_JSON))
BENCH_FILES  := $(shell jq -r '.bench.files // [] | .[]' $(DESIGN_JSON))
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
BENCH_DEFINES := $(shell jq -r '.bench.defines // {} | to_entries[] | "+define+\(.key)=\(.value)"' $(DESIGN_JSON))

# Packages first, then the macro and cell models, the RTL and the bench.
MODEL_FILES  := $(wildcard tb/sram/*_pkg.sv) \
                $(filter-out %_pkg.sv,$(wildcard tb/sram/*.sv)) \
                $(wildcard tb/cells/*.sv)
BENCH_SOURCES := $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES)
BENCH_INPUTS  := $(DESIGN_JSON) $(BENCH_SOURCES)

$(BENCH_DIR)/inputs.sha: FORCE
	$(call record_inputs,$(BENCH_INPUTS),$(shell verilator --version) $(BENCH_DEFINES))

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/inputs.sha
	rm -rf $(BENCH_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --top-module $(BENCH_TOP) -o bench \
	    --Mdir $(BENCH_DIR)/obj -j 4 '$(BENCH_DEFINES)' \
	    $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each plusargs entry of design.json runs in both simulators. A run
# passes as in sign-off: it exits with 0, no line says BENCH FAIL, and
# its last line other than figures and the simulator's own report is
# BENCH PASS.
bench_verdict = last=$$(grep -vE '^(FIGURE |SIGNOFF |- |\s*$$)' $$log | tail -n 1); \
    if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%(Error|Fatal)' $$log; then \
        echo "bench $$name, $(1): pass"; \
    else \
        echo "bench $$name, $(1): FAIL, see $$log"; tail -n 5 $$log; exit 1; \
    fi

# BENCH_RUN_LIST names a file of further runs, one set of plusargs a line.
BENCH_RUN_LIST ?=

.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@{ jq -r '.bench.plusargs[]' $(DESIGN_JSON); if [ -n "$(BENCH_RUN_LIST)" ]; then cat $(BENCH_RUN_LIST); fi; } \
	  | awk '!seen[$$0]++' | while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' /' ',_'); \
	    log=$(BENCH_DIR)/verilator.$$name.log; \
	    $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	    $(call bench_verdict,Verilator); \
	    log=$(BENCH_DIR)/simulator.$$name.log; \
	    $(call sim_run,$(BENCH_TOP),'$(BENCH_DEFINES)' $(BENCH_SOURCES),$$args +period_ns=$(BENCH_PERIOD)) > $$log 2>&1 && status=0 || status=$$?; \
	    $(call bench_verdict,simulator); \
	done

# The copy of the testbench that compares every pair's cost at the argmin
# binds a monitor into the design, so it stands apart from the portable
# bench, with its files as the sign-off configuration lists them.
PAIR_BENCH_FILES := $(shell python3 -c "import tomllib; \
    print(' '.join(tomllib.load(open('$(SIGNOFF)', 'rb')).get('extra_bench', [{}])[0].get('files', [])))")

.PHONY: bench-pairs
bench-pairs:
	@mkdir -p $(BENCH_DIR)_pairs
	python3 -c "import tomllib; \
	    print('\n'.join(tomllib.load(open('$(SIGNOFF)', 'rb'))['extra_bench'][0]['plusargs']))" \
	    > $(BENCH_DIR)_pairs/runs.txt
	$(MAKE) bench BENCH_DIR=$(BENCH_DIR)_pairs BENCH_FILES="$(PAIR_BENCH_FILES)" \
	    BENCH_RUN_LIST=$(BENCH_DIR)_pairs/runs.txt
	@for log in $(BENCH_DIR)_pairs/verilator.*.log; do \
	    echo "$$(basename $$log .log | cut -d. -f2-): $$(grep -m 1 'pairs compared' $$log)"; \
	done
	@grep '^FIGURE macro_' $(BENCH_DIR)_pairs/verilator.test=workload.log

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The placed netlist of the flow, with its scan chains stitched, against
# the RTL. The synthesized netlist has a target of its own.
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv equiv-synth
equiv: $(PLACE_NETLIST) $(SYNTH_NET)
	$(call equiv_run,$(PLACE_NETLIST),$(SYNTH_DIR),$(EQUIV_DIR)/place,$(DESIGN_JSON))

equiv-synth: $(SYNTH_NET)
	$(call equiv_run,$(SYNTH_NET),$(SYNTH_DIR),$(EQUIV_DIR)/synth,$(DESIGN_JSON))

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: early signoff
early: $(PLACE_DEF)
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --early $(PLACE_DEF) --out $(BUILD)/early

# Every check runs even after a failure, so one run lists all misses.
FINAL_NETLIST := $(LAYOUT_BUILD)/$(HANDOFF_STAGE)/$(LAYOUT_DESIGN).v

signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NET)
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) power-groups || status=1; \
	$(MAKE) layout-check CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) layout-targets || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) port-paths || status=1; \
	$(MAKE) checks SCAN_NETLIST=$(FINAL_NETLIST) SCAN_STIL=$(VIEWS_DIR)/$(LAYOUT_DESIGN).stil \
	    RESET_X_NETLIST=$(FINAL_NETLIST) BIST_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# Power of a sign-off run by group and unit, with the registers that
# stand behind clock gates in the layout that it judged. Release 2.1's
# logic must draw 10% less than release 2.0's 19.24 mW (run r27). That
# limit is the four-lane product's, so the derivative's groups are
# reported without one.
SIGNOFF_OUT    ?= build/signoff/$(basename $(notdir $(SIGNOFF)))
SIGNOFF_LIMITS := $(SIGNOFF:.toml=.limits.toml)

ifeq ($(DESIGN),motion_search)
LOGIC_POWER_MAX_MW := 17.32
else
LOGIC_POWER_MAX_MW :=
endif

.PHONY: power-groups
power-groups:
	GATING_DB=$(LAYOUT_BUILD)/$(HANDOFF_STAGE)/6_final.odb GATING_OUT=$(SIGNOFF_OUT)/power/gating.tsv \
	    $(call pnr_run,runs/clock_gating.tcl,$(SIGNOFF_OUT)/power/gating.log) > /dev/null
	python3 runs/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/power/gating.tsv \
	    $(SIGNOFF_LIMITS) $(LOGIC_POWER_MAX_MW)

# The same limit on a small instance table of tests/cases, which the
# planted fault of the check raises over it.
POWER_CASE ?= tests/cases/power

.PHONY: power-limit
power-limit:
	@if [ -z "$(LOGIC_POWER_MAX_MW)" ]; then \
	    echo "power-limit: FAIL, $(TOP) has no logic power limit"; exit 1; \
	fi
	python3 runs/power_groups.py $(POWER_CASE)/instances.tsv $(POWER_CASE)/gating.tsv \
	    $(SIGNOFF_LIMITS) $(LOGIC_POWER_MAX_MW)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Coverage joins a level's checks from its RTL freeze on. Both levels
# are frozen.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-product ci-derivative
ci-function:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(BUILD)/ci/function

ci-product: ci-function
	$(MAKE) bench-pairs
	$(MAKE) reset-edges
	$(MAKE) flow-clause
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) layout-check

# The derivative's function checks and its flow are independent until its
# RTL freeze, so each step runs even after another fails.
ci-derivative:
	status=0; \
	$(MAKE) DESIGN=motion_search_x8 ci-function || status=1; \
	$(MAKE) DESIGN=motion_search_x8 flow-clause || status=1; \
	$(MAKE) DESIGN=motion_search_x8 place || status=1; \
	$(MAKE) DESIGN=motion_search_x8 equiv || status=1; \
	$(MAKE) DESIGN=motion_search_x8 early || status=1; \
	$(MAKE) DESIGN=motion_search_x8 layout-check || status=1; \
	exit $$status

# Both levels run even when one fails, so that one run lists every miss.
ci:
	status=0; \
	$(MAKE) ci-product || status=1; \
	$(MAKE) ci-derivative || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

.PHONY: views
views: $(VIEWS)

# ----------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD) build/signoff

# ----------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------

include tests/checks.mk
