# scan_en takes the whole shift period outside the block, which leaves its trees no time.
s/^\(set_input_delay {\*}\$outside -max \)\$scan_budget\( \[get_ports scan_en\]\)$/\110000\2/
