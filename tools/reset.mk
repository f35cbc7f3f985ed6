# ============================================================================
# reset.mk    reset sweep runs in Poppy and Verilator
# ============================================================================

RESET_BUILD     ?= build/reset
RESET_JOBS      ?= 4
RESET_PERIOD_NS ?= 0.7407
RESET_TIMEOUT   ?= 1200

# Plusargs added to every run of the sweep, such as +verbose
RESET_ARGS      ?=

RESET_RTL    = $(shell cat rtl/prd_corr.f rtl/corinna_prd.f | awk 'NF && !seen[$$0]++')
RESET_MODELS = tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/ICGx2_ASAP7_75t_L.sv
RESET_BENCH  = tb/corinna_tb_pkg.sv tests/reset_sweep/start_state_probe.sv tests/reset_sweep/reset_sweep_tb.sv
RESET_FILES  = $(RESET_RTL) $(RESET_MODELS) $(RESET_BENCH)

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

# Each seed draws its own start state, PUSCH words and clock alignment. The
# unknown start and the Verilator seed take every few offsets only, to stay
# within the time of one whole seed.
RESET_SEEDS            ?= 1 2 3 4
RESET_X_STRIDE         ?= 4
RESET_VERILATOR_SEEDS  ?= 5
RESET_VERILATOR_STRIDE ?= 10

# Runs a command under a time limit into a log and adds its exit status and
# wall time as closing lines.
reset_timed = start=$$(date +%s.%N); timeout $(RESET_TIMEOUT) $(1) > $(2) 2>&1; \
              echo "- exit $$?" >> $(2); \
              echo "- wall $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s" >> $(2)

# ----------------------------------------------------------------------------
# Poppy, design in two states from a random start
# ----------------------------------------------------------------------------

RESET_POPPY_DIR = $(RESET_BUILD)/sweep
RESET_POPPY     = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(RESET_JOBS) \
                  --cache $(RESET_BUILD)/cache --top reset_sweep_tb

$(RESET_POPPY_DIR)/seed_%.log: $(RESET_FILES) reset-force
	@mkdir -p $(@D)
	-@$(call reset_timed,$(RESET_POPPY) $(RESET_FILES) --two-state=random:$* --two-state-module corinna_prd \
	    +seed=$* +period_ns=$(RESET_PERIOD_NS) $(RESET_ARGS),$@)

# The same sweep in four states from an unknown start
$(RESET_POPPY_DIR)/x_start.log: $(RESET_FILES) reset-force
	@mkdir -p $(@D)
	-@$(call reset_timed,$(RESET_POPPY) $(RESET_FILES) +x_start +stride=$(RESET_X_STRIDE) \
	    +seed=6 +period_ns=$(RESET_PERIOD_NS) $(RESET_ARGS),$@)

# ----------------------------------------------------------------------------
# Verilator, random initial values
# ----------------------------------------------------------------------------

RESET_VERILATOR_DIR = $(RESET_BUILD)/verilator
RESET_VERILATOR_BIN = $(RESET_VERILATOR_DIR)/obj/Vreset_sweep_tb

$(RESET_VERILATOR_BIN): $(RESET_FILES) rtl/prd_corr.f rtl/corinna_prd.f
	@mkdir -p $(RESET_VERILATOR_DIR)
	@echo "verilator: building $@"
	@verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
	    -j $(RESET_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module reset_sweep_tb --Mdir $(RESET_VERILATOR_DIR)/obj $(RESET_FILES) \
	    > $(RESET_VERILATOR_DIR)/build.log 2>&1 || (tail -20 $(RESET_VERILATOR_DIR)/build.log; exit 1)

$(RESET_VERILATOR_DIR)/seed_%.log: $(RESET_VERILATOR_BIN) reset-force
	-@$(call reset_timed,$(RESET_VERILATOR_BIN) +verilator+rand+reset+2 +verilator+seed+$* \
	    +seed=$* +stride=$(RESET_VERILATOR_STRIDE) +period_ns=$(RESET_PERIOD_NS) $(RESET_ARGS),$@)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each must fail on its own first error: the sweep's rst_n held for four clk
# edges, the tracker's epoch inverted, the swept bank word complemented,
# Verilator's variables left at zero, CTRL = 0 committed in the setup phase
# of COMMIT, the floor above the case's committed in the copy steps, one drop
# more or one fewer than the checks count, no join error, and DROPPED,
# IRQ_STATUS or IRQ_ENABLE cleared behind the checks.
RESET_BAD_DIR   = $(RESET_BUILD)/bad
RESET_BAD_NAMES = short_rst_n tracker_skew bank_garble zero_start setup_garble floor_garble \
                  drop_extra drop_short join_missing dropped_clear irq_clear irq_mask

RESET_BAD_MESSAGE_short_rst_n   = rst_n 100 clk cycles into a copy: STATUS reads 00000001, expected 00000011
RESET_BAD_MESSAGE_tracker_skew  = power-up: STATUS reads 00000011, expected 00000031
RESET_BAD_MESSAGE_bank_garble   = into a bank word] report 0 mismatch
RESET_BAD_MESSAGE_zero_start    = start state: the SRAM models are not random
RESET_BAD_MESSAGE_setup_garble  = in its setup phase, traffic: 0 reports received, 3 expected
RESET_BAD_MESSAGE_floor_garble  = into a copy, in its setup phase] report 0 mismatch
RESET_BAD_MESSAGE_drop_extra    = into a drop increment: 4 drops taken, more than the 3 injected
RESET_BAD_MESSAGE_drop_short    = apb_rst_n 0 apb_clk cycles into a drop increment: 2 drops taken of 3 injected
RESET_BAD_MESSAGE_join_missing  = into a join error increment: 0 join errors taken of 1 injected
RESET_BAD_MESSAGE_dropped_clear = into a drop increment: DROPPED reads 00000000, expected 0000000
RESET_BAD_MESSAGE_irq_clear     = into a drop increment: IRQ_STATUS reads 00000000, expected 0000000
RESET_BAD_MESSAGE_irq_mask      = into a drop increment: irq is 0, expected 1

