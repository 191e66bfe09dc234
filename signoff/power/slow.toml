# ==========================================================================
# slow.toml
# Power and drop at the slow corner
# ==========================================================================

[power]
corner = "slow_1p08V_125C"
