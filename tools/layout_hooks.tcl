# laypnr settings for the top's stages after placement, sourced by them through LAYOUT_HOOKS

# repair_design otherwise buffers every net into or over the lanes and SRAMs against crosstalk (9,381 nets at
# the first global route, +4 % area), which no sign-off limit asks for
set_signoff_parts -noise_cures 0

# setup repair otherwise sizes the whole top for a miss of a few ps (9,357 cells, 7,430 of them to SLVT, for one
# endpoint 1.2 ps late at global route)
set setup_options {-few_cells}

# the tree builder spends skew on timing unless it is bounded
set cts_options {-max_skew 25}

# hold repair otherwise pads the ends that already meet the margin too (1,249 buffers at the first global
# route, against 154 without)
set hold_options {-hold_missed_only}
