ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build
OUT := $(abspath $(BUILD))/rx_edge

CHECKS ?= lock_at_eye_edge drift_traffic training_with_frames frame_lane_skew
JOBS ?= 3
LIMIT ?= 600

RTL ?= $(ROOT)/rtl
SOURCES := $(wildcard $(ROOT)/tb/prims/*.sv) $(RTL)/pi_pkg.sv $(wildcard $(RTL)/lib/*.sv) \
  $(wildcard $(RTL)/rx_*.sv $(RTL)/rx_*.v) tb_rx_edge.sv

VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: run clean

$(OUT)/obj/Vtb_rx_edge: $(SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_rx_edge --Mdir $(OUT)/obj $(SOURCES) > $(OUT)/build.log 2>&1 \
	  || { tail -n 30 $(OUT)/build.log; echo "FAIL rx_edge build, see $(OUT)/build.log"; exit 1; }

# every check prints one verdict line, and the target fails unless each of them is a PASS
run: $(OUT)/obj/Vtb_rx_edge
	rm -rf $(OUT)/logs && mkdir -p $(OUT)/logs
	printf '%s\n' $(CHECKS) | xargs -P $(JOBS) -I{} sh run_check.sh $< $(OUT)/logs $(LIMIT) {} > $(OUT)/verdicts.txt || true
	cat $(OUT)/verdicts.txt
	for name in $(CHECKS); do test "$$(grep -c -x "PASS $$name" $(OUT)/verdicts.txt)" -eq 1 || exit 1; done

clean:
	rm -rf $(OUT)
