# eco3: read after the top's func constraints, on a layout with eco3

# the enable's register is the spare flop that drives the net eco3_block_output_enable_n
set block_enable_register [get_cells -of_objects [get_pins -of_objects [get_nets eco3_block_output_enable_n] \
  -filter "direction == output"]]
set gated_outputs [get_ports {blk_valid blk_start}]
# The enable's register, on clk_sample, gates blk_valid and blk_start. After the first reset it rises only at
# the sample edge at which blk_clk rises, two sample cycles before the next rise, and falls at the first edge
# of a divider force, which then holds blk_clk low for at least three more sample edges. In the first reset
# after power-up a force can last one or two edges, and the path can then change the outputs one sample
# cycle before a rise; that is before a+9 of that reset, where the specification promises nothing that the
# receiver takes (Opaleye-SVR specification, Block output enable). The bench's check that the block outputs
# change only at rises of blk_clk holds this in every run from edge 6 of the first release.
set_multicycle_path -setup 2 -start -from $block_enable_register -to $gated_outputs
# the hold check that goes with it stays at the blk_clk rise at which the enable changes
set_multicycle_path -hold 1 -start -from $block_enable_register -to $gated_outputs
