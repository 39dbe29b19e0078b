# Nets routed again after the stage balance

# Each entry gives a net and the place in um of a marker of sign-off's
# routing check that the detailed router had not reported, with its run.
# For example, run r3 needed
#   {clknet_leaf_178_clk_core_regs 189.819 119.007} {net2817 189.819 119.007}
# for a corner spacing on M3.
set eco_nets {}
