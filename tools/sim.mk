# ============================================================================
# sim.mk    testbench runs in Verilator and in Poppy
# ============================================================================

SIM_BUILD     ?= build/tb
SIM_PERIOD_NS ?= 0.7407
SIM_JOBS      ?= 4

SIM_RTL    = $(shell cat rtl/prd_corr.f rtl/corinna_prd.f | awk 'NF && !seen[$$0]++')
SIM_MODELS = tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/ICGx2_ASAP7_75t_L.sv
SIM_BENCH  = tb/corinna_tb_pkg.sv tb/corinna_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The same runs, with the same plusargs, as the bench entry of design.json.
SIM_RUNS = workload prach pucch config stall resets pusch apb zones burst records closing

sim_args = +test=$(or $(SIM_TEST_$(1)),$(1)) $(SIM_ARGS_$(1)) +period_ns=$(SIM_PERIOD_NS)
SIM_ARGS_prach  = +pace=6000
SIM_ARGS_pucch  = +pace=1200
SIM_ARGS_config = +pace=4000
SIM_ARGS_pusch  = +seed=11
SIM_TEST_zones  = prach
SIM_ARGS_zones  = +case=zones +cases=bench_cases +pace=6000
SIM_ARGS_burst  = +case=burst +cases=bench_cases
SIM_TEST_records = burst
SIM_ARGS_records = +case=records +cases=bench_cases
SIM_TEST_closing = burst
SIM_ARGS_closing = +case=closing +cases=bench_cases

# Known misses, kept out of the runs above until the design answers them
SIM_MISSES =

# ----------------------------------------------------------------------------
# Floor runs
# ----------------------------------------------------------------------------

# The PRACH floor cases run in the same testbench as a second bench, since
# the sign-off bench holds twelve runs at most. The plusargs are those of
# its extra_bench entry in signoff/corinna_prd.toml.
FLOOR_RUNS  = edge max noise commit commit_config slot_new slot_old sweep_resets
FLOOR_CASES = +cases=cases/floor

SIM_TEST_edge          = burst
SIM_ARGS_edge          = +case=edge $(FLOOR_CASES)
SIM_TEST_max           = burst
SIM_ARGS_max           = +case=max $(FLOOR_CASES)
SIM_TEST_noise         = burst
SIM_ARGS_noise         = +case=noise $(FLOOR_CASES)
SIM_TEST_commit        = burst
SIM_ARGS_commit        = +case=commit $(FLOOR_CASES)
SIM_TEST_commit_config = config
SIM_ARGS_commit_config = +case=commit +pace=1200 $(FLOOR_CASES)
SIM_TEST_slot_new      = burst
SIM_ARGS_slot_new      = +case=slot_new $(FLOOR_CASES)
SIM_TEST_slot_old      = burst
SIM_ARGS_slot_old      = +case=slot_old $(FLOOR_CASES)
SIM_TEST_sweep_resets  = resets
SIM_ARGS_sweep_resets  = +case=sweep $(FLOOR_CASES)

# The copy-done runs of IRQ_STATUS bit 2 take the release cases.
COPY_DONE_RUNS = copy_done copy_done_resets copy_done_cut

# Configurations activated while the last symbols of the one before are
# still in the detector, with the bank words of those symbols reused
RETIRE_RUNS  = retire_thresholds retire_prach retire_eager retire_reuse retire_reuse_wait
RETIRE_CASES = +cases=cases/retire

SIM_TEST_retire_thresholds = burst
SIM_ARGS_retire_thresholds = +case=thresholds $(RETIRE_CASES)
SIM_TEST_retire_prach      = burst
SIM_ARGS_retire_prach      = +case=prach $(RETIRE_CASES)
SIM_TEST_retire_eager      = burst
SIM_ARGS_retire_eager      = +case=eager $(RETIRE_CASES)
SIM_TEST_retire_reuse      = burst
SIM_ARGS_retire_reuse      = +case=reuse $(RETIRE_CASES)
SIM_TEST_retire_reuse_wait = burst
SIM_ARGS_retire_reuse_wait = +case=reuse +poll_wait=12041 $(RETIRE_CASES)

