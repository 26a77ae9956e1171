# an obstruction on TopMetal2, which belongs to the chip
/^ *LAYER OVERLAP ;/i\
    LAYER TopMetal2 ;\
     RECT  0.000 816.480 1337.280 1632.960 ;
