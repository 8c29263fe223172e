# testbench runs: the project simulator and Verilator, as the sign-off runs it

SIM_TOP := rrm_tb
SIM_RUNS := workload latency aging protection counters core_reset tap_reset scan monitor class_changes \
  bank_latency
SIM_RTL := rtl/rrm_pkg.sv $(filter-out rtl/rrm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_BENCH := model/rrm_model.sv tb/rrm_tb.sv
SIM_DIR := build/sim
SIM_PERIOD := 0.625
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

# BIST status reads through core resets, with the faulted bucket macro model in place of the
# locked one, so that bank 3 of shard 1 fails BIST
BIST_STATUS_TOP := rrm_bist_status_tb
BIST_STATUS_MODELS := $(filter-out %/fakeram_256x128.sv,$(SIM_MODELS)) tests/bench/fakeram_256x128_fault.sv
BIST_STATUS_BENCH := tests/bench/rrm_bist_status_tb.sv
BIST_STATUS_DIR ?= $(SIM_DIR)/bist_status
BIST_STATUS_THREADS := 2

.PHONY: bist-status-bench

bist-status-bench: $(SIM_RTL) $(BIST_STATUS_MODELS) $(BIST_STATUS_BENCH)
	@mkdir -p $(BIST_STATUS_DIR)
	@poppy sim --top $(BIST_STATUS_TOP) --threads $(BIST_STATUS_THREADS) --build-threads $(BIST_STATUS_THREADS) \
	  --timescale 1ns/1ps $(SIM_RTL) $(BIST_STATUS_MODELS) $(BIST_STATUS_BENCH) > $(BIST_STATUS_DIR)/bench.log 2>&1; \
	  status=$$?; grep -E '^(failing capture|error) ' $(BIST_STATUS_DIR)/bench.log | head -n 60; \
	  grep -E '^([0-9]+ status captures|BENCH)' $(BIST_STATUS_DIR)/bench.log || tail -n 20 $(BIST_STATUS_DIR)/bench.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BIST_STATUS_DIR)/bench.log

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
	@$(call gate_run,rrm_gate_xcheck,$(GATE_DIR)/xcheck.log,+clk_period_ns=$(SIM_PERIOD)) || { tail -20 $(GATE_DIR)/xcheck.log; exit 1; }
	@tail -n 4 $(GATE_DIR)/xcheck.log

gate-bist: $(GATE_INPUTS) $(GATE_TOP_NETLIST) tb/gate/rrm_gate_bist.sv
	@mkdir -p $(GATE_DIR)
	@$(call gate_run,rrm_gate_bist,$(GATE_DIR)/bist.log,+clk_period_ns=$(SIM_PERIOD)) || { tail -20 $(GATE_DIR)/bist.log; exit 1; }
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
	@$(call gate_bad,rrm_gate_xcheck,$(GATE_DIR)/bad/xcheck.log,+clk_period_ns=$(SIM_PERIOD),$(GATE_DIR)/bad/rrm_ready_x.v,ing_ready is unknown)

gate-bist-bad: $(GATE_INPUTS) $(GATE_TOP_NETLIST) tb/gate/rrm_gate_bist.sv
	@mkdir -p $(GATE_DIR)/bad
	@$(call gate_bad,rrm_gate_bist,$(GATE_DIR)/bad/bist.log,+stuck_macro=$(GATE_STUCK_MACRO) +stuck_bit=77 +stuck_value=1 +clk_period_ns=$(SIM_PERIOD),,$(GATE_STUCK_REPORT))

$(GATE_DIR)/bad/scan_chains.txt: $(GATE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	awk '$$1 " " $$2 == "$(GATE_BAD_CHAIN)" { $$3 = $$3 + 1 } { print }' $< > $@

gate-scan-bad: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_DIR)/bad/scan_chains.txt tb/gate/rrm_gate_scan.sv
	@$(call gate_bad,rrm_gate_scan,$(GATE_DIR)/bad/scan.log,+chains=$(GATE_DIR)/bad/scan_chains.txt,,$(GATE_BAD_REPORT))

