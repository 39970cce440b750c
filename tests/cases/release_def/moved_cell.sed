# Move the first cell whose x ends in 2 one database unit east
0,/+ PLACED ( [0-9]*2 / s/+ PLACED ( \([0-9]*\)2 /+ PLACED ( \13 /
