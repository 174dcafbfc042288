# Move line_data[0] to the top of the west edge's pin region, out of the reference order
/- line_data\[0\] + NET/,/FIXED\|PLACED/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 850000 )/
