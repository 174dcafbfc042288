# Move the first mcon via of the early-delimiter net 0.3 um east, off its pin
/^    - eco4_early / { in_net = 1 }
in_net && !moved && match($0, /li1 \( [0-9]+ [0-9]+ \) L1M1_PR/) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    sub(/li1 \( [0-9]+ /, "li1 ( " (words[3] + 300) " ")
    moved = 1
}
/;$/ { in_net = 0 }
{ print }
