# TopMetal1 obstruction 0.5 um from the east edge of the westmost VDD strap
/^  OBS$/,/^  END$/{
/^    LAYER TopMetal1 ;$/a\
     RECT  44.840 7.340 45.980 1625.620 ;
}
