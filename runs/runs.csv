run,record,netlist,pipes,synth_cells,stage,func_wns_ns,func_tns_ns,mbist_wns_ns,shift_wns_ns,capture_wns_ns,hold_wns_ns,place_overflow,route_overflow,drc,cell_area_um2,utilization
001,001-stand-in-flow.rst,stand-in,24,33590,placed,,,,,,,0.100,,,,0.251
002,002-pipes.rst,rtl,24,76343,synthesis,,,,,,,,,,,
002,002-pipes.rst,rtl,32,79916,synthesis,,,,,,,,,,,
003,003-first-placement.rst,rtl,32,79916,placed,-3.899,-1027.0,-3.899,3.296,3.296,-0.719,0.100,,,,0.514
004a,004-capture-flops.rst,rtl,32,79916,placed,-0.878,-41.1,-0.878,3.258,3.258,-0.719,0.100,,,,
004b,004-capture-flops.rst,rtl,32,79916,placed,-1.454,-126.3,-1.454,3.263,3.263,-0.689,0.100,,,1720182,0.525
005,005-read-path.rst,rtl,32,85257,placed,-0.339,-0.625,-0.339,3.241,3.241,-0.689,0.098,,,1750416,0.545
006,006-clock-trees.rst,rtl,32,87443,trees,0.087,0.000,0.087,2.461,2.461,0.100,,,,1873041,0.572
007,007-grid-stacks.rst,rtl,32,87443,routed,0.076,0.000,,,,0.020,0.100,12283,3501,1893947,0.578
008,008-bar-cuts.rst,rtl,32,87443,routed,,,,,,,0.100,11684,109,,
009,008-bar-cuts.rst,rtl,32,87443,routed,,,,,,,,11171,0,,
010,010-legalization-and-scan-enable.rst,rtl,32,87443,routed,-0.430,-6.293,-0.430,3.076,3.076,0.021,0.099,10969,0,1873096,0.572
011,011-eco-and-views.rst,rtl,32,87443,eco,0.045,0.000,0.045,3.072,3.072,0.045,0.099,10969,0,1872624,0.572
012,012-new-rtl-ci.rst,rtl,32,96678,eco,0.549,0.000,0.549,2.047,2.047,0.039,0.099,12296,0,2077724,0.634
013,013-mouth-and-shift-hold.rst,rtl,32,96678,eco,0.401,0.000,0.401,3.103,3.103,0.024,0.099,11806,0,2017516,0.616
014,013-mouth-and-shift-hold.rst,rtl,32,96678,eco,0.403,0.000,0.403,3.102,3.102,0.112,0.099,11806,0,,
015,013-mouth-and-shift-hold.rst,rtl,32,96678,eco,0.403,0.000,0.403,3.102,3.102,0.112,0.099,11806,0,,
016,016-signoff-parasitics.rst,rtl,32,97030,eco,0.069,0.000,0.069,1.592,1.592,0.110,0.100,8315,0,2036245,0.622
017,017-test-muxes.rst,rtl,32,97030,eco,0.050,0.000,0.050,2.988,2.988,0.082,0.099,7522,0,2043876,0.624
018,018-freeze-candidate.rst,rtl,32,96838,eco,0.021,0.000,0.021,3.071,3.071,0.107,0.100,14459,0,,0.625
020,020-east-margin-and-skew.rst,rtl,32,96838,eco,0.052,0.000,0.052,3.107,3.107,0.113,0.099,19337,0,2052123,0.627
021,020-east-margin-and-skew.rst,rtl,32,96838,eco,0.063,0.000,0.063,2.937,2.937,0.110,0.100,17876,0,2039213,0.623
022,020-east-margin-and-skew.rst,rtl,32,96838,eco,0.096,0.000,0.096,3.125,3.125,0.110,0.100,16935,0,2032827,0.621
023,021-outline-at-freeze.rst,rtl,32,97213,eco,0.082,0.000,0.082,3.055,3.055,0.111,0.0992,22622,9,2058304,0.690
024,021-outline-at-freeze.rst,rtl,32,97213,eco,0.066,0.000,0.066,3.000,3.000,0.111,0.0992,23602,0,2053870,0.689
025,021-outline-at-freeze.rst,rtl,32,97101,eco,0.338,0.000,0.338,3.163,3.163,0.095,,,0,,
026,021-outline-at-freeze.rst,rtl,32,97101,eco,0.028,0.000,0.028,3.018,3.018,0.109,0.0998,10623,0,2049200,0.687
028,021-outline-at-freeze.rst,rtl,32,97101,eco,0.080,0.000,0.080,3.084,3.084,0.078,0.0994,18237,30,2033981,0.682
029,021-outline-at-freeze.rst,rtl,32,97101,eco,0.073,0.000,0.073,2.941,2.941,0.076,0.0996,20801,0,2040870,0.684
030,021-outline-at-freeze.rst,rtl,32,97101,eco,0.025,0.000,0.025,3.091,3.091,0.003,0.0996,13826,0,2041242,0.685
031,021-outline-at-freeze.rst,rtl,32,97101,eco,0.025,0.000,0.025,3.088,3.088,0.066,0.0996,13826,0,2055064,0.689
032,021-outline-at-freeze.rst,rtl,32,97101,cts,,,,,,,,,,,
033,021-outline-at-freeze.rst,rtl,32,97101,eco,0.029,0.000,0.029,2.981,2.981,0.043,,13457,2,,
034,021-outline-at-freeze.rst,rtl,32,97101,eco,0.062,0.000,0.062,3.026,3.026,0.066,0.0983,12948,0,2060728,0.691
035,026-global-route-overflow.rst,rtl,32,97101,global_route,-3.52,-78.89,,,,-0.23,0.0987,21160,,,
036,026-global-route-overflow.rst,rtl,32,97101,global_route,-1.74,-9.53,,,,-0.11,0.0982,30311,,,
037,026-global-route-overflow.rst,rtl,32,97101,global_route,-1.13,-4.93,,,,-0.05,0.0976,26419,,,
038,026-global-route-overflow.rst,rtl,32,97101,global_route,-6.82,-27.95,,,,-0.17,0.0998,15988,,,
039,026-global-route-overflow.rst,rtl,32,97101,global_route,,,,,,,0.0986,17803,,,
040,026-global-route-overflow.rst,rtl,32,97101,global_route,-2.90,-23.38,,,,-0.41,0.0993,19098,,,
041,026-global-route-overflow.rst,rtl,32,97101,global_route,-3.52,-78.89,,,,-0.23,0.0987,21160,,,
042,026-global-route-overflow.rst,rtl,32,97101,global_route,-0.88,-15.28,,,,-0.18,0.0960,16719,,,
043,026-global-route-overflow.rst,rtl,32,97101,eco,0.102,0.000,0.102,3.176,3.176,0.089,0.0986,12182,0,2054363,0.689
044,026-global-route-overflow.rst,rtl,32,97101,global_route,-0.11,-0.11,,,,-0.12,0.0992,16157,,,
045,027-core-skew.rst,rtl,32,97101,eco,0.373,0.000,0.373,3.145,3.145,0.084,0.0983,11944,0,2063626,0.692
046,027-core-skew.rst,rtl,32,97101,route,-0.241,-0.815,-0.241,2.976,2.976,0.023,0.0983,13245,0,,
047,027-core-skew.rst,rtl,32,97101,eco,0.056,0.000,0.056,2.837,2.837,0.079,0.0983,13072,0,2072772,0.695
048,027-core-skew.rst,rtl,32,97101,eco,0.100,0.000,0.100,2.697,2.697,0.125,0.0983,22642,0,2071439,0.695
049,031-closure-signoff.rst,rtl,32,97469,eco,0.062,0.000,0.062,2.840,2.840,0.138,0.0992,34185,0,2069675,0.694
050,031-closure-signoff.rst,rtl,32,97017,eco,-0.062,-0.106,-0.062,2.934,2.934,0.139,0.0988,34826,0,2108148,0.707
051,031-closure-signoff.rst,rtl,32,96903,eco,0.076,0.000,0.076,2.948,2.948,0.011,0.0984,7655,0,2067449,0.693
052,031-closure-signoff.rst,rtl,32,96903,eco,0.075,0.000,0.075,2.948,2.948,0.163,0.0984,7655,0,2070432,0.694
053,032-release.rst,rtl,32,96903,eco,0.075,0.000,0.075,2.948,2.948,0.163,0.0984,7655,0,2068216,0.694
054,032-release.rst,rtl,32,96903,eco,0.065,0.000,0.065,2.893,2.893,0.164,0.0984,18745,0,2066959,0.693
055,032-release.rst,rtl,32,96903,eco,0.065,0.000,0.065,2.893,2.893,0.164,0.0984,18745,0,2066959,0.693
056,033-spine-cut.rst,rtl,32,96903,global_route,-1.05,-36.35,,,,-0.30,0.0983,16960,,,
057,033-spine-cut.rst,rtl,32,96903,global_route,-1.42,-3.25,,,,-0.46,0.0985,11628,,,
058,033-spine-cut.rst,rtl,32,96903,global_route,-3.30,-562.93,,,,-0.40,0.0987,8916,,,
059,033-spine-cut.rst,rtl,32,96903,global_route,-3.29,-654.41,,,,-0.43,0.1000,8453,,,
060,033-spine-cut.rst,rtl,32,96903,global_route,-4.75,-1844.89,,,,-0.82,0.0994,22029,,,
061,033-spine-cut.rst,rtl,32,96903,global_route,-3.19,-298.40,,,,-0.30,0.0995,11807,,,
062,033-spine-cut.rst,rtl,32,96903,global_route,-1.90,-430.19,,,,-0.39,0.0998,17333,,,
063,033-spine-cut.rst,rtl,32,96903,global_route,-4.34,-1441.98,,,,-0.38,0.0985,25171,,,
064,033-spine-cut.rst,rtl,32,96903,global_route,-3.87,-694.90,,,,-0.45,0.0991,12695,,,
065,034-rx-reset-edge.rst,rtl,32,97261,eco,0.091,0.000,0.091,2.804,2.804,0.137,0.0997,10914,0,2069430,0.694
066,037-release-1.1.rst,rtl,32,97261,eco,,,,,,,0.0997,10914,0,2069430,0.694
067,038-nrdy-event-reset-edge.rst,rtl,32,97245,global_route,,,,,,,,10791,,,
068,038-nrdy-event-reset-edge.rst,rtl,32,97245,eco,,,,,,,0.0989,7515,0,2068383,
069,039-drop-walk-cut-erdy-scan-reset.rst,rtl,32,99232,eco,-0.045,-0.159,-0.045,3.022,3.022,0.065,0.0983,21892,0,,
070,039-drop-walk-cut-erdy-scan-reset.rst,rtl,32,99288,eco,-0.602,-55.754,-0.602,2.828,2.828,0.064,0.0984,25920,0,,
071,039-drop-walk-cut-erdy-scan-reset.rst,rtl,32,98194,eco,0.087,0.000,0.087,2.878,2.878,0.164,0.1000,4496,0,2075318,0.696
072,040-erdy-status.rst,rtl,32,103203,eco,0.090,0.000,0.090,3.001,3.001,0.100,,8450,0,,
073,040-erdy-status.rst,rtl,32,102427,eco,-0.012,-0.012,-0.012,3.014,3.014,0.141,0.0982,8326,0,2143735,0.719
074,040-erdy-status.rst,rtl,32,101975,place,,,,,,,,,,,
075,040-erdy-status.rst,rtl,32,100395,eco,0.113,0.000,0.113,2.964,2.964,0.054,0.0983,19518,0,2129425,0.714