# Every run of the second bench, in the order of its extra_bench entry
SECOND_RUNS = $(FLOOR_RUNS) $(COPY_DONE_RUNS) $(RETIRE_RUNS)

# The record check reads the ingest of each partition and the retire check
# the schedulers, metric streams and STATUS register, which the sign-off
# bench may not do, so only these builds define them.
SIM_CHECKS = -DRECORD_CHECK -DRETIRE_CHECK

# Runs a command into a log and adds its wall time as a closing line.
sim_timed = start=$$(date +%s.%N); $(1) > $(2) 2>&1; \
            echo "- wall $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s" >> $(2)

# ----------------------------------------------------------------------------
# Verilator, two states, as the sign-off bench check builds it
# ----------------------------------------------------------------------------

SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/obj/Vcorinna_tb

SIM_VERILATOR_COMMON = --binary --timing --timescale 1ns/1ps \
                       --x-initial unique --x-assign unique \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                       -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
                       -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SIM_VERILATOR_FLAGS  = $(SIM_VERILATOR_COMMON) --top-module corinna_tb --Mdir $(SIM_VERILATOR_DIR)/obj

$(SIM_VERILATOR_BIN): $(SIM_BENCH) $(SIM_MODELS) rtl/prd_corr.f rtl/corinna_prd.f $(SIM_RTL)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator $(SIM_VERILATOR_FLAGS) $(SIM_CHECKS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	    > $(SIM_VERILATOR_DIR)/build.log 2>&1 || (tail -20 $(SIM_VERILATOR_DIR)/build.log; exit 1)

$(SIM_VERILATOR_DIR)/%.log: $(SIM_VERILATOR_BIN) sim-force
	-@$(call sim_timed,$(SIM_VERILATOR_BIN) +verilator+seed+1 $(call sim_args,$*),$@)

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

SIM_POPPY_DIR = $(SIM_BUILD)/four-state
SIM_POPPY     = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS) \
                --cache $(SIM_POPPY_DIR)/cache

