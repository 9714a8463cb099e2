# three-lane derivative, read after flow/settings.tcl (make LANES=3)

# outline fixed from the first synthesis at three lanes: 78 M7 periods by 584
# rows, 239.584 x 159.840 um, where the cells after scan replacement take 52%
# of the core less the eight SRAMs
set die_periods 78
set core_rows 584

# a channel between each stub buffer's top and the table row, under a soft
# blockage, in place of the block's halo
set stub_table_channel 6.0

# the middle of the north edge falls between two pin tracks; the eastern one
# keeps the clock pin seven tracks from a strap, so that no strap is cut back
set clock_pin_tie clear

# the released derivative keeps its abstract's pins
set frozen_pins flow/pins/overlap_refit_lanes3.tcl
