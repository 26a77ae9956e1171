# the westmost VDD strap under the TopMetal1 obstruction
/^  OBS$/,/^  END$/{
/^    LAYER TopMetal1 ;$/a\
     RECT  38.340 7.340 44.340 1625.620 ;
}
