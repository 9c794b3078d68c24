s/^\( *assign issue_sweep = !s0_valid && pending_empty\) && sweep_ready;$/\1 \&\& !s1_packet \&\& sweep_ready;/
