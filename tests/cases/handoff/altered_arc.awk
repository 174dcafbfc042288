# Lower the rising setup table of one input against one clock by 0.1 ns, so that the model promises that input
# 0.1 ns more room
# Run with -v port=NAME -v clock=NAME (line_valid and clk_line for the func model, scan_en and clk_reg for shift).

BEGIN {
    if (port == "" || clock == "") {
        print "altered_arc.awk needs -v port=NAME -v clock=NAME" > "/dev/stderr"
        exit 1
    }
}

function lower(text,    count, values, i, result) {
    count = split(text, values, ",")
    result = ""
    for (i = 1; i <= count; i++) {
        result = result (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.1)
    }
    return result
}

/^ *(pin|bus)\(/ {
    in_pin = (index($0, "pin(\"" port "\")") > 0)
    in_setup = 0
}

in_pin && /^ *timing\(\)/ {
    related = ""
}

in_pin && /related_pin :/ {
    related = $0
    gsub(/.*related_pin : *"|".*/, "", related)
}

in_pin && related == clock && /timing_type : setup_rising;/ {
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
