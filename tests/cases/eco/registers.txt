r1*
