# the repair weighs area against slack, and at its default it left the queue read-out 83 ps short
# with area to spare, so a period share is priced higher
set_opt_config -area_per_period 20
