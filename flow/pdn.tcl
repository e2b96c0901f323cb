# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid: rails, straps, M8/M9 mesh and macro grids
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps
set strap_pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# M7 straps, cut to short landings under the M8 mesh once the grid is built;
# M8 and M9 mesh. M8 and M9 carry no signals, so their straps take the
# layers' widest wire (2.0 um) at a 10.8 um pitch a net, which spreads the
# feed points' current with 40% of the resistance of 1.6 um straps at 21.6 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.4   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.4   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart, closer than the deck's 45 nm.
# At a 78 nm pitch each M6 and M7 crossing holds 28 cuts, and the landings
# carry the macros' current down to M6 with a fifth of the resistance of a
# sparse array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the layout's via rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width; an M5 grid over
# each macro lands them, and the core M6 straps pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
