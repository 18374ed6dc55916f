# Power grid: M1 and M2 rails, M9 straps, via stacks between them

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M9 straps are the block's supply pins, and the M2 rails meet them in via
# stacks. There are no M8 straps: a horizontal M8 strap would cut the other
# net's rails beneath it off from every stack along the row.
# Stacks are one cut wide. With four cuts their M3 pads were 0.38 um wide and
# lay over the pins of the cells beneath. Each of the 37 router markers of
# flow-6e3c803 is an M3 wire against such a pad, 25 of them on the way to a
# flop's scan-enable pin. The cut pitch keeps V6 and V8 at the deck's spacing.
# One cut a level raised the worst static drop on VSS to 2.27% in the
# sign-off of flow-67db4bc (1.87% with four cuts in eco-6f16810), over the 2%
# limit, at a clock leaf buffer in a pin channel of the chunk-buffer row.
# The straps are half as wide at half the pitch (5.4 um for each net), so
# each rail meets a stack of its net every 5.4 um instead of 10.8: half the
# current goes through each stack and the rail runs between stacks are half
# as long, while the M9 share of the die and the stack pads on each track
# stay as they were, one cut each.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 1

# Macro grid
# Every M4 supply strip of a macro meets each M9 strap of its net above it in a
# via stack. M8 straps can't follow the strips, because long M8 straps need 1 um
# of space and the strips of the two nets are 0.384 um apart.
# The fixed V5 via gives each stack four V5 cuts, where the generated one has one.
# The halo is zero because the rows already stop 1.08 um short of the macros, and
# a halo would also drop the rail stacks under any M9 strap that reaches into it,
# which leaves the rows of the pin channels fed from one end.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 4 \
  -fixed_vias VIA56
