run,record,netlist,pipes,synth_cells,stage,func_wns_ns,func_tns_ns,mbist_wns_ns,shift_wns_ns,capture_wns_ns,hold_wns_ns,place_overflow,route_overflow,drc,cell_area_um2,utilization
001,001-stand-in-flow.rst,stand-in,24,33590,placed,,,,,,,0.100,,,,0.251
002,002-pipes.rst,rtl,24,76343,synthesis,,,,,,,,,,,
002,002-pipes.rst,rtl,32,79916,synthesis,,,,,,,,,,,
003,003-first-placement.rst,rtl,32,79916,placed,-3.899,-1027.0,-3.899,3.296,3.296,-0.719,0.100,,,,0.514
004a,004-capture-flops.rst,rtl,32,79916,placed,-0.878,-41.1,-0.878,3.258,3.258,-0.719,0.100,,,,
004b,004-capture-flops.rst,rtl,32,79916,placed,-1.454,-126.3,-1.454,3.263,3.263,-0.689,0.100,,,1720182,0.525
005,005-read-path.rst,rtl,32,85257,placed,-0.339,-0.625,-0.339,3.241,3.241,-0.689,0.098,,,1750416,0.545
