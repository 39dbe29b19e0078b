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
# The hold round slows cells on paths under 8 ps of hold slack at FF. At
# 3 ps it left a scan hop at +3.6 ps in the release run of commit 784d5e3,
# under the 4 to 6 ps by which hold inside a block reads worse when timed
# flat in a parent.
BALANCE_HOLD_MARGIN := 8
BALANCE_FLOP_SETUP_GUARD := 60
# Paths left under this setup slack at SS after the stage balance get SLVT
BALANCE_SETUP_MARGIN := 5

# Clock step
# Release 1.5's routed block needed more than 40 steps: they took the skew
# from 51.5 to 29.9 ps at SS, still falling by about 0.3 ps a step, which
# make clock-skew read as 30.7 ps against its 30 ps limit.
BALANCE_CLOCK_TARGET := 24
BALANCE_CLOCK_STEPS := 80
BALANCE_CLOCK_SLEW := 54
BALANCE_CLOCK_SETUP_FLOOR := 30
BALANCE_CLOCK_HOLD_FLOOR := 0
