run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_1,before cd1598c,place,-269.0,-8287.2,18.8,0.100,,24438
place_2,before cd1598c,place,0.0,0.0,21.5,0.100,,23989
place_3,before cd1598c,place,0.0,0.0,18.3,0.100,,23715
place_5,c6dff0c,place,0.0,0.0,21.3,0.100,,24029
route_1,c6dff0c,route,33.2,0,8.8,0,4545,24502
place_6,18c7ae7,place,-38.0,-38.0,19.8,0.100,,24098
route_2,18c7ae7,route,39.8,0,10.0,0,0,24398
place_7,a307109,place,0.0,0.0,18.7,0.100,,24155
route_3,a307109,route,10.6,0,6.8,0,0,24452
leakage_1,0c3a014,leakage,5.0,0,7.6,0,,24452
route_4,b102bd2,route,59.7,0,10.8,0,0,
route_5,da1f50e,route,86.0,0,10.3,0,0,24351
route_6,9986947,route,32.4,0,10.7,0,0,24416
route_7,a15cb9a,route,42.1,0,10.3,0,0,24369
leakage_2,a15cb9a,leakage,5.2,0,11.8,0,0,24369
route_8,01ec68d,route,42.1,0,10.3,0,0,24369
leakage_3,01ec68d,leakage,5.2,0,11.8,0,0,24369
trial_1250_1,8c1f19f,eco,27.9,0,9.3,,,24553
route_1250_2,f8df246,eco,,,,,,
route_1250_3,90adc0a,eco,33.3,0,9.9,0,0,24513
route_9,56a7ada,route,42.1,0,10.3,0,0,24369
route_1250_4,56a7ada,route,28.0,0,9.5,0,0,24588
leakage_4,56a7ada,leakage,5.2,0,11.8,0,0,24369
leakage_1250_1,56a7ada,leakage,5.0,0,9.4,0,0,24588
route_10,f84f656,route,42.1,0,10.3,0,0,24369
route_1250_5,f84f656,route,28.0,0,9.5,0,0,24588
leakage_5,f84f656,leakage,5.2,0,11.8,0,0,24369
leakage_1250_2,f84f656,leakage,5.0,0,9.4,0,0,24588
route_11,a6b5aa4,route,43.3,0,10.7,0,0,24598
route_1250_6,ea7d3df,route,42.2,0,10.0,0,0,24705
leakage_6,a6b5aa4,leakage,5.03,0,10.32,0,,24598
leakage_1250_3,ea7d3df,leakage,5.01,0,10.12,0,,24705
rev2_1250_1,388a328,rev2,5.0,0,10.1,0,0,24705
rev2_2,388a328,rev2,4.2,0,10.3,0,0,24598
route_12,8ab299d,route,43.3,0,10.7,0,0,24598
route_1250_7,8ab299d,route,42.2,0,10.0,0,0,24705
leakage_7,8ab299d,leakage,4.25,0,10.3,0,0,24598
leakage_1250_4,8ab299d,leakage,5.0,0,10.1,0,0,24705
rev2_3,8ab299d,rev2,4.25,0,10.3,0,0,24598
rev2_1250_2,8ab299d,rev2,5.0,0,10.1,0,0,24705
route_13,fd0e0da,route,62.7,0,9.4,0,0,24814
route_1250_8,fd0e0da,route,25.2,0,8.9,0,0,24969
leakage_8,fd0e0da,leakage,5.1,0,10.1,0,0,24814
leakage_1250_5,fd0e0da,leakage,5.1,0,8.8,0,0,24969
rev2_4,612f9bf,rev2,5.1,0,10.1,0,0,24814
rev2_1250_4,612f9bf,rev2,5.1,0,8.8,0,0,24969
route_14,5c5740a,route,55.1,0,9.6,0,0,24629
route_1250_9,5c5740a,route,34.3,0,1.2,0,0,24828
leakage_9,5c5740a,leakage,5.2,0,9.5,0,0,24629
leakage_1250_6,5c5740a,leakage,4.4,0,0.8,0,0,24828
rev2_5,c0349da,rev2,5.2,0,9.5,0,0,24629
rev2_1250_5,e41c19f,rev2,5.0,0,1.2,0,0,24828
