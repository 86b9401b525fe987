# SWING = 1 no longer starts the hold, and SWING = 0 starts it when a level's count wraps
# runs: controller
s/assign swing_limit_hit = swing_limit != 0 \&\&/assign swing_limit_hit = swing_limit != 1 \&\&/
