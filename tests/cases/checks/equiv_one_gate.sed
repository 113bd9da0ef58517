$!N
s/^\( *\)BUFx[0-9a-z]*_ASAP7_75t_\([A-Z]*\) \([^\n]*\n *\.Y(frame_credit));\)$/\1INVx2_ASAP7_75t_\2 \3/
t done
s/^\( *\)INVx[0-9a-z]*_ASAP7_75t_\([A-Z]*\) \([^\n]*\n *\.Y(frame_credit));\)$/\1BUFx2_ASAP7_75t_\2 \3/
:done
P
D