$(SIM_POPPY_DIR)/%.log: sim-force
	@mkdir -p $(SIM_POPPY_DIR)
	-@$(call sim_timed,$(SIM_POPPY) --top corinna_tb $(SIM_CHECKS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(call sim_args,$*),$@)

$(SIM_POPPY_DIR)/reset_x.log: sim-force
	@mkdir -p $(SIM_POPPY_DIR)
	-@$(call sim_timed,$(SIM_POPPY) --top reset_x_tb $(SIM_RTL) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv,$@)

# ----------------------------------------------------------------------------
# Partition bench, in both simulators
# ----------------------------------------------------------------------------

# The same runs, with the same plusargs, as the bench entry of designs/prd_corr.json.
SIM_PART_RUNS          = workload workload_stall pucch config prach zones config_words burst records pucch_steady
SIM_PART_ARGS_workload = +case=workload
SIM_PART_ARGS_workload_stall = +case=workload +stall=30 +hold=400 +seed=3
SIM_PART_ARGS_pucch    = +case=pucch +stall=30 +hold=400 +seed=5
SIM_PART_ARGS_config   = +case=config +stall=20 +hold=300 +seed=7
SIM_PART_ARGS_prach    = +case=prach +stall=10 +seed=9
SIM_PART_ARGS_zones    = +case=zones +cases=bench_cases +stall=30 +hold=400 +seed=11
SIM_PART_ARGS_config_words = +case=config +hold=1300 +hold_words=37
SIM_PART_ARGS_burst    = +case=burst +cases=bench_cases
SIM_PART_ARGS_records  = +case=records +cases=bench_cases
SIM_PART_ARGS_pucch_steady = +case=pucch

SIM_PART_RTL   = $(shell awk 'NF && !seen[$$0]++' rtl/prd_corr.f)
SIM_PART_BENCH = tb/corinna_tb_pkg.sv tb/prd_corr_tb.sv
SIM_PART_DIR   = $(SIM_BUILD)/partition
SIM_PART_BIN   = $(SIM_PART_DIR)/verilator/obj/Vprd_corr_tb

$(SIM_PART_BIN): $(SIM_PART_BENCH) $(SIM_MODELS) rtl/prd_corr.f $(SIM_PART_RTL)
	@mkdir -p $(SIM_PART_DIR)/verilator
	verilator $(SIM_VERILATOR_COMMON) $(SIM_CHECKS) --top-module prd_corr_tb --Mdir $(SIM_PART_DIR)/verilator/obj \
	    $(SIM_PART_RTL) $(SIM_MODELS) $(SIM_PART_BENCH) \
	    > $(SIM_PART_DIR)/verilator/build.log 2>&1 || (tail -20 $(SIM_PART_DIR)/verilator/build.log; exit 1)

$(SIM_PART_DIR)/verilator/%.log: $(SIM_PART_BIN) sim-force
	-@$(call sim_timed,$(SIM_PART_BIN) +verilator+seed+1 $(SIM_PART_ARGS_$*) +period_ns=$(SIM_PERIOD_NS),$@)

$(SIM_PART_DIR)/four-state/%.log: sim-force
	@mkdir -p $(SIM_PART_DIR)/four-state
	-@$(call sim_timed,$(SIM_POPPY) --top prd_corr_tb $(SIM_CHECKS) $(SIM_PART_RTL) $(SIM_MODELS) $(SIM_PART_BENCH) \
	    $(SIM_PART_ARGS_$*) +period_ns=$(SIM_PERIOD_NS),$@)

# ----------------------------------------------------------------------------
# Slot-start floor bench, Verilator
# ----------------------------------------------------------------------------

# The landing probe reads nets inside the design, so a netlist build must
# leave SLOT_PROBE empty.
SLOT_DIR   = $(SIM_BUILD)/slot_floor
SLOT_BIN   = $(SLOT_DIR)/obj/Vslot_floor_tb
SLOT_BENCH = tb/corinna_tb_pkg.sv tests/slot_floor/slot_floor_tb.sv
SLOT_CASES = $(foreach name,slot_new slot_old,$(addprefix tests/cases/floor/$(name)/,count.hex beats.hex apb.hex reports.hex))
SLOT_PROBE ?= -DLANDING_PROBE

$(SLOT_BIN): $(SLOT_BENCH) $(SIM_MODELS) rtl/prd_corr.f rtl/corinna_prd.f $(SIM_RTL)
	@mkdir -p $(SLOT_DIR)
	verilator $(SIM_VERILATOR_COMMON) $(SLOT_PROBE) --top-module slot_floor_tb --Mdir $(SLOT_DIR)/obj \
	    $(SIM_RTL) $(SIM_MODELS) $(SLOT_BENCH) \
	    > $(SLOT_DIR)/build.log 2>&1 || (tail -20 $(SLOT_DIR)/build.log; exit 1)

$(SLOT_DIR)/slot_floor.log: $(SLOT_BIN) $(SLOT_CASES) sim-force
	-@$(call sim_timed,$(SLOT_BIN) +verilator+seed+1 +period_ns=$(SIM_PERIOD_NS),$@)

# ----------------------------------------------------------------------------
# Crossing data held across each reset, Poppy, four states
# ----------------------------------------------------------------------------

# The bench reads the handshakes inside the design, so it runs on the RTL
# only. Each bad input flips the data register of one crossing inside the
# window of its measured transfer and must fail on that crossing first.
HOLD_DIR   = $(SIM_BUILD)/crossing_hold
HOLD_BENCH = tb/corinna_tb_pkg.sv tests/crossing_hold/crossing_hold_tb.sv
HOLD_BAD   = event copy bank
HOLD_RUN   = $(SIM_POPPY) --top crossing_hold_tb $(SIM_RTL) $(SIM_MODELS) $(HOLD_BENCH) +period_ns=$(SIM_PERIOD_NS)

HOLD_MESSAGE_event = event word changed from
HOLD_MESSAGE_copy  = committed image changed from
HOLD_MESSAGE_bank  = bank word changed from

$(HOLD_DIR)/crossing_hold.log: sim-force
	@mkdir -p $(@D) $(SIM_POPPY_DIR)
	-@$(call sim_timed,$(HOLD_RUN),$@)

$(HOLD_DIR)/disturb_%.log: sim-force
	@mkdir -p $(@D) $(SIM_POPPY_DIR)
	-@$(call sim_timed,$(HOLD_RUN) +disturb=$*,$@)

# ----------------------------------------------------------------------------
# Bad inputs for the start rule and the record check
# ----------------------------------------------------------------------------

# The partition bench without its start rule, and the top built with a copy
# of the ingress whose start gap is 0, as the spine was before the fix.
SIM_FAULT_DIR = $(SIM_BUILD)/faults
SIM_FAULT_RTL = $(patsubst rtl/corinna_prd/corinna_prd_ingress.sv,$(SIM_FAULT_DIR)/corinna_prd_ingress.sv,$(SIM_RTL))
SIM_FAULT_BIN = $(SIM_FAULT_DIR)/verilator/Vcorinna_tb

$(SIM_FAULT_DIR)/corinna_prd_ingress.sv: rtl/corinna_prd/corinna_prd_ingress.sv
	@mkdir -p $(@D)
	sed 's/localparam int START_GAP = 6;/localparam int START_GAP = 0;/' $< > $@
	@grep -q 'localparam int START_GAP = 0;' $@ || { echo "no start gap of 6 in $<"; rm -f $@; exit 1; }

$(SIM_FAULT_BIN): $(SIM_FAULT_DIR)/corinna_prd_ingress.sv $(SIM_BENCH) $(SIM_MODELS) $(SIM_RTL)
	verilator $(SIM_VERILATOR_COMMON) $(SIM_CHECKS) --top-module corinna_tb --Mdir $(@D) \
	    $(SIM_FAULT_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	    > $(SIM_FAULT_DIR)/build.log 2>&1 || (tail -20 $(SIM_FAULT_DIR)/build.log; exit 1)

$(SIM_FAULT_DIR)/records_no_gap.log: $(SIM_FAULT_BIN) sim-force
	-@$(call sim_timed,$(SIM_FAULT_BIN) +verilator+seed+1 $(call sim_args,records),$@)

$(SIM_FAULT_DIR)/records_no_start_rule.log: $(SIM_PART_BIN) sim-force
	@mkdir -p $(@D)
	-@$(call sim_timed,$(SIM_PART_BIN) +verilator+seed+1 $(SIM_PART_ARGS_records) +break_start_rule \
	    +period_ns=$(SIM_PERIOD_NS),$@)

# A bad input passes only when its run fails and prints the check's message.
sim_fault_verdict = if grep -q '^ERROR.*$(2)' $(1) && grep -q '^BENCH FAIL' $(1) && ! grep -q '^BENCH PASS' $(1); then \
                        echo "PASS  $(1) fails as it must: $$(grep -m1 '^ERROR.*$(2)' $(1))"; \
                    else grep -m20 -e '^ERROR' -e '^BENCH' -e '%Error' $(1) || tail -20 $(1); \
                         echo "FAIL  $(1): no failure of the $(2)"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift on the stitched netlists, four states
# ----------------------------------------------------------------------------

SCAN_ROUTE  ?= build/route
SCAN_DIR     = $(SIM_BUILD)/scan
SCAN_KIT     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LAYOUT  = laypnr
SCAN_POPPY   = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) \
               --cache $(SCAN_DIR)/cache
SCAN_MODELS  = $(SCAN_DIR)/cells.v tb/ICGx2_ASAP7_75t_L.sv tb/fakeram_256x64.sv tb/fakeram_256x128.sv

SCAN_REPORT_prd_corr       = $(SCAN_ROUTE)/prd_corr/reports/scan_chains.rpt
SCAN_REPORT_corinna_prd    = $(SCAN_ROUTE)/corinna_prd/reports/scan_chains.rpt
SCAN_BLOCKS_corinna_prd    = --block 'u_corr_*=$(SCAN_REPORT_prd_corr)'
SCAN_NETLISTS_prd_corr     = $(SCAN_DIR)/prd_corr/netlist.v
SCAN_NETLISTS_corinna_prd  = $(SCAN_DIR)/prd_corr/netlist.v $(SCAN_DIR)/corinna_prd/netlist.v
SCAN_DEFINES_prd_corr      = -DSCAN_PARTITION

# The kit models only its regular-Vt cells. Renamed copies stand in for the
# other flavours, and the clock gate is the bench's own model.
$(SCAN_DIR)/cells.v: $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "no cell models in $(SCAN_KIT)"; exit 1; }
	for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ | \
	    awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }'; \
	done > $@

