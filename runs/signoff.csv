name,figure,value
lqg_slice,cell_area_um2,2.87718e+06
lqg_slice,core_area_um2,6.99314e+06
lqg_slice,die_area_um2,7.14539e+06
lqg_slice,synth_cells,151431
