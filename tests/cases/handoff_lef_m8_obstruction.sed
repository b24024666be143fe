# Bad abstract: an obstruction over the whole block on M8, a layer of the chip
# view: mvbf.lef
# part: lef
# expect: lef: obstruction on M8, a layer of the chip
/^  OBS$/a\
    LAYER M8 ;\
     RECT  0 0 414.45 82.89 ;
