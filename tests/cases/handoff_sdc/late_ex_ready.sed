# ex_ready arrives at 999.9 ps in place of its budget from the mean arrival.
s/^\(set_input_delay -clock clk -max \)[-0-9.]*\( \[get_ports ex_ready\]\)$/\1999.9\2/
