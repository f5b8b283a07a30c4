# deliberate test bug: a signal wire of the layout runs along the reserved M7 track at x = 0.208 um
/^END NETS/i\    - reserved_track_intruder\n      + ROUTED M7 ( 208 10000 ) ( 208 20000 ) ;
