# ==========================================================================
# typical.toml
# Power and drop at the typical corner
# ==========================================================================

[power]
corner = "typ_1p20V_25C"
