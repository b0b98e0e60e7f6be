// Build configuration of the slice: 2 scaler taps
// Release 1.0: two taps bring the slice nearest its planned size. Each build's file list names one
// configuration package; the slice takes its default parameter from it.

package vpp_config_pkg;
  localparam int SCALER_TAPS = 2;
endpackage
