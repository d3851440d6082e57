run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,note
first_routed,0f22278,final,0.026,0.000,0.100,,0,,,slow setup and fast hold from the final report; the layout of runs/01_first_routed.rst
placed,7247094,detailed_place,0.209,0.000,-0.705,,,2976818,140199,slow corner with ideal clocks before the tree; hold is repaired after it
routed,7247094,final,0.208,0.000,0.103,61,0,3059399,146576,slow setup and fast hold on extracted wires; area and cells without fill; overflow is the global router's congestion total
signoff_01,76aa40b,signoff,0.171,0.000,0.043,,0,2059951,144610,FAIL in 7 checks on a layout routed before the input stage change; see runs/02_first_signoff.rst
signoff_02,7247094,signoff,0.415,0.000,0.066,,0,2087309,146564,FAIL in electrical with crossings and record open; equiv rtl power and ir pass on a layout of the current RTL; IR drop 0.18% and power 86.8 mW
