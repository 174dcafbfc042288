# Widen the compact die to 2,600 um, outside its outline window and over its area
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 2600000 \1 ) ;/
