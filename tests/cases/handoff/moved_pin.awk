# Move the shapes of the frame_ready pin 1 um along the east edge

/^  PIN frame_ready$/ {
    inside = 1
}

inside && $1 == "RECT" {
    $3 += 1
    $5 += 1
}

/^  END frame_ready$/ {
    inside = 0
}

{
    print
}
