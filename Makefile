BUILD   ?= build
SEED    ?= 1
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA554 --speed 8
TOP     := router_top

RTL_PKG := rtl/router_pkg.sv
RTL     := $(RTL_PKG) $(sort $(wildcard rtl/link/*.sv rtl/slice/*.sv rtl/sched/*.sv \
             rtl/retry/*.sv rtl/host/*.sv rtl/top/*.sv))
LPF     := constraints/router.lpf
VLT_WARN := -Wall flow/lint.vlt

.PHONY: all ci lint unit ref-test tb synth pack pins mutants model ooc pnr release service-plants clean

all: ci

# CI
ci:
	bash flow/ci.sh

lint:
	verilator --lint-only $(VLT_WARN) $(wildcard sim/ecp5/*.sv) $(RTL) --top-module $(TOP)

unit:
	bash flow/run_units.sh

ref-test:
	$(MAKE) -C ref test BUILD=$(abspath $(BUILD))/ref

tb:
	$(MAKE) -C tests/top run BUILD=$(abspath $(BUILD))/tb

# SYNTHESIS AND PACKING
$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	RTL="$(RTL)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log
	! python3 flow/check_fill.py tests/cases/pack_fill_over.log > /dev/null
	python3 flow/check_fill.py $(BUILD)/synth/pack.log

pins: $(BUILD)/synth/$(TOP).json
	python3 flow/check_pins.py --lpf $(LPF) --netlist $<

mutants:
	python3 flow/mutants.py run

# OUTSIDE CI
model:
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))/model

ooc:
	bash flow/ooc.sh $(BUILD)/ooc

service-plants:
	BUILD=$(BUILD) bash tests/service/plant.sh

pnr: $(BUILD)/synth/$(TOP).json
	NETLIST=$< bash flow/pnr.sh $(BUILD)/pnr $(SEED)

# the committed seed goes first, the release needs it and one more
release:
	bash flow/release.sh $(BUILD)/release "$(SEED) $(filter-out $(SEED),$(SEEDS))"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/tb $(BUILD)/ref
