# Cut resistances for extraction

# Give every cut layer the kit's resistance, in ohms a cut
# The technology LEF gives the cuts none or a fraction of the kit's figures (via3 about a ninth, via4 about a
# sixty-fifth). Sign-off extracts with the kit's, and the flow's extraction must give its slack.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
