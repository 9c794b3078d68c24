# Every clock-to-output value of the output named by port 20 ps late.
/^    pin\("/ { inside = (index($0, "pin(\"" port "\")") > 0) }
inside && /timing\(\)/ { edge = 0 }
inside && /timing_type : rising_edge/ { edge = 1 }
inside && edge && /^ *cell_(rise|fall)\(/ { table = 1; print; next }
table && /^ *}/ { table = 0 }
table {
    line = $0
    result = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        result = result substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20)
        line = substr(line, RSTART + RLENGTH)
    }
    print result line
    next
}
{ print }