$(SCAN_DIR)/%/netlist.v: $(SCAN_ROUTE)/%/final.odb tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	env INPUT_DB=$(abspath $<) OUTPUT_NETLIST=$(abspath $@) \
	    $(SCAN_LAYOUT) -exit tests/scan_shift/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

$(SCAN_DIR)/prd_corr/chains.hex: $(SCAN_REPORT_prd_corr) tests/scan_shift/chains.py
$(SCAN_DIR)/corinna_prd/chains.hex: $(SCAN_REPORT_corinna_prd) $(SCAN_REPORT_prd_corr) tests/scan_shift/chains.py
$(SCAN_DIR)/%/chains.hex:
	python3 tests/scan_shift/chains.py $(SCAN_REPORT_$*) $(SCAN_BLOCKS_$*) --out $(@D)

scan_run = $(SCAN_POPPY) $(SCAN_DEFINES_$*) -I $(@D) --top scan_shift_tb $(SCAN_MODELS) \
           $(SCAN_NETLISTS_$*) tests/scan_shift/scan_shift_tb.sv +chains=$(@D)/chains.hex

.SECONDEXPANSION:
$(SCAN_DIR)/%/shift.log: $(SCAN_MODELS) $(SCAN_DIR)/%/chains.hex $$(SCAN_NETLISTS_$$*) tests/scan_shift/scan_shift_tb.sv sim-force
	-@$(call sim_timed,$(scan_run),$@)

