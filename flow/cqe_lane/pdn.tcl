# Lane power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the lane's supply pins, which the top joins from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
define_pdn_grid -name sram -macro -voltage_domains CORE -orient {R0 R180 MX MY} \
  -halo {1.62 0.54 1.62 0.54} -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
add_pdn_connect -grid sram -layers {M4 M5}
