# ==========================================================================
# layer_rc.tcl
# Layer and wire RC for parasitic estimates
# ==========================================================================

# Values are per micron in the Liberty's units (kohm, pF). Resistance is
# the technology LEF's sheet resistance over the layer's width, and a via
# is the LEF's resistance of one cut.

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# The LEF's capacitance is that of a lone wire over the substrate. Metal1
# to TopMetal1 take the extraction rules' value for a routed wire instead,
# with neighbours two tracks away on both sides and the layers below and
# above filled (TopMetal1 has Metal5 below only). TopMetal2 carries the
# supply alone and keeps the LEF's value.
set_layer_rc -layer Metal1     -resistance 8.4375e-04  -capacitance 1.3265e-04
set_layer_rc -layer Metal2     -resistance 5.1500e-04  -capacitance 1.6263e-04
set_layer_rc -layer Metal3     -resistance 5.1500e-04  -capacitance 1.7112e-04
set_layer_rc -layer Metal4     -resistance 5.1500e-04  -capacitance 1.6389e-04
set_layer_rc -layer Metal5     -resistance 5.1500e-04  -capacitance 1.5192e-04
set_layer_rc -layer TopMetal1  -resistance 1.2805e-05  -capacitance 1.8090e-04
set_layer_rc -layer TopMetal2  -resistance 7.2500e-06  -capacitance 9.0060e-05

# --------------------------------------------------------------------------
# Vias
# --------------------------------------------------------------------------

set_layer_rc -via Via1         -resistance 2.0e-02
set_layer_rc -via Via2         -resistance 2.0e-02
set_layer_rc -via Via3         -resistance 2.0e-02
set_layer_rc -via Via4         -resistance 2.0e-02
set_layer_rc -via TopVia1      -resistance 4.0e-03
set_layer_rc -via TopVia2      -resistance 2.2e-03

# --------------------------------------------------------------------------
# Wires estimated from placement
# --------------------------------------------------------------------------

# One value for every net, the mean of Metal2 to Metal4, which carry the
# lane's signal and clock wires.
set_wire_rc -signal            -resistance 5.1500e-04  -capacitance 1.6588e-04
set_wire_rc -clock             -resistance 5.1500e-04  -capacitance 1.6588e-04
