# bad case: read data and error gated by the synchronized reset alone, not by
# the completing cycle, so that an answer held at edge A of an APB reset shows
# without apb_pready when the requester has dropped the access
s/assign apb_pslverr = error & completing;/assign apb_pslverr = error \& rst_n;/
s/assign apb_prdata = read_data & {32{completing}};/assign apb_prdata = read_data \& {32{rst_n}};/
