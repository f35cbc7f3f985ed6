# ============================================================================
# equiv.mk    reference and eqcheck run of a level's equivalence proof
# ============================================================================

EQUIV_TOOL     ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 900
EQUIV_TIMEOUT  ?= 20m
EQUIV_JOB      := tools/equiv_job.yaml

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The reference is the RTL as word-level cells, read as synthesis reads it,
# with the black boxes' ports in a file beside it.
# $(call run_ref,top,libraries,black boxes,removed ports,sources,output,log)
run_ref = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
              $(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
              --ignore-assertions --findings $(6).findings -o $(6) $(5) > $(7) 2>&1 \
          || { tail -n 20 $(7); exit 1; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# $(call equiv_job,top,libraries,clocks,held inputs,job)
equiv_job = sed -e "s|@TOP@|$(1)|" \
                -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(2),'$(lib)'))|" \
                -e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(3)))|" \
                -e "s|@HOLD@|$(4)|" \
                -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
                -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                -e "s|@WALL@|$(EQUIV_WALL_S)|" \
                $(EQUIV_JOB) > $(5)

# The checker refuses paths through a symbolic link, so it runs in the job's
# real folder.
# $(call run_equiv,folder)
run_equiv = cd "$$(realpath $(1))" && rm -f eqcheck.log report.json && timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml

# The proof's verdict line, indented for the CI log.
# $(call equiv_verdict,folder)
equiv_verdict = if [ -f $(1)/eqcheck.log ]; then \
                    sed -n 's/.*\] Verdict: /      /p' $(1)/eqcheck.log | cut -c1-200; fi
