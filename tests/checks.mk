# ----------------------------------------------------------------------
# checks.mk   Scan, reset, collar, lane and gate-level BIST checks
# ----------------------------------------------------------------------

# The checks read the names that the Makefile and flow/flow.mk set, so
# this file is included after both.
ifeq ($(PLACE_NETLIST),)
$(error tests/checks.mk must be included after flow/flow.mk)
endif
ifeq ($(BENCH_TOP),)
$(error tests/checks.mk must be included after the testbench settings)
endif

CHECK_DIR := $(BUILD)/checks

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

# RTL runs take the project's clock gate and buffer models. Netlists take
# the kit's cell models where they lie, which hold the clock gate too, and
# the LVT and SLVT cells as wrappers of the RVT ones, since the kit ships
# models for RVT only.
KIT_CELL_DIR  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS     := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(KIT_CELL_DIR)/empty.v
CELL_FLAVOURS := $(CHECK_DIR)/cells/flavours.v

SRAM_MODELS   := $(wildcard tb/sram/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard tb/sram/*.sv))
RTL_MODELS    := $(SRAM_MODELS) $(wildcard tb/cells/*.sv)
GATE_MODELS   := $(KIT_CELLS) $(CELL_FLAVOURS) $(SRAM_MODELS)

$(CELL_FLAVOURS): tests/cell_flavours.py $(KIT_CELLS)
	@mkdir -p $(@D)
	python3 tests/cell_flavours.py $@ $(KIT_CELLS)

# The level's bench defines select its top in the project's benches
# (EIGHT_LANES for the derivative).
CHECK_DEFINES := '$(BENCH_DEFINES)'

# $(call check_verdict,NAME,LOG,PASS_LINE): after a run that set $$status
check_verdict = \
    if [ $$status = 0 ] && grep -q '^$(3)' $(2) && ! grep -qE 'FAIL' $(2); then \
        echo "$(1): pass"; \
    else \
        echo "$(1): FAIL, see $(2)"; exit 1; \
    fi

.PHONY: checks scan-shift reset-x scan-collar lanes gatesim-bist
checks: scan-collar reset-x lanes gatesim-bist scan-shift

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

# The chains come from the STIL scan description: their ends, length and
# inversion, and the order of their cells. Every cell is read after a
# load, then one capture with scan_en low is unloaded. By default the
# description is written from the netlist under test; make signoff names
# the hand-off one.
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_DIR     := $(CHECK_DIR)/scan_shift
SCAN_STIL    ?= $(SCAN_DIR)/$(TOP).stil

$(SCAN_DIR)/$(TOP).stil: $(SCAN_NETLIST) flow/scan_description.py
	@mkdir -p $(@D)
	python3 flow/scan_description.py --top $(TOP) $(SCAN_NETLIST) $@ $(KIT_CELLS)

scan-shift: $(SCAN_NETLIST) $(SCAN_STIL) $(CELL_FLAVOURS)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(SCAN_STIL) $(SCAN_DIR)/scan_chain_pkg.sv $(SCAN_DIR)/scan_cell_probe.sv \
	    --list $(SCAN_DIR)/chains.txt
	$(call sim_gate_run,scan_shift_tb,$(CHECK_DEFINES) $(GATE_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chain_pkg.sv \
	    $(SCAN_DIR)/scan_cell_probe.sv tests/scan_shift_tb.sv) > $(SCAN_DIR)/shift.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(chain|load|cells|shift|capture|SCAN)' $(SCAN_DIR)/shift.log | head -n 60 || true; \
	if grep -q '^unknown after capture' $(SCAN_DIR)/shift.log; then \
	    echo "registers unknown after the capture (bits by register):"; \
	    awk 'NR == FNR { flop[$$1 " " $$2] = $$3; next } \
	         /^unknown after capture/ { print flop[$$5 " " $$7] }' \
	        $(SCAN_DIR)/chains.txt $(SCAN_DIR)/shift.log \
	    | sed -E 's/\[[0-9]+\]//g' | sort | uniq -c | sort -rn | head -n 20 || true; \
	fi; \
	$(call check_verdict,scan-shift,$(SCAN_DIR)/shift.log,SCAN PASS)

# ----------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------

# RTL by default, a netlist when RESET_X_NETLIST names one
RESET_X_NETLIST ?=
RESET_X_FILES   ?= $(RTL_FILES)
RESET_X_DIR     := $(CHECK_DIR)/reset_x

ifeq ($(RESET_X_NETLIST),)
reset_x_run = $(call sim_run,reset_x_tb,$(CHECK_DEFINES) $(RTL_MODELS) $(RESET_X_FILES) tests/reset_x_tb.sv)
reset-x:
else
reset_x_run = $(call sim_gate_run,reset_x_tb,$(CHECK_DEFINES) $(GATE_MODELS) $(RESET_X_NETLIST) tests/reset_x_tb.sv)
reset-x: $(RESET_X_NETLIST) $(CELL_FLAVOURS)
endif
	@mkdir -p $(RESET_X_DIR)
	$(reset_x_run) > $(RESET_X_DIR)/reset_x.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(reset|after reset|RESET)' $(RESET_X_DIR)/reset_x.log | head -n 24 || true; \
	$(call check_verdict,reset-x,$(RESET_X_DIR)/reset_x.log,RESET X PASS)

# ----------------------------------------------------------------------
# Collar comparators in test mode
# ----------------------------------------------------------------------

COLLAR_FILES ?= $(filter %/clock_gate.sv %/sram_collar.sv %/ref_tile_ram.sv %/wide_tile_ram.sv %/grad_ram.sv \
                         %/source_ram.sv %/rate_ram.sv, $(RTL_FILES))
COLLAR_DIR   := $(CHECK_DIR)/scan_collar

scan-collar:
	@mkdir -p $(COLLAR_DIR)
	$(call sim_run,scan_collar_tb,$(CHECK_DEFINES) $(RTL_MODELS) $(COLLAR_FILES) tests/scan_collar_tb.sv) \
	    > $(COLLAR_DIR)/collar.log 2>&1 && status=0 || status=$$?; \
	grep -vE 'warning' $(COLLAR_DIR)/collar.log | head -n 30 || true; \
	$(call check_verdict,scan-collar,$(COLLAR_DIR)/collar.log,SCAN COLLAR PASS)

# ----------------------------------------------------------------------
# Workload at other lane counts
# ----------------------------------------------------------------------

# The testbench may not override the design's parameters, so a run at
# two lanes takes a copy of the four-lane top with another default for
# LANES. Eight lanes are the derivative, whose own top and description
# run. +lanes sets the interval and latency that the testbench holds each
# run to, one pair per 256/LANES cycles.
LANES_VALUES     ?= 2 8
LANES_FILES      ?= $(shell jq -r '.files[]' design.json)
LANES_TOP        := $(filter %/motion_search.sv,$(LANES_FILES))
LANES_DERIVATIVE := designs/motion_search_x8.json
LANES_DIR        := $(CHECK_DIR)/lanes

lanes:
	@verdict=0; \
	for lanes in $(LANES_VALUES); do \
	    dir=$(LANES_DIR)/$$lanes; \
	    mkdir -p $$dir; \
	    if [ $$lanes = 8 ]; then \
	        files=$$(jq -r '.files[]' $(LANES_DERIVATIVE)); \
	        defines=$$(jq -r '.bench.defines // {} | to_entries[] | "+define+\(.key)=\(.value)"' $(LANES_DERIVATIVE)); \
	        bench=$$(jq -r '.bench.files[]' $(LANES_DERIVATIVE)); \
	        period=$$(jq -r '.clocks[0].period_ns' $(LANES_DERIVATIVE)); \
	    else \
	        sed -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$$lanes/" $(LANES_TOP) > $$dir/motion_search.sv; \
	        if ! grep -qE "^\s*parameter\s+int\s+LANES\s*=\s*$$lanes\b" $$dir/motion_search.sv \
	           || [ $$(diff $(LANES_TOP) $$dir/motion_search.sv | grep -c '^>') -gt 1 ]; then \
	            echo "lanes $$lanes: FAIL, the default of LANES was not found in $(LANES_TOP)"; \
	            verdict=1; continue; \
	        fi; \
	        files="$(patsubst $(LANES_TOP),$$dir/motion_search.sv,$(LANES_FILES))"; \
	        defines='$(shell jq -r '.bench.defines // {} | to_entries[] | "+define+\(.key)=\(.value)"' design.json)'; \
	        bench="$(shell jq -r '.bench.files[]' design.json)"; \
	        period=$(shell jq -r '.clocks[0].period_ns' design.json); \
	    fi; \
	    $(call sim_run,$(BENCH_TOP),"$$defines" $(RTL_MODELS) $$files $$bench,+test=workload +lanes=$$lanes +period_ns=$$period) \
	        > $$dir/workload.log 2>&1 && status=0 || status=$$?; \
	    python3 tests/lanes_report.py $$lanes $$dir/workload.log $$status || verdict=1; \
	done; \
	if [ $$verdict = 0 ]; then echo "lanes: pass"; else echo "lanes: FAIL, see $(LANES_DIR)"; exit 1; fi

# ----------------------------------------------------------------------
# BIST on the synthesized netlist
# ----------------------------------------------------------------------

BIST_NETLIST ?= $(SYNTH_NET)
BIST_DIR     := $(CHECK_DIR)/gatesim_bist

gatesim-bist: $(BIST_NETLIST) $(CELL_FLAVOURS)
	@mkdir -p $(BIST_DIR)
	$(call sim_gate_run,$(BENCH_TOP),$(CHECK_DEFINES) $(GATE_MODELS) $(BIST_NETLIST) $(BENCH_FILES) \
	    tests/bist_status_monitor.sv, \
	    +test=bist +period_ns=$(BENCH_PERIOD)) > $(BIST_DIR)/bist.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(status packet|FIGURE|bist:|BENCH|cycle)' $(BIST_DIR)/bist.log | head -n 30 || true; \
	$(call check_verdict,gatesim-bist,$(BIST_DIR)/bist.log,BENCH PASS)
# ----------------------------------------------------------------------
# Port edges around a reset
# ----------------------------------------------------------------------

# Each case of the reset bench runs in both simulators. A run passes as
# a bench run does in sign-off: it exits with 0, no line says BENCH FAIL,
# and its last line other than the simulator's own report is BENCH PASS.
RESET_EDGES_FILES ?= $(RTL_FILES)
RESET_EDGES_RUNS  ?= ports res rate bist pulse first traffic
RESET_EDGES_DIR   := $(CHECK_DIR)/reset_edges
RESET_EDGES_BENCH := tests/macro_words.sv tests/reset_edges_tb.sv

reset_edges_verdict = last=$$(grep -vE '^(FIGURE |SIGNOFF |- |\s*$$)' $$log | tail -n 1); \
    if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%(Error|Fatal)' $$log; then \
        echo "reset-edges $$run, $(1): pass"; \
    else \
        echo "reset-edges $$run, $(1): FAIL, see $$log"; grep -m 3 'reset edges:' $$log || true; verdict=1; \
    fi

.PHONY: reset-edges
checks: reset-edges
reset-edges:
	@mkdir -p $(RESET_EDGES_DIR)
	@rm -rf $(RESET_EDGES_DIR)/obj
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --top-module reset_edges_tb -o bench \
	    --Mdir $(RESET_EDGES_DIR)/obj -j 4 $(CHECK_DEFINES) $(RTL_MODELS) $(RESET_EDGES_FILES) $(RESET_EDGES_BENCH) \
	    > $(RESET_EDGES_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(RESET_EDGES_DIR)/build.log; exit 1; }
	@verdict=0; \
	for run in $(RESET_EDGES_RUNS); do \
	    log=$(RESET_EDGES_DIR)/verilator.$$run.log; \
	    $(RESET_EDGES_DIR)/obj/bench +case=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	    $(call reset_edges_verdict,Verilator); \
	    log=$(RESET_EDGES_DIR)/simulator.$$run.log; \
	    $(call sim_run,reset_edges_tb,$(CHECK_DEFINES) $(RTL_MODELS) $(RESET_EDGES_FILES) $(RESET_EDGES_BENCH),+case=$$run \
	        +period_ns=$(BENCH_PERIOD)) > $$log 2>&1 && status=0 || status=$$?; \
	    $(call reset_edges_verdict,simulator); \
	done; \
	if [ $$verdict = 0 ]; then echo "reset-edges: pass"; else echo "reset-edges: FAIL, see $(RESET_EDGES_DIR)"; exit 1; fi

# ----------------------------------------------------------------------
# Check blocks of the flow solve
# ----------------------------------------------------------------------

# The two check blocks of tests/cases/flow_clause in both simulators. The
# sign-off configuration also lists this bench, so the coverage check in
# CI runs it on the RTL.
FLOW_CLAUSE_DIR   := $(CHECK_DIR)/flow_clause
FLOW_CLAUSE_BENCH := tests/flow_clause_tb.sv

.PHONY: flow-clause
flow-clause:
	@mkdir -p $(FLOW_CLAUSE_DIR)
	@rm -rf $(FLOW_CLAUSE_DIR)/obj
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --top-module flow_clause_tb -o bench \
	    --Mdir $(FLOW_CLAUSE_DIR)/obj -j 4 $(CHECK_DEFINES) $(RTL_MODELS) $(RTL_FILES) $(FLOW_CLAUSE_BENCH) \
	    > $(FLOW_CLAUSE_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(FLOW_CLAUSE_DIR)/build.log; exit 1; }
	@verdict=0; \
	log=$(FLOW_CLAUSE_DIR)/verilator.log; \
	$(FLOW_CLAUSE_DIR)/obj/bench +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	grep '^block' $$log || true; \
	( $(call check_verdict,flow-clause,$$log,BENCH PASS) ) || verdict=1; \
	log=$(FLOW_CLAUSE_DIR)/simulator.log; \
	$(call sim_run,flow_clause_tb,$(CHECK_DEFINES) $(RTL_MODELS) $(RTL_FILES) $(FLOW_CLAUSE_BENCH), \
	    +period_ns=$(BENCH_PERIOD)) > $$log 2>&1 && status=0 || status=$$?; \
	grep '^block' $$log || true; \
	( $(call check_verdict,flow-clause,$$log,BENCH PASS) ) || verdict=1; \
	exit $$verdict

# ----------------------------------------------------------------------
# Every testbench run on a netlist in the simulator
# ----------------------------------------------------------------------

# The sign-off command runs the testbench on the netlists in its own
# simulator. This target runs each run of design.json in the project's
# simulator on one netlist, with the kit's cell models.
GATESIM_NETLIST ?= $(PLACE_NETLIST)
GATESIM_DIR     := $(CHECK_DIR)/gatesim_runs

.PHONY: gatesim-runs
gatesim-runs: $(GATESIM_NETLIST) $(CELL_FLAVOURS)
	@mkdir -p $(GATESIM_DIR)
	@verdict=0; \
	for args in $$(jq -r '.bench.plusargs[]' $(DESIGN_JSON) | tr ' ' '#'); do \
	    args=$$(echo "$$args" | tr '#' ' '); \
	    name=$$(echo "$$args" | tr -d '+' | tr ' /' ',_'); \
	    log=$(GATESIM_DIR)/$$name.log; \
	    $(call sim_gate_run,$(BENCH_TOP),$(CHECK_DEFINES) $(GATE_MODELS) $(GATESIM_NETLIST) $(BENCH_FILES), \
	        $$args +period_ns=$(BENCH_PERIOD)) > $$log 2>&1 && status=0 || status=$$?; \
	    $(call bench_verdict,netlist in the simulator) || verdict=1; \
	done; \
	if [ $$verdict = 0 ]; then echo "gatesim-runs: pass"; else echo "gatesim-runs: FAIL, see $(GATESIM_DIR)"; exit 1; fi

# ----------------------------------------------------------------------
# Four-lane RTL against release 2.2
# ----------------------------------------------------------------------

# At LANES = 4 the RTL must stay equal to release 2.2's. The release's
# sources and synthesis script come from the history into the build
# folder, and a missing commit fails the check. Each side's netlist, from
# its own synthesis script, is proved against the other side's RTL.
RELEASE_COMMIT := 43e89b6
RELEASE_EQUIV  := $(CHECK_DIR)/release_equiv

# The derivative has no release of its own to compare with.
.PHONY: release-equiv
ifeq ($(TOP),motion_search)
checks: release-equiv
endif
release-equiv: $(SYNTH_NET)
	@if [ "$(TOP)" != motion_search ]; then \
	    echo "release-equiv: FAIL, the check compares the four-lane product, not $(TOP)"; exit 1; \
	fi
	@if ! git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2> /dev/null; then \
	    echo "release-equiv: FAIL, commit $(RELEASE_COMMIT) of release 2.2 is not in the history"; exit 1; \
	fi
	rm -rf $(RELEASE_EQUIV)
	mkdir -p $(RELEASE_EQUIV)/release
	git archive $(RELEASE_COMMIT) design.json rtl constraints tools | tar -x -C $(RELEASE_EQUIV)/release
	($(call release_synth_run,$(RELEASE_EQUIV)/release)) > $(RELEASE_EQUIV)/release_synth.log 2>&1 \
	    || { tail -n 20 $(RELEASE_EQUIV)/release_synth.log; echo "release-equiv: FAIL, release synthesis"; exit 1; }
	@status=0; \
	$(call equiv_run,$(RELEASE_EQUIV)/release/synth/motion_search.v,$(RELEASE_EQUIV)/release/synth,$(RELEASE_EQUIV)/against_current,$(DESIGN_JSON)) \
	    > $(RELEASE_EQUIV)/against_current.log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_EQUIV)/against_current.log; \
	(cd $(RELEASE_EQUIV)/release && $(call equiv_run,$(abspath $(SYNTH_NET)),$(abspath $(SYNTH_DIR)),$(abspath $(RELEASE_EQUIV))/against_release,design.json)) \
	    > $(RELEASE_EQUIV)/against_release.log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_EQUIV)/against_release.log; \
	if [ $$status = 0 ]; then echo "release-equiv: pass"; else echo "release-equiv: FAIL, see $(RELEASE_EQUIV)"; exit 1; fi

# ----------------------------------------------------------------------
# Fetch queue of the derivative
# ----------------------------------------------------------------------

# The property proof behind the derivative's coverage exclusion in the
# eight-lane pass sequencer. Only a finished proof passes: a
# counterexample, an undecided engine or the time-out fails.
FETCH_PROOF_DIR := $(CHECK_DIR)/fetch_queue

.PHONY: fetch-queue-proof
ifeq ($(TOP),motion_search_x8)
checks: fetch-queue-proof
endif
fetch-queue-proof:
	@rm -rf $(FETCH_PROOF_DIR)
	@mkdir -p $(dir $(FETCH_PROOF_DIR))
	@timeout 1200 sby -f -d $(FETCH_PROOF_DIR) tb/formal/fetch_queue.sby prove \
	    > $(FETCH_PROOF_DIR).log 2>&1 && status=0 || status=$$?; \
	tail -n 3 $(FETCH_PROOF_DIR).log; \
	if [ $$status = 0 ] && grep -q 'DONE (PASS, rc=0)' $(FETCH_PROOF_DIR).log; then \
	    echo "fetch-queue-proof: pass"; \
	else \
	    echo "fetch-queue-proof: FAIL, see $(FETCH_PROOF_DIR).log"; exit 1; \
	fi
