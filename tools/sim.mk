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
