#!/bin/sh
# Timing ECO on the routed block, in rounds
# sh flow/eco_rounds.sh, with RESULTS, REPORTS, THREADS, SLOW_LIBS, FAST_LIBS,
# PLATFORM_DIR, MVBF_FLOW_SDC, MVBF_FUNC_SDC, DONT_USE_CELLS, ECO_HOLD_MARGIN
# and ECO_SETUP_MARGIN set, and optionally ECO_ROUNDS (3) and
# ECO_ROUTE_ATTEMPTS (3).
#
# Each round extracts the database of the round before (the router's own
# result, 5_route_drt.odb, in the first) and times it in a session of its
# own (flow/eco_extract.tcl), repairs it (flow/eco.tcl) and routes the new
# and changed nets (flow/eco_route.tcl), in up to ECO_ROUTE_ATTEMPTS
# sessions. The next round starts from the
# extraction of that routing, so that a repair that the estimate passed and
# the routed wires did not is repaired again: on run 18's routed database one
# hold buffer in the middle of a 68 um wire left its path at -7.4 ps at FF
# once routed, against +0.1 ps on the estimate. The rounds end at the first
# extraction with nothing to repair; after the last round's repair, one more
# extraction gives the final timing. The result is 5_route.odb, with its
# extraction in 5_route_eco_final.spef and its timing in eco_final.log.

for name in RESULTS REPORTS THREADS SLOW_LIBS FAST_LIBS PLATFORM_DIR MVBF_FLOW_SDC MVBF_FUNC_SDC \
            DONT_USE_CELLS ECO_HOLD_MARGIN ECO_SETUP_MARGIN; do
    if eval "[ -z \"\${$name}\" ]"; then
        echo "ERROR $name is not set"
        exit 1
    fi
done
rounds=${ECO_ROUNDS:-3}
attempts=${ECO_ROUTE_ATTEMPTS:-3}
openroad="openroad -no_init -threads $THREADS -exit"
flow=$(dirname "$0")
export SLOW_LIBS FAST_LIBS PLATFORM_DIR MVBF_FLOW_SDC MVBF_FUNC_SDC DONT_USE_CELLS ECO_HOLD_MARGIN ECO_SETUP_MARGIN

rm -f "$RESULTS"/5_route.odb "$RESULTS"/5_route_eco*.odb "$RESULTS"/5_route_eco*.spef "$RESULTS"/5_route_eco*.tcl \
    "$REPORTS"/eco*.log "$REPORTS"/5_route_eco*_drc.rpt
odb=$RESULTS/5_route_drt.odb
round=1
while :; do
    spef=$RESULTS/5_route_eco_r$round.spef
    ODB_IN=$odb SPEF_OUT=$spef $openroad "$flow"/eco_extract.tcl > "$REPORTS"/eco_extract_r$round.log 2>&1 || {
        echo "eco round $round: extraction failed (see $REPORTS/eco_extract_r$round.log)"
        exit 1
    }
    grep '^eco' "$REPORTS"/eco_extract_r$round.log | sed "s/^/round $round: /"
    if [ "$round" -gt "$rounds" ]; then
        echo "eco: $rounds rounds done, the last one's repair is timed above"
        break
    fi
    out=$RESULTS/5_route_eco_r$round.odb
    placed=$RESULTS/5_route_eco_r${round}_placed.odb
    nets=$RESULTS/5_route_eco_r${round}_nets.tcl
    ODB_IN=$odb ODB_OUT=$out SPEF=$spef ECO_PLACED_ODB=$placed ECO_ROUTE_NETS=$nets \
        $openroad "$flow"/eco.tcl > "$REPORTS"/eco_r$round.log 2>&1
    status=$?
    grep '^eco' "$REPORTS"/eco_r$round.log | sed "s/^/round $round: /"
    [ $status -eq 0 ] || exit $status
    if grep -q '^eco: no violation' "$REPORTS"/eco_r$round.log; then
        # nothing changed in this round: its extraction is the final one
        break
    fi
    # routing, again in a new session while the router or its checker
    # finds a held net in a violation
    attempt=1
    while [ -f "$nets" ]; do
        base=$RESULTS/5_route_eco_r${round}_a$attempt
        log=$REPORTS/eco_route_r${round}_a$attempt.log
        ECO_PLACED_ODB=$placed ECO_ROUTE_NETS=$nets ODB_OUT=$out \
            ECO_RETRY_ODB=${base}_retry.odb ECO_RETRY_NETS=${base}_retry.tcl \
            ECO_DRC_REPORT=$REPORTS/5_route_eco_r${round}_a${attempt}_drc.rpt \
            $openroad "$flow"/eco_route.tcl > "$log" 2>&1
        status=$?
        grep '^eco_route\|^hold_nets\|^eco_check' "$log" | sed "s/^/round $round, attempt $attempt: /"
        [ $status -eq 0 ] || exit $status
        [ -f "${base}_retry.tcl" ] || break
        if [ "$attempt" -ge "$attempts" ]; then
            echo "eco round $round: violations against held nets are left after $attempt attempts"
            exit 1
        fi
        placed=${base}_retry.odb
        nets=${base}_retry.tcl
        attempt=$((attempt + 1))
    done
    odb=$out
    round=$((round + 1))
done
cp "$odb" "$RESULTS"/5_route.odb
cp "$spef" "$RESULTS"/5_route_eco_final.spef
cp "$REPORTS"/eco_extract_r$round.log "$REPORTS"/eco_final.log
