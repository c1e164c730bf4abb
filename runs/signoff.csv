name,figure,value
crx,cell_area_um2,566317
crx,core_area_um2,7.2478e+06
crx,die_area_um2,7.36548e+06
crx,synth_cells,33642
