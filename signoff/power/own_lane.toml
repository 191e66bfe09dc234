# ==========================================================================
# own_lane.toml
# Lane power of sign-off's own runs
# ==========================================================================

# Sign-off's own run of the top counts each lane with the power of the
# lane's own sign-off run, which passes. A power and drop run alone leaves
# the lane's run partial, which the top does not read, so make writes a
# file in its place with power.macro_mw for the lane.
