# testbench runs: the project simulator and Verilator, as the sign-off runs it

SIM_TOP := rrm_tb
SIM_RUNS := workload latency aging protection counters core_reset tap_reset scan
SIM_RTL := rtl/rrm_pkg.sv $(filter-out rtl/rrm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_BENCH := model/rrm_model.sv tb/rrm_tb.sv
SIM_DIR := build/sim
SIM_PERIOD := 0.672
SIM_THREADS := 4

.PHONY: sim sim-verilator sim-poppy

sim: sim-verilator

$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/rrm_tests.svh
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator -Itb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/V$(SIM_TOP)
	@for run in $(SIM_RUNS); do \
	  $(SIM_DIR)/verilator/V$(SIM_TOP) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator/$$run.log 2>&1; \
	  echo "$$run: $$(tail -n 1 $(SIM_DIR)/verilator/$$run.log)"; \
	done

# one run in four-state simulation: make sim-poppy RUN=latency
RUN ?= latency
sim-poppy: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/poppy
	poppy sim --top $(SIM_TOP) --threads $(SIM_THREADS) --timescale 1ns/1ps -Itb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) +test=$(RUN) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/poppy/$(RUN).log 2>&1; \
	  status=$$?; echo "$(RUN): $$(tail -n 1 $(SIM_DIR)/poppy/$(RUN).log)"; exit $$status

# gate-level checks on the layout netlists, in four states from an unknown start, with the
# kit's cell models (renamed for each threshold voltage) and without specify blocks
GATE_TOP_NETLIST ?= $(BUILD)/rrm/final.v
GATE_SHARD_NETLIST ?= $(BUILD)/rrm_shard/final.v
GATE_DIR ?= $(BUILD)/gate
GATE_SEED := 1
GATE_VTS := R L SL
GATE_KIT_CELLS = $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
GATE_CELLS = $(foreach vt,$(GATE_VTS),$(GATE_DIR)/cells/asap7_$(vt).v)
GATE_INPUTS = $(GATE_CELLS) $(GATE_SHARD_NETLIST) tb/gate/rrm_gate_bench.svh tb/gate/gate.f $(wildcard tb/gate/fakeram*.sv)

# one run: $(1) bench, $(2) log, $(3) more arguments, $(4) top netlist in place of the usual one
gate_run = poppy sim --top $(1) --threads $(SIM_THREADS) --seed $(GATE_SEED) --timescale 1ns/1ps -nospecify \
  $(GATE_CELLS) $(GATE_SHARD_NETLIST) $(or $(4),$(GATE_TOP_NETLIST)) -F tb/gate/gate.f tb/gate/$(1).sv $(3) > $(2) 2>&1

# a bad case passes when its run fails with the expected report $(5)
gate_bad = if $(call gate_run,$(1),$(2),$(3),$(4)); then echo "$(notdir $(2)): the check passed a bad input"; exit 1; fi; \
  grep -F -q '$(5)' $(2) || { echo "$(notdir $(2)): '$(5)' not reported"; tail -5 $(2); exit 1; }; \
  echo "$(notdir $(2)): failed as expected, $(5)"

.PHONY: gate gate-bad gate-xcheck gate-bist gate-scan gate-xcheck-bad gate-bist-bad gate-scan-bad

gate: gate-xcheck gate-bist gate-scan

gate-bad: gate-xcheck-bad gate-bist-bad gate-scan-bad

$(GATE_DIR)/cells/asap7_%.v: $(GATE_KIT_CELLS)
	@mkdir -p $(@D)
	cat $(GATE_KIT_CELLS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

gate-xcheck: $(GATE_INPUTS) $(GATE_TOP_NETLIST) tb/gate/rrm_gate_xcheck.sv
	@mkdir -p $(GATE_DIR)
	@$(call gate_run,rrm_gate_xcheck,$(GATE_DIR)/xcheck.log) || { tail -20 $(GATE_DIR)/xcheck.log; exit 1; }
	@tail -n 4 $(GATE_DIR)/xcheck.log

gate-bist: $(GATE_INPUTS) $(GATE_TOP_NETLIST) tb/gate/rrm_gate_bist.sv
	@mkdir -p $(GATE_DIR)
	@$(call gate_run,rrm_gate_bist,$(GATE_DIR)/bist.log) || { tail -20 $(GATE_DIR)/bist.log; exit 1; }
	@tail -n 3 $(GATE_DIR)/bist.log

$(GATE_DIR)/scan_chains.txt: $(GATE_TOP_NETLIST) $(GATE_SHARD_NETLIST) tb/gate/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh tb/gate/scan_chains.tcl $(GATE_TOP_NETLIST) $(GATE_SHARD_NETLIST) $@ > $@.log

gate-scan: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_DIR)/scan_chains.txt tb/gate/rrm_gate_scan.sv
	@$(call gate_run,rrm_gate_scan,$(GATE_DIR)/scan.log,+chains=$(GATE_DIR)/scan_chains.txt) \
	  || { grep FAIL $(GATE_DIR)/scan.log | head -20; exit 1; }
	@echo "chains measured: $$(grep -c ': length' $(GATE_DIR)/scan.log)"
	@tail -n 1 $(GATE_DIR)/scan.log

# bad inputs: a ready register that no reset reaches, one stuck read bit, and one chain length
# that the netlist does not give
GATE_STUCK_MACRO := u_shard2.g_bank[7].u_bank.u_ram.u_ram
GATE_STUCK_REPORT := macro 31 (shard 2 bank 7) fails BIST
GATE_BAD_CHAIN := parallel 40
GATE_BAD_REPORT := parallel chain 40 (shard 1 chain 8): length

$(GATE_DIR)/bad/rrm_ready_x.v: $(GATE_TOP_NETLIST)
	@mkdir -p $(@D)
	sed '/u_ingress_port\.ing_ready\$$/,/;/ s/\.D([^)]*)/.D(1'\''bx)/' $< > $@
	grep -q "\.D(1'bx)" $@

gate-xcheck-bad: $(GATE_INPUTS) $(GATE_DIR)/bad/rrm_ready_x.v tb/gate/rrm_gate_xcheck.sv
	@$(call gate_bad,rrm_gate_xcheck,$(GATE_DIR)/bad/xcheck.log,,$(GATE_DIR)/bad/rrm_ready_x.v,ing_ready is unknown)

gate-bist-bad: $(GATE_INPUTS) $(GATE_TOP_NETLIST) tb/gate/rrm_gate_bist.sv
	@mkdir -p $(GATE_DIR)/bad
	@$(call gate_bad,rrm_gate_bist,$(GATE_DIR)/bad/bist.log,+stuck_macro=$(GATE_STUCK_MACRO) +stuck_bit=77 +stuck_value=1,,$(GATE_STUCK_REPORT))

$(GATE_DIR)/bad/scan_chains.txt: $(GATE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	awk '$$1 " " $$2 == "$(GATE_BAD_CHAIN)" { $$3 = $$3 + 1 } { print }' $< > $@

gate-scan-bad: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_DIR)/bad/scan_chains.txt tb/gate/rrm_gate_scan.sv
	@$(call gate_bad,rrm_gate_scan,$(GATE_DIR)/bad/scan.log,+chains=$(GATE_DIR)/bad/scan_chains.txt,,$(GATE_BAD_REPORT))
