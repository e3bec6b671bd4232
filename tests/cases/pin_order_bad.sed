# Bits 0 and 1 of die port 3's input data swapped in the abstract
s/^\(  \(PIN\|END\) dp3_in_data\)\[0\]$/\1[swap]/
s/^\(  \(PIN\|END\) dp3_in_data\)\[1\]$/\1[0]/
s/^\(  \(PIN\|END\) dp3_in_data\)\[swap\]$/\1[1]/
