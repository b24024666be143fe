# Bad abstract: the first channel pin moved from the north edge to the west edge
# view: mvbf.lef
# part: lef
# expect: lef: s_axis_tdata[0] is on the west edge, not on the north edge
/^  PIN s_axis_tdata\[0\]$/,/^  END s_axis_tdata\[0\]$/s/^\( *RECT \).*;$/\1 0 41.4 0.2 41.424 ;/
