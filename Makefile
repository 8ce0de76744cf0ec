BUILD ?= build
PYTHON ?= python3
SEEDS ?= 1 2 3 4

PACKAGE_SV := rtl/pi_pkg.sv rtl/reg_pkg.sv
LIB_SV := $(wildcard rtl/lib/*.sv)
UNIT_SV := $(filter-out $(PACKAGE_SV) rtl/top.sv,$(wildcard rtl/*.sv))
RTL_V := $(wildcard rtl/*.v)
RTL_SV := $(PACKAGE_SV) $(LIB_SV) $(UNIT_SV) $(RTL_V) rtl/top.sv
PRIMS_SV := $(wildcard tb/prims/*.sv tb/prims/*.v)
CELLS_BB = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: all ci lint test cases bench-lib bench-regs bench-dispatcher bench-rx-edge bench-buffer check-pins sim-smoke synth pack pnr model faults release clean

all: ci

ci:
	$(PYTHON) scripts/ci.py --build $(BUILD)

include tb/top/top.mk
include tb/unit/unit.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module top \
	  flow/lint.vlt $(RTL_SV) $(PRIMS_SV)

test:
	$(PYTHON) -m pytest tests -q -p no:cacheprovider

cases:
	$(PYTHON) -m model.cases --out tests/cases

bench-lib:
	mkdir -p $(BUILD)/lib
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir $(BUILD)/lib/obj \
	  --top-module tb_lib rtl/pi_pkg.sv $(LIB_SV) tb/lib/tb_lib.sv > $(BUILD)/lib/build.log 2>&1 || { tail -20 $(BUILD)/lib/build.log; exit 1; }
	$(BUILD)/lib/obj/Vtb_lib | tee $(BUILD)/lib/run.log
	grep -q '^PASS' $(BUILD)/lib/run.log && ! grep -q '^FAIL' $(BUILD)/lib/run.log

check-pins:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_pins_frozen.py

bench-regs:
	sh tb/regs/run.sh $(abspath $(BUILD))/regs/tb && echo "PASS register_block" || { echo "FAIL register_block"; exit 1; }

bench-dispatcher:
	sh tb/dispatcher/run.sh && echo "PASS dispatcher" || { echo "FAIL dispatcher"; exit 1; }

bench-rx-edge:
	$(MAKE) -C tb/rx_edge run BUILD=$(abspath $(BUILD))

# the receive link at the edge of the eye first, then three top cases
sim-smoke: bench-rx-edge $(BUILD)/sim/obj/Vtb_top
	mkdir -p $(BUILD)/sim/smoke
	for name in ratio_2to1 decode_4 crc_last_data; do \
	  sh tb/top/run_case.sh $(BUILD)/sim/smoke $(TB_CASE_LIMIT) $$name $(BUILD)/sim/obj/Vtb_top; \
	done | tee $(BUILD)/sim/smoke/verdicts.txt
	! grep -q '^FAIL' $(BUILD)/sim/smoke/verdicts.txt && test $$(grep -c '^PASS' $(BUILD)/sim/smoke/verdicts.txt) -eq 3

# synthesis and pack
synth:
	$(PYTHON) scripts/stage.py $(BUILD)/synth/stamp --inputs $(RTL_SV) Makefile \
	  --outputs $(BUILD)/synth/top.json $(BUILD)/synth/top_netlist.v -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog $(RTL_V); \
	    read_slang --empty-blackboxes $(CELLS_BB) $(filter-out $(RTL_V),$(RTL_SV)) --top top; \
	    synth_ecp5 -top top -nowidelut -json $(BUILD)/synth/top.json; \
	    tee -q -o $(BUILD)/synth/stat.txt stat; \
	    write_verilog -noattr $(BUILD)/synth/top_netlist.v"

pack: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/synth/top.json \
	  --lpf constraints/top.lpf --pack-only --log $(BUILD)/synth/pack.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/synth/pack.log

# full-size place and route on four seeds, outside CI
pnr: synth
	$(PYTHON) scripts/pnr.py --build $(BUILD) --seeds $(SEEDS)

# packs the committed seed of the last make pnr, which must have met every check
bitstream:
	$(PYTHON) -c "import json, sys; seed = json.load(open('$(BUILD)/pnr/summary.json'))[0]; \
	  sys.exit(0 if seed['met'] else 'FAIL bitstream: seed %d of the last make pnr did not meet timing' % seed['seed'])"
	ecppack --compress $(BUILD)/pnr/seed$(firstword $(SEEDS))/top.config $(BUILD)/pnr/top.bit

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi
	@for result in $(BUILD)/murphi/*.pass $(BUILD)/murphi/*.caught; do echo "$$(basename $$result): $$(cat $$result)"; done

faults:
	$(PYTHON) scripts/faults.py run --build $(BUILD)

# every release target from a clean checkout into an empty build folder, stopped at the first failure
release:
	$(PYTHON) scripts/release.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/*

bench-buffer:
	sh tb/buffer/run.sh verilator 1
