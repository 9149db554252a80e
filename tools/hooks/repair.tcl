# Repair settings

# Repair every end within reach, though one path misses by far; without this
# the repair stops at once on such a path
set_opt_config -close_reachable 1
