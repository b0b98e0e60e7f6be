// Build configuration of the slice: 4 scaler taps
// Release 1.1 derivative: the specification's planned four taps. Each build's file list names one
// configuration package; the slice takes its default parameter from it.

package vpp_config_pkg;
  localparam int SCALER_TAPS = 4;
endpackage
