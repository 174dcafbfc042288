# Lower the rising setup table of line_valid by 0.1 ns, so that the model promises that input 0.1 ns more room

function lower(text,    count, values, i, result) {
    count = split(text, values, ",")
    result = ""
    for (i = 1; i <= count; i++) {
        result = result (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.1)
    }
    return result
}

/^ *(pin|bus)\(/ {
    in_pin = ($0 ~ /pin\("line_valid"\)/)
    in_setup = 0
}

in_pin && /timing_type : setup_rising;/ {
    in_setup = 1
}

in_setup && /rise_constraint\(/ {
    in_table = 1
}

in_table && match($0, /"[^"]*"/) {
    $0 = substr($0, 1, RSTART) lower(substr($0, RSTART + 1, RLENGTH - 2)) substr($0, RSTART + RLENGTH - 1)
}

in_table && /}/ {
    in_table = 0
    in_setup = 0
    in_pin = 0
}

{
    print
}
