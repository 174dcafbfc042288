# Move the first met4 wire of the given nets by one met4 track to the east
# nets lists net names as the DEF writes them; the track step is that of the met4 tracks across x.
BEGIN {
    split(nets, names, " ")
    for (i in names) {
        wanted[names[i]] = 1
    }
}
/^TRACKS X / && / LAYER met4 / {
    for (i = 1; i < NF; i++) {
        if ($i == "STEP") {
            step = $(i + 1)
        }
    }
}
/^    - / {
    current = $2
}
(current in wanted) && !moved && /^ *(\+ ROUTED|NEW) met4 \( [0-9]+ [0-9]+ \) \( / {
    indent = substr($0, 1, match($0, /[^ ]/) - 1)
    for (i = 1; i <= NF; i++) {
        if ($(i - 1) == "(" && $i ~ /^[0-9]+$/) {
            $i += step
        }
    }
    $0 = indent $0
    moved = 1
}
{
    print
}
