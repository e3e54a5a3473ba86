run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
mud_lane_place_1,2026-12-22,19ffe1b,mud_lane,place,-2.46,-336.14,-0.65,not run,not run,1309757
mud_lane_place_2,2026-12-22,19ffe1b,mud_lane,place,-0.44,-5.40,-0.67,not run,not run,1269706
mud_lane_place_3,2026-12-22,8ba3976,mud_lane,abstract,-0.44,-5.40,-0.67,not run,not run,1269706
mud_lane_place_4,2026-12-22,04d40ab,mud_lane,abstract,-0.44,-5.40,-0.67,not run,not run,1269706
mud_place_abstract_1,2026-12-22,434beae,mud,place,0.07,0.00,-0.64,not run,not run,7716587
ci_clean_clone,2026-12-22,2f7909e,mud_lane,abstract,-0.17,-2.04,-0.68,not run,not run,1320799
mud_lane_place_5,2026-12-22,f35ca7e,mud_lane,place,-0.59,-21.54,-0.66,not run,not run,1260360
mud_lane_place_6,2026-12-22,f93b0fe,mud_lane,place,-0.61,-10.79,-0.67,not run,not run,1263541
mud_lane_cts_1,2026-12-22,4e96b55,mud_lane,cts (endpoint check failed),-0.90,-42.32,0.04,not run,not run,1303684
mud_lane_grt_1,2026-12-22,4e96b55,mud_lane,grt,-1.78,-170.53,-0.08,0,not run,1304245
mud_lane_place_7,2026-12-22,ada97aa,mud_lane,place,-0.11,-0.31,-0.66,not run,not run,1298290
