# Obstruct every layer of the abstract over the whole die, keep-out included, and drop the outline

/^ *SIZE / {
    width = $2
    height = $4
}

/^ *OBS *$/ {
    inside = 1
    print
    next
}

inside && /^ *END *$/ {
    inside = 0
    print
    next
}

inside && /^ *LAYER OVERLAP / {
    next
}

inside && /^ *LAYER / {
    print
    print "     RECT  0 0 " width " " height " ;"
    next
}

inside {
    next
}

{
    print
}
