# M5 STRAPS OF THE BANDS
# Shared by the grid, which draws them, and the pin placement, which keeps the top's M5 pins
# clear of them. Each pitch holds a VSS strap, then a VDD strap.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
