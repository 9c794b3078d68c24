s/^(\s+[A-Za-z][A-Za-z0-9]*_ASAP7_75t_)[RL](\s+)(\\?)/\1SL\2\3hold_/
