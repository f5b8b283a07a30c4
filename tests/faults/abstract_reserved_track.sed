# deliberate test bug: an M7 obstruction across the first reserved track, where the modem top routes its buses
/^    LAYER M7 ;$/a\     RECT  0 10 0.064 20 ;
