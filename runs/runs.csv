run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,commit
iwq_part_place_01,iwq_part,place,193.1,0,2.1,,,3729.9,50.8,db353ba
iwq_part_place_02,iwq_part,place,100.3,0,2.2,0,,3766.3,50.1,db353ba
