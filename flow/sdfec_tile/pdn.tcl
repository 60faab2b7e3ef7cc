set ::env(FROM_STAGE) 1_floorplan
source flow/sdfec_tile/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over the memories take their M4 supply pins up to the M6 straps
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
