/reg  \[5:0\] timer;/a\            reg        clear_pending;\n\n            always @(posedge clk)\n                clear_pending <= rst_n \& (bank_start | clear_pending) \& ~|bank_insert;
s/\.clear       (bank_start),/.clear       ((bank_start | clear_pending) \& |bank_insert),/
