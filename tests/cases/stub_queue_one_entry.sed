s/localparam integer DEPTH = (LANES > 2) ? 2 : 1;/localparam integer DEPTH = 1;/
