# ============================================================================
# misses_goals.toml : targets of the metal-only lock miss change
# ============================================================================
# No cell of the start database is added, removed, resized or moved.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
