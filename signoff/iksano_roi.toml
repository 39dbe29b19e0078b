# Iksano-ROI sign-off configuration, 1.125 GHz grade
include = ["signoff/iksano_roi.limits.toml", "signoff/iksano_roi.power.toml", "signoff/iksano_roi.common.toml"]
design = "design.json"

# Modes
# The constraints take the grade's core period in ps from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/iksano_roi_func.sdc"]
vars = { CORE_PERIOD = "888.88" }

[[mode]]
name = "shift"
sdc = ["constraints/iksano_roi_shift.sdc"]
vars = { CORE_PERIOD = "888.88" }

# Scan ports in func
# The scan ports carry no data in func, so they get half the core period on
# each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
