# Don't-use cells in placement repair

# The platform's placement repair step reads no don't-use list, and its hold
# repair took HB4xp67 buffers (22 in run 10) that the list excludes.
set_dont_use $::env(DONT_USE_CELLS)