# Bad input for the scan_en settling check
$(SCAN_DIR)/%/late_clk.log: $(SCAN_MODELS) $(SCAN_DIR)/%/chains.hex $$(SCAN_NETLISTS_$$*) tests/scan_shift/scan_shift_tb.sv sim-force
	-@$(call sim_timed,$(scan_run) +scan_en_late=clk,$@)

$(SCAN_DIR)/%/late_apb_clk.log: $(SCAN_MODELS) $(SCAN_DIR)/%/chains.hex $$(SCAN_NETLISTS_$$*) tests/scan_shift/scan_shift_tb.sv sim-force
	-@$(call sim_timed,$(scan_run) +scan_en_late=apb_clk,$@)

# ----------------------------------------------------------------------------
# Bench on routed netlists, four states
# ----------------------------------------------------------------------------

# SIM_NETLISTS names the netlists of a routed design, which run with the
# kit's cell models and without the record check, since that reads inside
# the RTL's hierarchy.
SIM_NETLISTS ?=
SIM_NET_DIR   = $(SIM_BUILD)/netlist

$(SIM_NET_DIR)/%.log: $(SCAN_MODELS) $(SIM_NETLISTS) sim-force
	@mkdir -p $(SIM_NET_DIR)
	-@$(call sim_timed,$(SCAN_POPPY) --top corinna_tb $(SCAN_MODELS) $(SIM_NETLISTS) $(SIM_BENCH) $(call sim_args,$*),$@)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A run passes only when BENCH PASS is its last line before the simulators'
