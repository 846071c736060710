# eco3's hand-off views and their Liberty check: read after the views' or the func constraints, on a layout
# with eco3

# the enable's register is the spare flop that drives the net eco3_block_output_enable_n
set block_enable_register [get_cells -of_objects [get_pins -of_objects [get_nets eco3_block_output_enable_n] \
  -filter "direction == output"]]
# After the first reset no transition passes from the block output enable to blk_valid or blk_start: the
# enable falls at the first edge of a divider force, when the framer's registers have held their reset value
# since a+5 or a+6, and rises at edge 5 of the release, before which they still hold it (Opaleye-SVR
# specification, Block output enable). The timing model therefore gives both ports the arcs of the framer's
# registers alone, and the flat side of its check cuts the same path; sign-off times it as a multicycle path.
# The exception names no endpoint, which the model writer would leave out: in func the register's only
# loads are the gates of the two ports, and its scan output is held by scan_en = 0.
set_false_path -from $block_enable_register
