ROOT := ../..
OUT := $(ROOT)/build/links/sim
RX_OUT := $(ROOT)/build/rx/sim

PRIMS := $(wildcard $(ROOT)/tb/prims/*.sv)
LIB := $(ROOT)/rtl/pi_pkg.sv $(ROOT)/rtl/lib/cdc_sync.sv $(ROOT)/rtl/lib/reset_sync.sv
RX := $(ROOT)/rtl/lib/register_slice.sv $(ROOT)/rtl/rx_frame_ebr.v $(ROOT)/rtl/rx_event_sync.sv \
      $(ROOT)/rtl/rx_frame_fifo.sv $(ROOT)/rtl/rx_align.sv $(ROOT)/rtl/rx_framer.sv $(ROOT)/rtl/rx_lock.sv \
      $(ROOT)/rtl/rx_link.sv
TX := $(ROOT)/rtl/lib/register_slice.sv $(ROOT)/rtl/tx_link.sv
PKG := tb_links_pkg.sv

PRIMS_SOURCES := $(PRIMS) tb_prims.sv
RX_SOURCES := $(PRIMS) $(LIB) $(RX) $(PKG) tb_rx_link.sv
TX_SOURCES := $(PRIMS) $(LIB) $(TX) $(PKG) tb_tx_link.sv

# the models and the testbenches are written for simulation, so only lint that points at errors stays on
VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
IVERILOG := iverilog -g2012

.PHONY: all verilator icarus run run-prims run-tx run-rx icarus-rx clean

all: run icarus

verilator: $(OUT)/prims/Vtb_prims $(OUT)/tx/Vtb_tx_link $(RX_OUT)/Vtb_rx_link

$(OUT)/prims/Vtb_prims: $(PRIMS_SOURCES)
	mkdir -p $(OUT)/prims
	$(VERILATOR) --top-module tb_prims --Mdir $(OUT)/prims $^

$(OUT)/tx/Vtb_tx_link: $(TX_SOURCES)
	mkdir -p $(OUT)/tx
	$(VERILATOR) --top-module tb_tx_link --Mdir $(OUT)/tx $^

$(RX_OUT)/Vtb_rx_link: $(RX_SOURCES)
	mkdir -p $(RX_OUT)
	$(VERILATOR) --top-module tb_rx_link --Mdir $(RX_OUT) $^

# every run must end with PASS, or the target fails
run: run-prims run-tx run-rx

run-prims: $(OUT)/prims/Vtb_prims
	$< | tee $(OUT)/prims.log
	grep -q '^PASS' $(OUT)/prims.log

run-tx: $(OUT)/tx/Vtb_tx_link
	$< | tee $(OUT)/tx.log
	grep -q '^PASS' $(OUT)/tx.log

# the forwarded clock 200 ppm fast and slow, and core_clk 150 ppm slow through the PLL model
run-rx: $(RX_OUT)/Vtb_rx_link
	$< +RX_PPM=200 > $(RX_OUT)/rx_fast.log & \
	$< +RX_PPM=-200 > $(RX_OUT)/rx_slow.log & \
	$< +EHXPLLL_PPM=-150 > $(RX_OUT)/rx_core_slow.log & \
	wait
	grep -h -e '^delivered' -e '^training' -e 'framing lost after' -e '^PASS' -e '^FAIL' -e ERROR \
	  $(RX_OUT)/rx_fast.log $(RX_OUT)/rx_slow.log $(RX_OUT)/rx_core_slow.log
	grep -q '^PASS' $(RX_OUT)/rx_fast.log
	grep -q '^PASS' $(RX_OUT)/rx_slow.log
	grep -q '^PASS' $(RX_OUT)/rx_core_slow.log

# Icarus builds all three and runs the short ones, the receive run takes about ten minutes there
icarus: $(PRIMS_SOURCES) $(TX_SOURCES) $(RX_SOURCES)
	mkdir -p $(OUT)
	$(IVERILOG) -s tb_prims -o $(OUT)/prims.vvp $(PRIMS_SOURCES)
	$(IVERILOG) -s tb_tx_link -o $(OUT)/tx.vvp $(TX_SOURCES)
	mkdir -p $(RX_OUT)
	$(IVERILOG) -s tb_rx_link -o $(OUT)/rx.vvp $(RX_SOURCES)
	vvp -n $(OUT)/prims.vvp | tee $(OUT)/prims_icarus.log
	grep -q '^PASS' $(OUT)/prims_icarus.log
	vvp -n $(OUT)/tx.vvp | tee $(OUT)/tx_icarus.log
	grep -q '^PASS' $(OUT)/tx_icarus.log

icarus-rx: icarus
	vvp -n $(OUT)/rx.vvp | tee $(RX_OUT)/rx_icarus.log
	grep -q '^PASS' $(RX_OUT)/rx_icarus.log

clean:
	rm -rf $(OUT) $(RX_OUT)
