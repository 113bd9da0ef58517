0,/AND2x2_ASAP7_75t_\([LR]\) /s//OR2x2_ASAP7_75t_\1 /