# closing lines and warnings, as sign-off reads it.
sim_verdict = for log in $(1); do \
                  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e 'warning' "$$log" | grep -v '^\s*$$' | tail -1); \
                  time=$$(sed -n -e 's/^- Verilator: \(cpu [0-9.]* s\).*/\1/p' -e 's/^- \(wall .*\)/\1/p' "$$log" | tr '\n' ' '); \
                  if [ "$$last" = "BENCH PASS" ]; then echo "PASS  $$log $$time"; \
                  else echo "FAIL  $$log: $$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$$log" || echo "$$last")"; \
                       failed=1; fi; \
              done; test -z "$$failed"

.PHONY: bench bench-netlist floor-bench floor-bench-netlist second-bench second-bench-netlist retire-bench slot-floor bench-misses bench-record-faults bench-four-state bench-partition bench-partition-four-state reset-x scan-shift scan-shift-prd_corr scan-shift-corinna_prd \
        crossing-hold crossing-hold-bad \
        scan-en-late scan-en-late-prd_corr scan-en-late-corinna_prd sim-force

bench: $(foreach run,$(SIM_RUNS),$(SIM_VERILATOR_DIR)/$(run).log)
	@$(call sim_verdict,$^)

bench-four-state: $(foreach run,$(SIM_RUNS),$(SIM_POPPY_DIR)/$(run).log)
	@$(call sim_verdict,$^)

floor-bench: $(foreach run,$(FLOOR_RUNS),$(SIM_VERILATOR_DIR)/$(run).log)
	@$(call sim_verdict,$^)

second-bench: $(foreach run,$(SECOND_RUNS),$(SIM_VERILATOR_DIR)/$(run).log)
	@$(call sim_verdict,$^)

retire-bench: $(foreach run,$(RETIRE_RUNS),$(SIM_VERILATOR_DIR)/$(run).log)
	@$(call sim_verdict,$^)

# The floor runs on the routed netlists of both levels, as the scan shift
# writes them from SCAN_ROUTE
floor-bench-netlist:
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_NETLISTS="$(SCAN_NETLISTS_corinna_prd)" \
	    SIM_RUNS="$(FLOOR_RUNS)" bench-netlist

second-bench-netlist:
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_NETLISTS="$(SCAN_NETLISTS_corinna_prd)" \
	    SIM_RUNS="$(SECOND_RUNS)" bench-netlist

# The slot-start run must also print its sweep summary.
slot-floor: $(SLOT_DIR)/slot_floor.log
	@$(call sim_verdict,$<)
	@grep '^slot sweep: ' $< || { echo "FAIL  $<: no slot sweep summary"; exit 1; }

bench-partition: $(foreach run,$(SIM_PART_RUNS),$(SIM_PART_DIR)/verilator/$(run).log)
	@$(call sim_verdict,$^)

bench-partition-four-state: $(foreach run,$(SIM_PART_RUNS),$(SIM_PART_DIR)/four-state/$(run).log)
	@$(call sim_verdict,$^)

# The known misses at both levels. This target fails while a miss stands.
bench-misses: $(foreach run,$(SIM_MISSES),$(SIM_VERILATOR_DIR)/$(run).log $(SIM_PART_DIR)/verilator/$(run).log)
	@$(if $(strip $(SIM_MISSES)),$(call sim_verdict,$^),echo "no known miss is listed")

bench-record-faults: $(SIM_FAULT_DIR)/records_no_start_rule.log $(SIM_FAULT_DIR)/records_no_gap.log
	@$(call sim_fault_verdict,$(SIM_FAULT_DIR)/records_no_start_rule.log,start rule)
	@$(call sim_fault_verdict,$(SIM_FAULT_DIR)/records_no_gap.log,record check)

bench-netlist: $(foreach run,$(SIM_RUNS),$(SIM_NET_DIR)/$(run).log)
	@test -n "$(SIM_NETLISTS)" || { echo "SIM_NETLISTS names no netlist"; exit 1; }
	@$(call sim_verdict,$^)

