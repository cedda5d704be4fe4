HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build/tb
JOBS  ?= 2

RTL_ROOT ?= $(ROOT)/rtl
RTL := $(RTL_ROOT)/router_pkg.sv $(sort $(wildcard $(RTL_ROOT)/link/*.sv $(RTL_ROOT)/slice/*.sv \
         $(RTL_ROOT)/sched/*.sv $(RTL_ROOT)/retry/*.sv $(RTL_ROOT)/host/*.sv $(RTL_ROOT)/top/*.sv))
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.sv)) $(ROOT)/sim/models/zbt_sram.sv
BENCH_SV := $(HERE)/tb_top.sv
BENCH_CPP := $(HERE)/main.cpp $(HERE)/bench.cpp $(HERE)/bench_service.cpp $(HERE)/control.cpp $(HERE)/tests.cpp \
             $(HERE)/tests_links.cpp $(HERE)/tests_store.cpp $(HERE)/tests_faults.cpp $(ROOT)/ref/model.cpp $(ROOT)/ref/checker.cpp
HEADERS := $(wildcard $(HERE)/*.h $(ROOT)/ref/*.h)

VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -O2 -CFLAGS "-O2 -std=c++17 -I$(ROOT)/ref" --x-assign fast --x-initial fast \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

# BUILD IDENTITY
# The commit and state of the checkout go to router_top as flow/synth.tcl gives them, with
# BUILD_FLAGS bit 1 and a zero commit when git gives no commit. The stamp changes with them,
# so a new commit or a change to the tree rebuilds the simulation.
COMMIT := $(shell git -C $(ROOT) rev-parse --verify -q HEAD 2> /dev/null)
CHANGES := $(shell git -C $(ROOT) status --porcelain 2> /dev/null | head -1)
ifeq ($(words $(COMMIT)),1)
  IDENTITY := -GBUILD_COMMIT=160\'h$(COMMIT) -GBUILD_FLAGS=2\'d$(if $(CHANGES),1,0)
else
  IDENTITY := -GBUILD_COMMIT=160\'h0 -GBUILD_FLAGS=2\'d2
endif
STAMP := $(BUILD)/identity
$(shell mkdir -p $(BUILD) && echo "$(IDENTITY)" | cmp -s - $(STAMP) || echo "$(IDENTITY)" > $(STAMP))

SIM := $(BUILD)/sim/tb
COVERAGE_SIM := $(BUILD)/coverage/tb

.PHONY: all run full coverage fourstate clean

all: $(SIM)

$(SIM): $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CPP) $(HEADERS) $(STAMP)
	@mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) $(IDENTITY) -j $(JOBS) -Mdir $(BUILD)/sim -o tb \
	  $(MODELS) $(RTL) $(BENCH_SV) $(BENCH_CPP) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -30 $(BUILD)/sim/build.log; exit 1; }

$(COVERAGE_SIM): $(RTL) $(MODELS) $(BENCH_SV) $(BENCH_CPP) $(HEADERS) $(STAMP)
	@mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) $(IDENTITY) --coverage-line -j $(JOBS) -Mdir $(BUILD)/coverage -o tb \
	  $(MODELS) $(RTL) $(BENCH_SV) $(BENCH_CPP) > $(BUILD)/coverage/build.log 2>&1 \
	  || { tail -30 $(BUILD)/coverage/build.log; exit 1; }

# CI list
run:
	BUILD=$(BUILD) JOBS=$(JOBS) bash $(HERE)/run.sh

# full-length runs, outside CI
full:
	BUILD=$(BUILD) JOBS=$(JOBS) bash $(HERE)/run.sh --full

coverage:
	BUILD=$(BUILD) JOBS=$(JOBS) bash $(HERE)/run.sh --coverage

fourstate:
	BUILD=$(BUILD) bash $(HERE)/fourstate.sh

clean:
	rm -rf $(BUILD)
