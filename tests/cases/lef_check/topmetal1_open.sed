# the first TopMetal1 obstruction rectangle dropped, so part of the L is open away from the straps
/^  OBS$/,/^  END$/{
/^    LAYER TopMetal1 ;$/{n;d}
}
