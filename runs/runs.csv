run,date,commit,stage,lanes,cells,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc,note
l16_first,2026-12-24,169c691,synth,16,142920,2170000,,,,,,first synthesis in build/flow/synth; 21377 registers; area as recorded then (2.17 mm2)
l16_place,2026-12-24,169c691,dplace,16,156147,2760793,-9.355,-43211.224,-0.674,115284,,build/flow; core sized at 62% of the synthesized area; timing and overflow from the report of the first placement; cells and area from the DEF of the 09:05 rerun (79.0% of the area beside the macros)
l9_synth,2026-12-24,169c691 + work tree,synth,9,111047,1737988,,,,,,build/flow_l9; 17807 registers; area from the synthesis results
l8_synth,2026-12-24,169c691 + work tree,synth,8,106759,1673146,,,,,,build/flow_l8; 17211 registers; area from the synthesis results; chosen as LANES default
l8_place,2026-12-24,438e69f + work tree,dplace,8,119600,2163013,-5.137,-10230.273,-0.665,49978,,build/flow_l8; 106746 cells synthesized; core sized for 62% placed (62.9% measured); not routed so no DRC
