# ============================================================================
# growth.mk    layout tool cell names and log lines for the growth report
# ============================================================================

# ----------------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------------

# Name patterns that laypnr gives the cells of each repair step, then those
# of gatesyn's own cells, tried in this order (PATTERN=CAUSE, with _ for a
# space in the cause).
GROWTH_TOOL_ORIGINS  = clkbuf_*=clock_tree hold*=hold_repair \
                       rebuffer*=setup_repair split*=setup_repair clone*=setup_repair \
                       remap*=rebuilt_logic \
                       load_slew*=design_repair max_cap*=design_repair fanout*=design_repair \
                       max_length*=long-wire_repeaters
GROWTH_SYNTH_ORIGINS = _*_=synthesis u_*=synthesis

# The hold buffers, whose loads are traced to their timing checks.
GROWTH_HOLD_PATTERN  = hold*

# ----------------------------------------------------------------------------
# Log lines
# ----------------------------------------------------------------------------

# The lines in which laypnr counts what a repair step did, as options of
# the report (LABEL=REGEX, the count in the first group, _ for a space in
# the label). The counts of a stage's log are summed by label.
GROWTH_LOG_STEPS = \
    --log-step 'clock_tree_buffers_created=^\[INFO CTS-0018\] +Created ([0-9]+) clock buffers' \
    --log-step 'design_repair_buffers_inserted=^\[INFO RSZ-0038\] Inserted ([0-9]+) buffers in' \
    --log-step 'nets_given_sharper_edges_near_blocks=^\[INFO RSZ-9972\] Found ([0-9]+) net' \
    --log-step 'setup_repair_buffers_inserted=^\[INFO RSZ-0040\] Inserted ([0-9]+) buffers\.' \
    --log-step 'setup_repair_buffers_removed=^\[INFO RSZ-0059\] Removed ([0-9]+) buffers\.' \
    --log-step 'cones_of_logic_rebuilt=^\[INFO RSZ-9903\] Rebuilt ([0-9]+) cones' \
    --log-step 'hold_endpoints_below_the_margin=^\[INFO RSZ-0046\] Found ([0-9]+) endpoints with hold' \
    --log-step 'hold_buffers_inserted=^\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers'
