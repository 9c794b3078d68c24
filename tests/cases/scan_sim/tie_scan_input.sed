/^ SDFH[^ ]* \\s0_bucket_a\[1\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
