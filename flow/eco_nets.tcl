# Nets routed again after the stage balance

# Each entry answers a marker of sign-off's routing check that the detailed
# router had not reported, with its run and place.
set eco_nets {}
