# Iksano-ROI global route settings

# Repair slew and load with 10% margin after global routing too
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
