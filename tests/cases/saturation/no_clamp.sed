/assign bytes_next =/s/bytes_sum\[37\] ? BYTES_MAX : //
/assign packets_next =/s/current\[63:37\] == PACKETS_MAX ? PACKETS_MAX : //
