# The core clock's root net loses its routing in the DEF, so it would be
# neither held nor routed.
# expect: the DEF gives shapes for
/^    - clknet_0_core_clk /,/;/ { /^ *+ ROUTED/,/;/ { /;/!d; s/.*;/ ;/ } }
