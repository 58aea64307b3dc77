# Sign-off mutant of the top: the lane clock gate's scan enable stuck at 1
s/^\(    \.SE   (\)scan_en),$/\11'b1),/
