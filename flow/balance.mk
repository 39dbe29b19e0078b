# Iksano-ROI stage balance settings

# Power recovery
RECOVER_TARGET := 120

# Stage balance
# The slower stages are aimed 5 ps inside the spread limit, 12% of the 800 ps
# period. A margin of 15 ps, as at 888.88 ps, would ask the first requantizer
# stage for more slack than it reaches with every cell in SLVT.
BALANCE_MARGIN := 5
BALANCE_SLVT_SHARE := 25
BALANCE_ROUNDS := 12
BALANCE_HOLD_GUARD := 15
BALANCE_HOLD_MARGIN := 3
BALANCE_FLOP_SETUP_GUARD := 60
# Paths left under this setup slack at SS after the stage balance get SLVT
BALANCE_SETUP_MARGIN := 5

# Clock step
BALANCE_CLOCK_TARGET := 24
BALANCE_CLOCK_STEPS := 40
BALANCE_CLOCK_SLEW := 54
BALANCE_CLOCK_SETUP_FLOOR := 30
BALANCE_CLOCK_HOLD_FLOOR := 0
