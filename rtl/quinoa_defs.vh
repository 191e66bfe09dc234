// ==========================================================================
// quinoa_defs.vh
// Design-wide sizing shared by the top and the lanes
// ==========================================================================

// Sub-pixel position precision, 5 to 8
`define QUINOA_FRACTION_BITS 5
