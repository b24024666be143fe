# The first point of the core clock's root net moves in the DEF (a digit is
# put in front of its x), so the held shapes no longer cover its wire.
# expect: segments and vias of
/^    - clknet_0_core_clk /,/;/ s/+ ROUTED \(M[0-9]\) ( \([0-9][0-9]*\) /+ ROUTED \1 ( 1\2 /
