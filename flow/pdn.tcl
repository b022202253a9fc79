# Power grid of gregale

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails (0.44 um, rows of 3.78 um) join TopMetal1 stripes through
# stacked vias at every crossing, every 75.6 um along each rail. There are
# no Metal5 stripes: Metal5 runs along the rails, and an earlier grid with
# a Metal5 stripe over every sixteenth rail held each of those rails to one
# two-column via array along its whole length, so that the rows under the
# stripes were fed from one point and sagged by up to 0.1 V in the sign-off
# drop analysis of run signoff-1 (every other row sat within 6 mV of the
# ring). Without them Metal5 is free for signals over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids
# The turned macros' VDD!, VDDARRAY! and VSS! shapes run across the macro
# on Metal4, and TopMetal1 stripes join them through stacked vias in
# Metal5. Most VDD! shapes are only 47 um stubs at the pin edge, so each
# orientation gets its own grid with a VDD stripe inside that band: pins
# east (R90) puts the band at the east edge, pins west (R270) at the west.
define_pdn_grid -macro -name sram_pins_east -orient R90 -cells $sram \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram_pins_east -layer TopMetal1 -width 4.0 -spacing 6.0 \
  -pitch 55.0 -offset 30.0 -starts_with POWER
add_pdn_connect -grid sram_pins_east -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_pins_east -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name sram_pins_west -orient R270 -cells $sram \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram_pins_west -layer TopMetal1 -width 4.0 -spacing 6.0 \
  -pitch 55.0 -offset 20.0 -starts_with POWER
add_pdn_connect -grid sram_pins_west -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_pins_west -layers {TopMetal1 TopMetal2}

pdngen

write_stage 2_pdn
