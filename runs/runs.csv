run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,commit
iwq_part_place_01,iwq_part,place,193.1,0,2.1,,,3729.9,50.8,db353ba
iwq_part_place_02,iwq_part,place,100.3,0,2.2,0,,3766.3,50.1,db353ba
helvite_iwq_place_01,helvite_iwq,place,95.8,0,69.5,,,,,db353ba
helvite_iwq_place_02,helvite_iwq,place,62.5,0,56.8,14,,5464.0,64.0,db353ba
helvite_iwq_place_03,helvite_iwq,place,145.6,0,59.8,13994,,5876.7,64.3,db353ba
helvite_iwq_place_04,helvite_iwq,place,152.4,0,56.5,37,,5766.3,64.2,db353ba
helvite_iwq_place_05,helvite_iwq,place,140.0,0,60.9,12,,5497.7,64.1,db353ba
helvite_iwq_place_06,helvite_iwq,place,-139.0,-1549.4,0.2,,,5356.5,64.0,276a112
helvite_iwq_place_07,helvite_iwq,place,-63.4,-575.7,-8.1,,,5057.2,63.8,276a112
helvite_iwq_place_08,helvite_iwq,place,-257.6,-3682.8,-8.1,,,5178.4,63.9,276a112
helvite_iwq_place_09,helvite_iwq,place,-63.4,-575.7,-8.1,4,,5057.2,63.8,276a112
helvite_iwq_place_10,helvite_iwq,place,-189.6,-2639.1,0.3,2,,5107.1,64.2,d24078b
iwq_part_route_01,iwq_part,cts,93.7,0,15.0,,,4093.0,52.6,276a112
iwq_part_route_02,iwq_part,route,123.1,0,15.0,0,0,4192.1,53.4,4077f2d
iwq_part_route_03,iwq_part,final,144.7,0,12.2,0,0,4192.1,53.4,4077f2d
helvite_iwq_place_11,helvite_iwq,place,-73.2,-656.1,0.2,2,,5049.0,64.2,4077f2d
helvite_iwq_place_12,helvite_iwq,place,-11.9,-25.7,0.2,,,,64.0,f2f399f
helvite_iwq_route_01,helvite_iwq,cts,0.0,0,6.3,,,,,f2f399f
helvite_iwq_route_02,helvite_iwq,grt,2.0,0,-9.3,11,,,,f2f399f
helvite_iwq_route_03,helvite_iwq,final,41.9,0,7.6,1,0,7237.4,64.9,f2f399f
iwq_part_hold_01,iwq_part,final,131.0,0,9.4,0,0,3886.6,51.6,e7aa127
helvite_iwq_route_04,helvite_iwq,final,9.5,0,1.4,0,0,7044.9,64.8,f2f399f
helvite_iwq_route_05,helvite_iwq,final,55.1,0,9.7,0,0,6646.3,64.5,f2f399f
iwq_part_route_04,iwq_part,final,121.7,0,8.6,0,0,3846.8,51.3,f870b97
helvite_iwq_route_06,helvite_iwq,final,70.8,0,9.9,4,0,7222.6,64.3,8dc4e67
helvite_iwq_route_07,helvite_iwq,final,80.6,0,8.2,3,0,7222.6,64.3,ea3296e
helvite_iwq_route_08,helvite_iwq,final,64.4,0,11.3,0,0,7398.3,65.0,ea3296e
rebuild_02,iwq_part,final,121.7,0,8.6,0,0,3846.8,51.3,e2ad0bd
rebuild_02,helvite_iwq,final,64.4,0,11.3,0,0,7398.3,65.0,e2ad0bd
iwq_part_route_05,iwq_part,final,162.3,0,11.6,0,0,3899.6,51.8,d6600b3
iwq_part_route_06,iwq_part,final,172.7,0,14.6,0,0,3823.6,51.8,d6600b3
helvite_iwq_route_09,helvite_iwq,final,67.7,0,12.3,0,0,7306.3,64.3,d6600b3
helvite_iwq_route_10,helvite_iwq,final,59.6,0,11.7,0,0,7151.5,64.2,d6600b3
helvite_iwq_route_11,helvite_iwq,final,16.1,0,11.0,0,0,7497.1,64.4,d6600b3
helvite_iwq_route_12,helvite_iwq,final,-53.7,-101.5,12.1,0,0,7508.7,64.4,d6600b3
helvite_iwq_route_13,helvite_iwq,final,-7.4,0,10.2,0,0,7834.3,64.8,d6600b3
helvite_iwq_route_14,helvite_iwq,final,82.5,0,12.2,0,0,7142.8,64.7,b8cde23
helvite_iwq_route_15,helvite_iwq,final,-26.2,0,8.8,0,0,8075.8,65.4,b8cde23
helvite_iwq_close_01,helvite_iwq,eco,52.5,0,12.3,0,0,7144.5,64.7,3371f7e
release_01,iwq_part,final,172.7,0,14.6,0,0,3823.6,51.8,66d9939
release_01,helvite_iwq,eco,82.5,0,12.2,0,0,7144.4,64.7,66d9939
release_01,iwq_part_b0,eco,172.7,0,9.6,0,0,3825.0,51.8,66d9939
release_01,helvite_iwq_b0,eco,82.5,0,7.2,0,0,7145.2,64.7,66d9939
c0_eco_01,iwq_part_c0,eco,115.2,0,9.6,0,0,3839.8,51.9,490819f
c0_eco_01,helvite_iwq_c0,eco,82.4,0,7.2,0,0,7173.7,64.7,490819f
release_02,iwq_part,final,172.7,0,14.6,0,0,3823.6,51.8,ecadbc7
release_02,iwq_part_c0,eco,115.2,0,9.6,0,0,3839.8,51.9,ecadbc7
release_02,helvite_iwq_c0,eco,82.4,0,7.2,0,0,7173.7,64.7,ecadbc7
iwq_part_route_07,iwq_part,final,66.0,0,,0,0,3903.9,52.4,96b5503
helvite_iwq_route_10,helvite_iwq,final,35.5,0,,0,0,,,32b7215
release_03,iwq_part,final,78.2,0,4.6,0,0,3903.9,52.4,0f0569e
release_03,helvite_iwq,final,23.8,0,3.3,0,0,7045.2,64.7,0f0569e
