#!/bin/sh
# Content key of a flow stage: the key before it, its sections of
# flow/config.mk and its own files. Dates play no part.
previous=$1
sections=$2
shift 2
{
    echo "$previous"
    awk -v want=",$sections," '
        /^# (design|synthesis|floorplan|placement|clock tree|routing|finishing)$/ { section = substr($0, 3) }
        index(want, "," section ",")
    ' flow/config.mk
    cat "$@"
} | sha1sum | cut -c1-16
