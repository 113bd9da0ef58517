# the router's own cures of crosstalk buffer the frame trunk and the record nets over the slices,
# which no limit asks for and which overflowed the channels, so they stay off
set_signoff_parts -noise_cures 0
