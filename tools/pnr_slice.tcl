# the router's own cures of crosstalk add buffers that no limit asks for and that crowd the
# slice's channels, so they stay off
set_signoff_parts -noise_cures 0
