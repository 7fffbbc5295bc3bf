source flow/setup.tcl
read_db $build/2_1_floorplan.odb
suppress_message PDN 1041

# 4 W/mm2 of cells: M5 at 5.4, M6 at 6.48 and M7 at 10.8 um each hold under 2.5 mV
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# VDD and VSS 3.24 um apart leave 45 M6 tracks between straps for the through bus over the banks
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.952 -pitch 6.48 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array is too dense for the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# a bank draws about 8 mW, which one core M5 strap over it cannot carry to M6, so M5 straps every 1.08 um
# over each bank take its M4 stripes to every M6 strap it crosses
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::env(MACRO_NAME) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
