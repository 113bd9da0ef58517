# the router's own cures of crosstalk buffer the frame trunk and the record nets over the slices,
# which no limit asks for and which overflowed the channels, so they stay off
set_signoff_parts -noise_cures 0

# the flow's routed-tree step: the router's own tree repair, which reroutes the clock nets that
# it changes and extracts again
proc even_routed_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}
