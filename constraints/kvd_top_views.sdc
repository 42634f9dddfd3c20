# ============================================================================
# kvd_top_views.sdc    kvd_top constraints for its hand-off timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clock ports have no driving cell here. write_timing_model would add
# its delay to every arc of the view, and the chip drives the pins from its
# own tree.
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ring_clk is asynchronous to the core clock, and every crossing has a
# synchronizer, so the model carries no arc between the two clocks.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The views describe the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_pins -hierarchical *mbist_select*/QN]

# No derate is set here: write_timing_model leaves derates out of the model,
# so the chip's flow applies its own on-chip variation to the views.
