# deliberate test bug: the abstract is 4.48 um taller than the die
s/^  SIZE \([^ ]*\) BY [^ ]* ;/  SIZE \1 BY 160 ;/
