$!N
s/^\( *\)BUFx[0-9a-z]*_ASAP7_75t_\([LR]\) \([^\n]*\n *\.Y(frame_credit));\)$/\1INVx2_ASAP7_75t_\2 \3/
P
D