# timed runs: BIST and scan shift with the layout's delays at the slow and fast corners, from one
# flat SDF file a corner, with the kit's specify blocks and timing checks in force
GATE_SDF_CORNERS := slow fast
GATE_SDF_DIR = $(GATE_DIR)/sdf
GATE_SDF_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
GATE_SDF_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
# The slow file is read for its late delays and the fast one for its early delays.
GATE_SDF_VALUE_slow := max
GATE_SDF_VALUE_fast := min
GATE_SHIFT_PERIOD := 5.0
SDF_TOOL = $(PNR_TOOL)

$(GATE_SDF_DIR)/%.sdf: $(GATE_TOP_NETLIST) $(GATE_SHARD_NETLIST) $$(call check_spef,rrm,$$*) $$(call check_spef,rrm_shard,$$*) \
  constraints/rrm_layout.sdc constraints/rrm_func.sdc flow/common/write_sdf.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(@:.sdf=.log),SDF_LIBS="$(GATE_SDF_LIBS_$*)" \
	  SDF_NETLISTS="$(GATE_TOP_NETLIST) $(GATE_SHARD_NETLIST)" SDF_TOP=rrm \
	  SDF_SDC=constraints/rrm_layout.sdc FUNC_SDC=constraints/rrm_func.sdc \
	  SDF_TOP_SPEF=$(call check_spef,rrm,$*) SDF_BLOCK_SPEF="rrm_shard $(call check_spef,rrm_shard,$*)" \
	  SDF_FILE=$@ $(SDF_TOOL) -threads $(SIM_THREADS) -exit -no_init flow/common/write_sdf.tcl)

# Notifiers rest, so that a violation is reported without turning a register unknown, and the
# log is judged instead: every violation after the resets fails the run, except at the first
# stage of a synchronizer, whose input is asynchronous.
gate_timed_run = poppy sim --top $(1) --threads $(SIM_THREADS) --seed $(GATE_SEED) --timescale 1ns/1ps \
  -sdf_mtm $(GATE_SDF_VALUE_$(2)) +neg_tchk +no_notifier \
  $(GATE_CELLS) $(GATE_SHARD_NETLIST) $(GATE_TOP_NETLIST) -F tb/gate/gate.f tb/gate/$(1).sv \
  +sdf=$(or $(5),$(GATE_SDF_DIR)/$(2).sdf) $(4) > $(3) 2>&1

# the judge reads the log twice: first the bench's lines, then the simulator's reports
define gate_timing_program
FNR == NR {
  if (match($$0, /^resets released at [0-9]+ ps/)) { split($$0, words, " "); start = words[4] + 0 }
  if (match($$0, /^tdo changed [0-9]+ ps after/)) { split($$0, words, " "); tdo = words[3] + 0 }
  if ($$0 ~ /^PASS /) passed = 1
  next
}
/timing check .* failed in / {
  tick = $$0; sub(/.* at tick /, "", tick); sub(/ .*/, "", tick); tick += 0
  if (start == "" || tick < start) { early++; next }
  if ($$0 ~ /u_sync[A-Za-z_]*\.stage1/) { sync++; if (sync <= 5) print "synchronizer: " $$0; next }
  late++
  if (late <= 20) print "VIOLATION: " $$0
  next
}
/(warning|error): .*(\.sdf|SDF file|entries were not applied)/ { sdf++; print "SDF: " $$0 }
END {
  printf "timing: %d violations after the resets, %d at synchronizer first stages, %d before the resets end\n", late, sync, early
  if (tdo != "") printf "timing: tdo changes %d ps after the falling test clock edge\n", tdo
  if (!passed) print "timing: the bench did not pass"
  if (start == "") print "timing: the bench did not report the end of the resets"
  if (tdo == "" || tdo <= 0) print "timing: no delay seen at tdo, so the layout's delays were not applied"
  if (sdf) print "timing: the SDF file was not applied in full"
  exit (!passed || start == "" || tdo == "" || tdo <= 0 || sdf || late) ? 1 : 0
}
endef

