# deliberate test bug: the cfg_ack pin is drawn twice as deep into the block as in the layout
/^  PIN cfg_ack$/,/^  END cfg_ack$/s/^\( *RECT  [^ ]* [^ ]* [^ ]*\) [^ ]* ;/\1 0.6 ;/
