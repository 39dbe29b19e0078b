# Iksano-ROI reference model