# The hold bench passes when its pass line ends the log and no check failed.
crossing-hold: $(HOLD_DIR)/crossing_hold.log
	@if grep -q -e '^ERROR' -e '%Error' $< || \
	    ! grep -v -e '^- ' -e '^\s*$$' $< | tail -1 | grep -q '^CROSSING HOLD PASS: '; then \
	     grep -m20 -e '^ERROR' -e '^CROSSING' -e '%Error' -e 'FATAL' $< || tail -20 $<; \
	     echo "FAIL  $<"; exit 1; \
	 else echo "PASS  $< $$(grep '^CROSSING HOLD PASS' $< | sed 's/^CROSSING HOLD PASS: //'), $$(grep '^- wall' $< | sed 's/^- //')"; \
	      grep '^sweep: ' $<; fi

# Each bad input passes only when its run fails first on its own crossing.
crossing-hold-bad: $(foreach kind,$(HOLD_BAD),$(HOLD_DIR)/disturb_$(kind).log)
	@$(foreach kind,$(HOLD_BAD), \
	    log=$(HOLD_DIR)/disturb_$(kind).log; \
	    if grep -q '^CROSSING HOLD FAIL' $$log && ! grep -q '^CROSSING HOLD PASS' $$log && \
	       grep -m1 '^ERROR' $$log | grep -q -F '$(HOLD_MESSAGE_$(kind))'; then \
	        echo "PASS  $$log fails as it must: $$(grep -m1 '^ERROR' $$log)"; \
	    else echo "FAIL  $$log: no first error '$(HOLD_MESSAGE_$(kind))'"; tail -5 $$log; failed=1; fi;) \
	 test -z "$$failed"

reset-x: $(SIM_POPPY_DIR)/reset_x.log
	@if tail -5 $< | grep -q '^RESET X PASS'; then grep '^RESET X PASS' $<; \
	 else cat $<; exit 1; fi

# A level passes when SCAN PASS is its last line and no check failed.
scan-shift-prd_corr scan-shift-corinna_prd: scan-shift-%: $(SCAN_DIR)/%/shift.log
	@if grep -q -e '^SCAN FAIL' -e '^ERROR' -e '%Error' $< || \
	    [ "$$(grep -v -e '^- ' -e '^\s*$$' $< | tail -1)" != "SCAN PASS" ]; then \
	     grep -m20 -e '^ERROR' -e '^SCAN FAIL' -e '%Error' -e 'FATAL' $< || tail -20 $<; \
	     echo "FAIL  $<"; exit 1; \
	 else echo "PASS  $< $$(grep '^[0-9]* chains' $<), $$(grep '^- wall' $< | sed 's/^- //')"; fi

scan-shift: scan-shift-prd_corr scan-shift-corinna_prd

# A late run passes only when the bench ends on its error count and every
# error it prints is the settling message for the clock raised late.
scan_late_verdict = for log in $(1); do \
                        clock=$$(basename "$$log" .log | sed 's/^late_//'); \
                        message="^ERROR: scan_en settled for [0-9.]* ns before $$clock rose at "; \
                        if grep -q "$$message" "$$log" && ! grep '^ERROR' "$$log" | grep -q -v "$$message" && \
                           grep -q '^SCAN FAIL: [0-9]* errors$$' "$$log" && ! grep -q '^SCAN PASS' "$$log"; then \
                            echo "PASS  $$log fails as it must: $$(grep -m1 "$$message" "$$log")"; \
                        else grep -m20 -e '^ERROR' -e '^SCAN' -e '%Error' -e 'FATAL' "$$log" || tail -20 "$$log"; \
                             echo "FAIL  $$log: no settling failure on $$clock alone"; failed=1; fi; \
                    done; test -z "$$failed"

scan-en-late-prd_corr: $(SCAN_DIR)/prd_corr/late_clk.log
	@$(call scan_late_verdict,$^)

scan-en-late-corinna_prd: $(SCAN_DIR)/corinna_prd/late_clk.log $(SCAN_DIR)/corinna_prd/late_apb_clk.log
	@$(call scan_late_verdict,$^)

scan-en-late: scan-en-late-prd_corr scan-en-late-corinna_prd
