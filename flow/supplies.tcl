# Cells that repair and buffering added join the supplies.
global_connect