# $(1) log: the program is written next to it
gate_timing_judge = $(file >$(1).awk,$(gate_timing_program))awk -f $(1).awk $(1) $(1)

.PHONY: gate-sdf gate-sdf-bad

# the files are named here, so that make keeps them
gate-sdf: $(foreach corner,$(GATE_SDF_CORNERS),$(GATE_SDF_DIR)/$(corner).sdf gate-sdf-bist-$(corner) gate-sdf-scan-$(corner))

gate-sdf-bist-%: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_SDF_DIR)/%.sdf tb/gate/rrm_gate_bist.sv
	@$(call gate_timed_run,rrm_gate_bist,$*,$(GATE_SDF_DIR)/bist_$*.log,+clk_period_ns=$(SIM_PERIOD)); status=$$?; \
	  grep -E '^(BIST done|BIST_STATUS|PASS|FAIL)' $(GATE_SDF_DIR)/bist_$*.log | head -n 12; \
	  $(call gate_timing_judge,$(GATE_SDF_DIR)/bist_$*.log) && test $$status -eq 0

gate-sdf-scan-%: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_SDF_DIR)/%.sdf $(GATE_DIR)/scan_chains.txt tb/gate/rrm_gate_scan.sv
	@$(call gate_timed_run,rrm_gate_scan,$*,$(GATE_SDF_DIR)/scan_$*.log,+chains=$(GATE_DIR)/scan_chains.txt +clk_period_ns=$(GATE_SHIFT_PERIOD)); \
	  status=$$?; echo "chains measured: $$(grep -c ': length' $(GATE_SDF_DIR)/scan_$*.log)"; \
	  grep -E '^(PASS|FAIL)' $(GATE_SDF_DIR)/scan_$*.log | head -n 12; \
	  $(call gate_timing_judge,$(GATE_SDF_DIR)/scan_$*.log) && test $$status -eq 0

# bad input: one register of the top's BIST march with its setup limits raised to 600 ps of the
# slow corner's 625 ps cycle, which every change of its inputs then violates
GATE_SDF_BAD_CELL := u_bist\\\.u_march\\\.addr\\\[0\\\]
GATE_SDF_BAD_REPORT := VIOLATION:

$(GATE_SDF_DIR)/bad/slow.sdf: $(GATE_SDF_DIR)/slow.sdf
	@mkdir -p $(@D)
	sed '/(INSTANCE $(GATE_SDF_BAD_CELL)/,/(CELL/ s/(SETUP \(.*\) ([-0-9.]*::[-0-9.]*))$$/(SETUP \1 (600.0::600.0))/' $< > $@
	grep -q '(600.0::600.0)' $@

gate-sdf-bad: $(GATE_INPUTS) $(GATE_TOP_NETLIST) $(GATE_SDF_DIR)/bad/slow.sdf tb/gate/rrm_gate_bist.sv
	@$(call gate_timed_run,rrm_gate_bist,slow,$(GATE_SDF_DIR)/bad/bist.log,+clk_period_ns=$(SIM_PERIOD),$(GATE_SDF_DIR)/bad/slow.sdf); \
	  if $(call gate_timing_judge,$(GATE_SDF_DIR)/bad/bist.log) > $(GATE_SDF_DIR)/bad/judge.log; then \
	    cat $(GATE_SDF_DIR)/bad/judge.log; echo "bad/bist.log: the timing judge passed a bad input"; exit 1; fi; \
	  grep -F '$(GATE_SDF_BAD_REPORT)' $(GATE_SDF_DIR)/bad/judge.log | grep -q -F 'u_march.addr[0]' \
	    || { cat $(GATE_SDF_DIR)/bad/judge.log; echo "bad/bist.log: no violation reported at the register"; exit 1; }; \
	  echo "bad/bist.log: failed as expected, $$(grep '^timing: [0-9]* violations' $(GATE_SDF_DIR)/bad/judge.log)"
