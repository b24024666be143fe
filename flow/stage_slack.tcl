# Worst slacks and hold buffers after a stage

proc stage_slack {stage} {
    set holds 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr holds }
    }
    utl::report [format "%s: worst setup %.1f ps, worst hold %.1f ps over SS and FF, %d hold buffers in the block" \
        $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $holds]
}
