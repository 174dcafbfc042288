# Move the first of the given cells one site to the east
# cells lists cell names; the site width is the step of the first row.
BEGIN {
    split(cells, names, " ")
    for (i in names) {
        wanted[names[i]] = 1
    }
}
/^ROW / && !step {
    for (i = 1; i < NF; i++) {
        if ($i == "STEP") {
            step = $(i + 1)
        }
    }
}
/^    - / && ($2 in wanted) && !moved && / PLACED \( / {
    for (i = 1; i < NF; i++) {
        if ($i == "(") {
            $(i + 1) += step
            break
        }
    }
    $0 = "    " $0
    moved = 1
}
{
    print
}
