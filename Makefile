# bardolino-mcast build and test entry points; `make test` is what CI runs.
BUILD      ?= build
export TMPDIR ?= /tmp
RTL_DIRS   := rtl/common rtl/core rtl/sram rtl/fabric rtl/ingress rtl/host rtl/top
RTL        := $(sort $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.v)))
RTL_HEADERS:= $(wildcard rtl/common/*.vh)
TOP        := mcast_top
LPF        := constraints/mcast.lpf
DEVICE     := --85k --package CABGA381 --speed 8
SEED       ?= 1

.PHONY: test lint unit refmodel pins flow mutants sim coverage four-state netlist-smoke synth pack model pnr pnr-seeds ooc full release clean

test:
	scripts/run_checks.sh

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -y tb/models/ecp5 -Irtl/common $(RTL) --top-module $(TOP)

unit:
	BUILD=$(BUILD) scripts/run_units.sh

refmodel:
	python3 -m unittest discover -s refmodel/tests -t . -v

pins: $(BUILD)/synth/ports.json
	python3 scripts/check_pins.py --ports $(BUILD)/synth/ports.json $(LPF)
	python3 scripts/check_io.py ports $(BUILD)/synth/ports.json
	python3 -m unittest tests.test_check_pins -v

flow:
	python3 scripts/check_flow.py
	python3 -m unittest tests.test_pnr_summary tests.test_check_crossings tests.test_check_resets tests.test_check_io \
	  tests.test_full_summary -v

mutants:
	python3 -m unittest tests.test_mutants tests.test_check_flow
	python3 scripts/mutants.py run --jobs 8

sim:
	tb/top/run.sh --ci --coverage

coverage:
	python3 -m unittest tests.test_coverage
	python3 scripts/coverage.py $(BUILD)/tb_top_coverage/data

four-state:
	tb/top/run.sh --icarus four_state

# top-level cases on the synthesized netlist, outside CI: every short case that the netlist can run, or
# NETLIST_CASES="smoke ..."
NETLIST_CASES ?= --short
netlist-smoke: synth
	BUILD=$(abspath $(BUILD)) scripts/netlist_sim.sh $(NETLIST_CASES)

$(BUILD)/synth/ports.json: $(RTL) $(RTL_HEADERS)
	mkdir -p $(dir $@)
	yosys -q -p "read_verilog -Irtl/common $(RTL); hierarchy -top $(TOP); proc; write_json -noscopeinfo $@.tmp" && mv $@.tmp $@

synth:
	flow/stage.sh $(BUILD)/synth/stamp $(RTL) $(RTL_HEADERS) flow/synth.sh -- \
	  flow/synth.sh $(BUILD)/synth $(RTL)

pack: synth
	python3 scripts/check_crossings.py --netlist $(BUILD)/synth/$(TOP).json
	python3 scripts/check_resets.py --output $(BUILD)/synth/check_resets.md $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log
	scripts/report_utilization.py $(BUILD)/synth/pack.log

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

pnr: synth
	flow/pnr.sh $(BUILD) $(SEED)

pnr-seeds: synth
	mkdir -p $(BUILD)/pnr
	flow/pnr_seeds.sh $(BUILD)

ooc:
	flow/ooc_all.sh $(BUILD)/ooc

# full-length runs, outside CI: every tests/cases/full_*.json, or FULL="full_a full_b"
FULL_JOBS ?= 4
full:
	BUILD=$(abspath $(BUILD)) FULL_JOBS=$(FULL_JOBS) scripts/full_run.py $(FULL)

# every full-size result of a release, from a clean checkout: the CI checks first, then place and route on four
# seeds, the full-length runs, the netlist smoke test, the protocol models and every unit out of context side by
# side (about 4 + 6 + 1 + 1 + 3 cores)
release:
	$(MAKE) test
	$(MAKE) -j5 --output-sync=target FULL_JOBS=6 pnr-seeds full netlist-smoke model ooc

clean:
	rm -rf $(BUILD)/*
