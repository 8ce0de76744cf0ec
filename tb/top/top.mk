# top-level testbench, included by the top Makefile

BUILD ?= build
TB_DIR := tb/top
TB_SV := $(TB_DIR)/asic.sv $(TB_DIR)/tx_monitor.sv $(TB_DIR)/qspi_master.sv $(TB_DIR)/tb_top.sv
TB_BACKDOOR_SV := $(TB_DIR)/backdoor.sv
TB_INCLUDES := $(TB_DIR)/reader.svh $(TB_DIR)/scenarios_protocol.svh $(TB_DIR)/scenarios_faults.svh \
  $(TB_DIR)/scenarios_apptag.svh
TB_DEFAULT_RTL := rtl/pi_pkg.sv rtl/reg_pkg.sv $(wildcard rtl/lib/*.sv) \
  $(filter-out rtl/pi_pkg.sv rtl/reg_pkg.sv rtl/top.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/*.v) rtl/top.sv
TB_RTL := $(if $(strip $(RTL_SV)),$(RTL_SV),$(TB_DEFAULT_RTL))
TB_PRIMS := $(if $(strip $(PRIMS_SV)),$(PRIMS_SV),$(wildcard tb/prims/*.sv tb/prims/*.v))
TB_PACKAGES := rtl/pi_pkg.sv rtl/reg_pkg.sv

TB_INDEX := tests/cases/index.txt
TB_SHORT := $(shell awk '$$1 == "case" && $$3 == "short" {print $$2}' $(TB_INDEX))
TB_LONG := $(shell awk '$$1 == "case" && $$3 == "long" {print $$2}' $(TB_INDEX)) rate_stored_slow_core \
  rate_stored_s1_slow_core
TB_SCENARIOS := drift_reset_mid_frame stale_after_core_reset single_bits_lane_and_buffer tx_frame_lost \
  hard_reset_reannounce engine_reset_mid_traffic reg_reset_mid_traffic clock_stop_relock decode_error_mid_sector \
  hard_reset_open pll_a_lock_loss pll_b_lock_loss core_reset_sequence rx_reset_first_access \
  engine_reset_first_access end_before_report status_after_lost_announce core_reset_lost_frame \
  two_epochs_one_announce lane_reset_end_word all_lanes_partial boundary_race \
  frame_lane_skew framing_loss stale_behind_epoch_start ecc_stage_single ecc_stage_double ecc_stash_single ecc_stash_double \
  ecc_lane_single ecc_lane_double ecc_buffer_single ecc_buffer_double ecc_slot_single ecc_slot_double \
  ecc_lane_status_double ecc_lane_end_double ecc_slot_and_queue_double ecc_register_reset_mid_injection \
  apptag_reset_burst apptag_core_reset_lookup apptag_reg_reset_phases apptag_first_open apptag_engine_reset_queue \
  apptag_reset_answer_waiting apptag_epoch_mid_lookup apptag_reg_reset_first_access apptag_core_reset_first_access \
  apptag_engine_reset_first_access apptag_rx_reset_first_access
TB_APPTAG := apptag_masked_unmasked apptag_escape apptag_unchecked apptag_table_parity apptag_burst \
  apptag_reset_burst apptag_reg_reset_phases
TB_ICARUS_CASE := ratio_2to1
# a stored extent, a malformed token, an application-tag mismatch with its table written over QSPI, a stream of
# one-sector extents on every lane and a core soft reset through CONTROL in mid-traffic
TB_NETLIST_CASES := ratio_2to1 ratio_stored decode_1 apptag_escape lanes_twelve core_reset_sequence
TB_NETLIST := $(BUILD)/synth/top_netlist.v

TB_JOBS ?= 8
TB_BUILD_JOBS ?= 8
TB_CASE_LIMIT ?= 900
TB_LONG_LIMIT ?= 7200
TB_ICARUS_LIMIT ?= 3600
TB_NETLIST_LIMIT ?= 3600
TB_NETLIST_JOBS ?= 3

# the package functions loop over every bit, and unrolling them multiplies the C++ by twenty. the make that
# verilator runs also reads compile.mk, which leaves the code that runs once at time zero unoptimized
TB_VERILATOR := verilator --binary --timing --unroll-count 1 -MAKEFLAGS OPT_FAST=-O2 \
  -MAKEFLAGS "-f $(abspath $(TB_DIR)/compile.mk)" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tb_top -I$(TB_DIR)
TB_ICARUS := iverilog -g2012 -s tb_top -I$(TB_DIR)

.PHONY: sim sim-list sim-case sim-apptag sim-icarus sim-4state sim-long sim-netlist sim-netlist-rams netlist-checks coverage

# verilator, every short case and every testbench scenario
$(BUILD)/sim/obj/Vtb_top: $(TB_RTL) $(TB_PRIMS) $(TB_SV) $(TB_BACKDOOR_SV) $(TB_INCLUDES)
	mkdir -p $(BUILD)/sim
	$(TB_VERILATOR) -j $(TB_BUILD_JOBS) -Mdir $(BUILD)/sim/obj -o Vtb_top \
	  $(TB_RTL) $(TB_PRIMS) $(TB_BACKDOOR_SV) $(TB_SV) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/sim/build.log; echo "FAIL sim build, see $(BUILD)/sim/build.log"; exit 1; }

sim: $(BUILD)/sim/obj/Vtb_top
	rm -rf $(BUILD)/sim/logs && mkdir -p $(BUILD)/sim/logs
	printf '%s\n' $(TB_SHORT) $(TB_SCENARIOS) | xargs -P $(TB_JOBS) -I{} \
	  sh $(TB_DIR)/run_case.sh $(BUILD)/sim/logs $(TB_CASE_LIMIT) {} $(BUILD)/sim/obj/Vtb_top \
	  > $(BUILD)/sim/verdicts.txt || true
	sort $(BUILD)/sim/verdicts.txt
	sh $(TB_DIR)/summary.sh $(BUILD)/sim/verdicts.txt $(TB_SHORT) $(TB_SCENARIOS)

# the same cases one at a time, for scripts/ci.py, which schedules them among its other steps. most of the
# longest cases are scenarios, so they are listed first
sim-list:
	@printf '%s\n' $(TB_SCENARIOS) $(TB_SHORT)

sim-case:
	@sh $(TB_DIR)/run_case.sh $(BUILD)/sim/logs $(TB_CASE_LIMIT) $(CASE) $(BUILD)/sim/obj/Vtb_top

# the application-tag cases alone, the check of the planted faults in the compare and the lookup port
sim-apptag: $(BUILD)/sim/obj/Vtb_top
	rm -rf $(BUILD)/sim/apptag && mkdir -p $(BUILD)/sim/apptag
	printf '%s\n' $(TB_APPTAG) | xargs -P $(TB_JOBS) -I{} \
	  sh $(TB_DIR)/run_case.sh $(BUILD)/sim/apptag $(TB_CASE_LIMIT) {} $(BUILD)/sim/obj/Vtb_top \
	  > $(BUILD)/sim/apptag/verdicts.txt || true
	sort $(BUILD)/sim/apptag/verdicts.txt
	sh $(TB_DIR)/summary.sh $(BUILD)/sim/apptag/verdicts.txt $(TB_APPTAG)

# long cases, with their output rates
sim-long: $(BUILD)/sim/obj/Vtb_top
	rm -rf $(BUILD)/sim-long && mkdir -p $(BUILD)/sim-long
	printf '%s\n' $(TB_LONG) | xargs -P $(TB_JOBS) -I{} \
	  sh $(TB_DIR)/run_case.sh $(BUILD)/sim-long $(TB_LONG_LIMIT) {} $(BUILD)/sim/obj/Vtb_top \
	  > $(BUILD)/sim-long/verdicts.txt || true
	for name in $(TB_LONG); do grep -h -E "^tb: (rate|engines|receive|transmit|[0-9]+ lookup)" $(BUILD)/sim-long/$$name.log; done
	sort $(BUILD)/sim-long/verdicts.txt
	sh $(TB_DIR)/summary.sh $(BUILD)/sim-long/verdicts.txt $(TB_LONG)

# icarus, one short case and the four-state check of the control outputs
$(BUILD)/icarus/tb_top.vvp: $(TB_RTL) $(TB_PRIMS) $(TB_SV) $(TB_BACKDOOR_SV) $(TB_INCLUDES)
	mkdir -p $(BUILD)/icarus
	$(TB_ICARUS) -o $@ $(TB_RTL) $(TB_PRIMS) $(TB_BACKDOOR_SV) $(TB_SV) > $(BUILD)/icarus/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/icarus/build.log; echo "FAIL icarus build, see $(BUILD)/icarus/build.log"; exit 1; }

sim-icarus: $(BUILD)/icarus/tb_top.vvp
	mkdir -p $(BUILD)/icarus/logs
	sh $(TB_DIR)/run_case.sh $(BUILD)/icarus/logs $(TB_ICARUS_LIMIT) $(TB_ICARUS_CASE) vvp -n $<

sim-4state: $(BUILD)/icarus/tb_top.vvp
	mkdir -p $(BUILD)/icarus/logs
	sh $(TB_DIR)/run_case.sh $(BUILD)/icarus/logs $(TB_ICARUS_LIMIT) four_state vvp -n $<

# the synthesized netlist with the cell models of the installed yosys. its ecp5/cells_sim.v declares DP16KD as
# an empty blackbox, whose outputs Verilator holds at zero, so that file is left out, its two parts are read
# directly and the block RAMs take flow/netlist/DP16KD.v. simcells.v covers the tristate buffers.
TB_NETLIST_MODELS = $$share/ecp5/common_sim.vh $$share/ecp5/ccu2c_sim.vh $$share/simcells.v flow/netlist/DP16KD.v $(TB_PRIMS)

# each RAM shape of the design through synth_ecp5 and back through the DP16KD model, against its RTL
TB_RAM_BUILD := $(BUILD)/sim-netlist/rams

sim-netlist-rams:
	mkdir -p $(TB_RAM_BUILD)
	yosys -q -l $(TB_RAM_BUILD)/yosys.log -p "read_verilog -DSYNTHESIS rtl/buffer_ebr.v flow/netlist/ram_shapes.v; \
	  synth_ecp5 -top ram_shapes -nowidelut; rename ram_shapes ram_shapes_netlist; \
	  write_verilog -noattr $(TB_RAM_BUILD)/ram_shapes_netlist.v"
	@test "$$(grep -c '^  DP16KD ' $(TB_RAM_BUILD)/ram_shapes_netlist.v)" -eq 7 \
	  || { echo "FAIL ram shapes: the seven block RAMs of flow/netlist/ram_shapes.v did not all map to DP16KD"; exit 1; }
	share=$$(yosys-config --datdir) && $(PYTHON) scripts/check_netlist_models.py -I $$share/ecp5 \
	  $(TB_RAM_BUILD)/ram_shapes_netlist.v $$share/ecp5/common_sim.vh $$share/ecp5/ccu2c_sim.vh flow/netlist/DP16KD.v
	share=$$(yosys-config --datdir) \
	  && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_ram_shapes \
	  -I$$share/ecp5 -j 1 -Mdir $(TB_RAM_BUILD)/obj \
	  -o Vtb_ram_shapes $$share/ecp5/common_sim.vh $$share/ecp5/ccu2c_sim.vh flow/netlist/DP16KD.v \
	  $(TB_RAM_BUILD)/ram_shapes_netlist.v rtl/buffer_ebr.v flow/netlist/ram_shapes.v flow/netlist/tb_ram_shapes.sv \
	  > $(TB_RAM_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TB_RAM_BUILD)/build.log; echo "FAIL ram shapes build, see $(TB_RAM_BUILD)/build.log"; exit 1; }
	$(TB_RAM_BUILD)/obj/Vtb_ram_shapes > $(TB_RAM_BUILD)/run.log 2>&1; grep -E '^(PASS|FAIL|mismatch)' $(TB_RAM_BUILD)/run.log
	@grep -q '^PASS ram shapes' $(TB_RAM_BUILD)/run.log

# an undriven net is 0 in Verilator but may take any value in synthesis, so every check pass of the synthesis
# must be clean, also the early ones, because optimization can remove the net before the last check
# the synthesis log and the cell models of the netlist, also run by CI
netlist-checks: synth sim-netlist-rams
	@test -f $(TB_NETLIST) || { echo "FAIL $(TB_NETLIST) is missing, the synthesis flow must write it"; exit 1; }
	@grep -q "Found and reported [0-9]* problems" $(BUILD)/synth/yosys.log \
	  || { echo "FAIL netlist: $(BUILD)/synth/yosys.log has no check pass"; exit 1; }
	@! grep "Found and reported [0-9]* problems" $(BUILD)/synth/yosys.log | grep -q -v "reported 0 problems" \
	  || { grep -m 5 -E "has no driver|conflicting driver|multiple drivers" $(BUILD)/synth/yosys.log; \
	  echo "FAIL netlist: a yosys check of $(BUILD)/synth/yosys.log found problems"; exit 1; }
	share=$$(yosys-config --datdir) && $(PYTHON) scripts/check_netlist_models.py -I $$share/ecp5 $(TB_NETLIST) $(TB_NETLIST_MODELS)
	@echo "PASS netlist checks"

$(BUILD)/sim-netlist/obj/Vtb_top: $(TB_NETLIST) $(TB_PRIMS) flow/netlist/DP16KD.v $(TB_SV) $(TB_INCLUDES)
	mkdir -p $(BUILD)/sim-netlist
	share=$$(yosys-config --datdir) \
	  && $(TB_VERILATOR) -DNETLIST -I$$share/ecp5 -j $(TB_BUILD_JOBS) -Mdir $(BUILD)/sim-netlist/obj -o Vtb_top \
	  $(TB_PACKAGES) $(TB_NETLIST_MODELS) $(TB_NETLIST) $(TB_SV) > $(BUILD)/sim-netlist/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/sim-netlist/build.log; echo "FAIL netlist build, see $(BUILD)/sim-netlist/build.log"; exit 1; }

# the binary is made by a second make, because the netlist that it reads exists only once netlist-checks has run
sim-netlist: netlist-checks
	$(MAKE) -s $(BUILD)/sim-netlist/obj/Vtb_top
	rm -rf $(BUILD)/sim-netlist/logs && mkdir -p $(BUILD)/sim-netlist/logs
	start=$$(date +%s); \
	  printf '%s\n' $(TB_NETLIST_CASES) | xargs -P $(TB_NETLIST_JOBS) -I{} sh -c 'start=$$(date +%s); \
	  sh $(TB_DIR)/run_case.sh $(BUILD)/sim-netlist/logs $(TB_NETLIST_LIMIT) {} $(BUILD)/sim-netlist/obj/Vtb_top; \
	  echo "{} on the netlist: $$(($$(date +%s) - start)) s of wall-clock time"' > $(BUILD)/sim-netlist/verdicts.txt; \
	  echo "netlist cases: $$(($$(date +%s) - start)) s of wall-clock time, $(TB_NETLIST_JOBS) at a time"
	grep -E '^(PASS|FAIL) ' $(BUILD)/sim-netlist/verdicts.txt | sort
	grep -E ' on the netlist: ' $(BUILD)/sim-netlist/verdicts.txt | sort
	sh $(TB_DIR)/summary.sh $(BUILD)/sim-netlist/verdicts.txt $(TB_NETLIST_CASES)

# line coverage of rtl/ over the short cases and the scenarios
coverage: $(TB_RTL) $(TB_PRIMS) $(TB_SV) $(TB_BACKDOOR_SV) $(TB_INCLUDES)
	rm -rf $(BUILD)/coverage && mkdir -p $(BUILD)/coverage/data
	$(TB_VERILATOR) --coverage-line -j $(TB_BUILD_JOBS) -Mdir $(BUILD)/coverage/obj -o Vtb_top \
	  $(TB_RTL) $(TB_PRIMS) $(TB_BACKDOOR_SV) $(TB_SV) > $(BUILD)/coverage/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/coverage/build.log; echo "FAIL coverage build, see $(BUILD)/coverage/build.log"; exit 1; }
	printf '%s\n' $(TB_SHORT) $(TB_SCENARIOS) | xargs -P $(TB_JOBS) -I{} \
	  sh $(TB_DIR)/run_case.sh $(BUILD)/coverage/data $(TB_CASE_LIMIT) {} $(BUILD)/coverage/obj/Vtb_top \
	  +verilator+coverage+file+$(BUILD)/coverage/data/{}.dat > $(BUILD)/coverage/verdicts.txt || true
	sort $(BUILD)/coverage/verdicts.txt
	verilator_coverage --write-info $(BUILD)/coverage/rtl.info $(BUILD)/coverage/data/*.dat
	python3 $(TB_DIR)/coverage.py $(BUILD)/coverage/rtl.info --rtl rtl --target 90
