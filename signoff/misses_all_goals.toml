# ============================================================================
# misses_all_goals.toml : bounds of the all-layer lock miss change
# ============================================================================
# No release 1.1 cell is moved, resized or removed: no net of the change
# called for a new size, and only fill gives way to the new cells.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The stage adds 216 cells on either revision: 111 of the lock miss logic,
# 2 ties, 98 spares (3 islands of 22 and 32 strong buffers) and 5 buffers
# that repair puts on the changed nets. Fill is not counted.
[[goal]]
figure = "cells_added"
max    = 216

[[goal]]
figure = "cells_removed"
max    = 0
