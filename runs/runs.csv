run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_gcells,drc,cell_area_mm2,cells,record
01,c3c82a1,synthesis,-1.555,-528.9,,,,2.136,137331,01-first-synthesis.rst
02,c3c82a1,placement,0.061,0.0,0.050,30134,,2.608,,02-first-placement.rst
03,c3c82a1,clock tree,-0.724,-15.9,0.078,,,,,03-first-clock-tree.rst
