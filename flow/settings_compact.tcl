# compact outline, read after flow/settings.tcl (make OUTLINE=compact)

# outline: 64 M7 periods by 477 rows, 196.576 x 130.950 um (aspect 1.5012,
# 25,741.6 um2), where the cells after scan replacement take 72.9% of the core
# less the six SRAMs
set die_periods 64
set core_rows 477
set utilization 0.73

# the released compact build keeps its abstract's pins
set frozen_pins flow/pins/overlap_refit_compact.tcl
set clock_pin_tie clear

# a channel under a soft blockage between each stub buffer's top and the
# table row, so that the corners above the stub buffers reach the core
set stub_table_channel 6.0

# placement target above the starting utilization
set place_density 0.78

# spare islands closer together, so that the corner channels stay within reach
# of every kind and the spares keep over 1% of the cell area
set spare_pitch 18.0
