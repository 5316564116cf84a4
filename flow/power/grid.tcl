# Metal1 rails and TopMetal1 straps (the block's supply pins); nothing on TopMetal2, which is the chip's

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6

# pdngen keeps only connected straps; its straight stacks are replaced by jogged ones and the SRAM straps
# are drawn after it has run (flow/power/post_grid.tcl), since both must keep to the free Metal5 tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
