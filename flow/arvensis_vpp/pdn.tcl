# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 straps over the strip and channels, TopMetal2 over the die
# The slices block TopMetal1, so its straps stop at their edges; TopMetal2 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $tm1_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
    -offset $tm2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each FIFO's Metal4 supply pins
define_pdn_grid -name fifo -macro -cells $block_macros -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width $fifo_strap_width -pitch $fifo_strap_pitch \
    -offset $fifo_strap_offset
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

# Slice supply pins on TopMetal1, joined from the TopMetal2 straps
define_pdn_grid -name slice -macro -cells vpp_slice
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

pdngen
