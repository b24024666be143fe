# Bad timing model: the setup arcs of s_axis_tlast 40 ps lower, so it promises 40 ps more slack at that port than the block has
# view: mvbf_SS.lib
# part: liberty:SS
# expect: liberty SS: setup s_axis_tlast: 1 of 1 bits differ from the sign-off run by more than 20.0 ps
BEGIN { port = "s_axis_tlast"; shift = 40 }
$0 == "    pin(\"" port "\") {" { inside = 1 }
inside && /timing_type : setup_rising;/ { setup = 1 }
setup && match($0, /values\("[-0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10) - shift
    $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value) substr($0, RSTART + RLENGTH)
}
inside && $0 == "    }" { inside = 0; setup = 0 }
{ print }
