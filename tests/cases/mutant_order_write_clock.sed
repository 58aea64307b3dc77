# Sign-off mutant of the top: the order buffer macro's write clock inverted
s/^\(    \.wclk      (\)clk),$/\1!clk),/
