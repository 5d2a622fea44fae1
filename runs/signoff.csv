name,figure,value
tomatillo_bm,cell_area_um2,16689.4
tomatillo_bm,core_area_um2,100853
tomatillo_bm,die_area_um2,102313
tomatillo_bm,hold_slack_ns,0.007515
tomatillo_bm,period_ns,1.176
tomatillo_bm,setup_slack_ns,0.074123
tomatillo_bm,synth_cells,79241