$(RESET_BAD_DIR)/%.log: $(RESET_FILES) reset-force
	@mkdir -p $(@D)
	-@$(call reset_timed,$(RESET_POPPY) $(RESET_FILES) --two-state=random:1 --two-state-module corinna_prd \
	    +seed=1 +period_ns=$(RESET_PERIOD_NS) +stride=50 +$*,$@)

$(RESET_BAD_DIR)/zero_start.log: $(RESET_VERILATOR_BIN) reset-force
	@mkdir -p $(@D)
	-@$(call reset_timed,$(RESET_VERILATOR_BIN) +seed=1 +period_ns=$(RESET_PERIOD_NS),$@)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A seed passes when its run exits 0, prints no error and ends on the pass
# line. A missing log, a crash and a time-out all fail.
reset_verdict = for log in $(1); do \
                    if [ ! -s "$$log" ]; then echo "FAIL  $$log: no log"; failed=1; continue; fi; \
                    last=$$(grep -v -e '^- ' -e '^poppy: note' -e '^\s*$$' "$$log" | tail -1); \
                    status=$$(sed -n 's/^- exit \([0-9]*\)$$/\1/p' "$$log" | tail -1); \
                    wall=$$(sed -n 's/^- wall \(.*\)$$/\1/p' "$$log" | tail -1); \
                    if [ "$$status" = "0" ] && ! grep -q '^ERROR' "$$log" && \
                       echo "$$last" | grep -q '^RESET SWEEP PASS: '; then \
                        echo "PASS  $$log: $$(echo "$$last" | sed 's/^RESET SWEEP PASS: //'), $$wall"; \
                    else \
                        echo "FAIL  $$log: exit $${status:-none}, $$(grep -m1 -e '^ERROR' -e '^RESET SWEEP FAIL' -e '%Error' \
                            "$$log" || echo "last line: $$last")"; \
                        failed=1; \
                    fi; \
                done; test -z "$$failed"

# A bad input passes when its run fails with its own message and no pass line.
reset_bad_verdict = $(foreach name,$(RESET_BAD_NAMES), \
                        log=$(RESET_BAD_DIR)/$(name).log; message='$(RESET_BAD_MESSAGE_$(name))'; \
                        if [ -s "$$log" ] && grep -q '^RESET SWEEP FAIL' "$$log" && ! grep -q '^RESET SWEEP PASS' "$$log" && \
                           grep -m1 '^ERROR' "$$log" | grep -q -F "$$message"; then \
                            echo "PASS  $$log fails as it must: $$(grep -m1 '^ERROR' "$$log")"; \
                        else \
                            echo "FAIL  $$log: no first error '$$message'"; tail -5 "$$log" 2>/dev/null; failed=1; \
                        fi;) \
                    test -z "$$failed"

RESET_LOGS           = $(foreach seed,$(RESET_SEEDS),$(RESET_POPPY_DIR)/seed_$(seed).log) $(RESET_POPPY_DIR)/x_start.log
RESET_VERILATOR_LOGS = $(foreach seed,$(RESET_VERILATOR_SEEDS),$(RESET_VERILATOR_DIR)/seed_$(seed).log)
RESET_BAD_LOGS       = $(foreach name,$(RESET_BAD_NAMES),$(RESET_BAD_DIR)/$(name).log)

.PHONY: reset-sweep reset-sweep-runs reset-sweep-poppy reset-sweep-verilator reset-sweep-bad reset-force

# The seeds run side by side whatever -j the caller gave.
reset-sweep:
	@$(MAKE) --no-print-directory -f tools/reset.mk -j$(RESET_JOBS) reset-sweep-runs
	@$(call reset_verdict,$(RESET_LOGS) $(RESET_VERILATOR_LOGS))

# The Verilator build goes first, so its run overlaps the others.
reset-sweep-runs: $(RESET_VERILATOR_LOGS) $(RESET_LOGS)

reset-sweep-poppy: $(RESET_LOGS)
	@$(call reset_verdict,$^)

reset-sweep-verilator: $(RESET_VERILATOR_LOGS)
	@$(call reset_verdict,$^)

reset-sweep-bad: $(RESET_BAD_LOGS)
	@$(reset_bad_verdict)
