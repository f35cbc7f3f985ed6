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
SIM_RUNS = workload prach pucch config stall resets pusch apb

sim_args = +test=$(1) $(SIM_SEED_$(1)) +period_ns=$(SIM_PERIOD_NS)
SIM_SEED_pusch = +seed=11

# Runs a command into a log and adds its wall time as a closing line.
sim_timed = start=$$(date +%s.%N); $(1) > $(2) 2>&1; \
            echo "- wall $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s" >> $(2)

# ----------------------------------------------------------------------------
# Verilator, two states, as the sign-off bench check builds it
# ----------------------------------------------------------------------------

SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/obj/Vcorinna_tb

SIM_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top-module corinna_tb \
                      --x-initial unique --x-assign unique \
                      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
                      -j $(SIM_JOBS) --Mdir $(SIM_VERILATOR_DIR)/obj \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_VERILATOR_BIN): $(SIM_BENCH) $(SIM_MODELS) rtl/prd_corr.f rtl/corinna_prd.f $(SIM_RTL)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator $(SIM_VERILATOR_FLAGS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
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
	-@$(call sim_timed,$(SIM_POPPY) --top corinna_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(call sim_args,$*),$@)

$(SIM_POPPY_DIR)/reset_x.log: sim-force
	@mkdir -p $(SIM_POPPY_DIR)
	-@$(call sim_timed,$(SIM_POPPY) --top reset_x_tb $(SIM_RTL) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv,$@)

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

.PHONY: bench bench-four-state reset-x sim-force

bench: $(foreach run,$(SIM_RUNS),$(SIM_VERILATOR_DIR)/$(run).log)
	@$(call sim_verdict,$^)

bench-four-state: $(foreach run,$(SIM_RUNS),$(SIM_POPPY_DIR)/$(run).log)
	@$(call sim_verdict,$^)

reset-x: $(SIM_POPPY_DIR)/reset_x.log
	@if tail -5 $< | grep -q '^RESET X PASS'; then grep '^RESET X PASS' $<; \
	 else cat $<; exit 1; fi
