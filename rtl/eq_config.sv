// Equalizer configuration

// Main taps per FIR, 2 to 4. The top and the hardened partition both take it
// from here, since the partition's instances carry no parameter override.
`ifndef EQ_MAIN_TAPS
`define EQ_MAIN_TAPS 2
`endif

package eq_config;
  localparam int MAIN_TAPS = `EQ_MAIN_TAPS;
endpackage
