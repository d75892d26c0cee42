run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
stub-1,global_place,-414.7,-1145.6,12.0,,,635.7,41c9387-dirty
stub-1,detail_place,-413.0,-1142.7,12.2,0,0,635.7,41c9387-dirty
place-1,global_place,-75.7,-6872.9,12.2,,,12013.2,24a7292-dirty
place-1,detail_place,-71.4,-6859.3,11.9,0,0,12013.2,24a7292-dirty
place-2,global_place,-30.0,-226.7,12.2,,,12144.3,4973ae6-dirty
place-2,detail_place,-30.8,-222.6,11.9,0,0,12144.3,4973ae6-dirty
ci-1,global_place_untimed,-286.6,-37038.3,12.2,,,12427.1,ad40fb6-dirty
run-3,global_place,-37.0,-134.0,12.2,,,12208.9,52e325d-dirty
run-3,detail_place,-37.8,-132.7,12.2,,,12208.9,52e325d-dirty
run-3,clock,-188.0,-6782.2,-37.6,,,13877.9,52e325d-dirty
run-3,global_route,-153.7,-652.3,8.3,0,,14014.3,52e325d-dirty
run-3,detail_route_stopped,,,,0,12728,,52e325d-dirty
run-4,global_place,-26.6,-109.7,12.2,,,12228.4,e76bb95-dirty
run-4,detail_place,-29.9,-107.8,12.0,,,12228.4,e76bb95-dirty
run-4,clock,-2.2,-16.1,3.9,,,13483.8,e76bb95-dirty
run-4,global_route,-0.4,-0.4,5.9,0,,13509.4,e76bb95-dirty
run-4,final,-5.5,-10.9,-11.9,,0,24798.6,e76bb95-dirty
run-5,global_place,-24.1,-97.1,12.2,,,12114.8,18ea45a-dirty
run-5,detail_place,-22.2,-129.4,11.8,,,12114.8,18ea45a-dirty
run-5,clock,-4.8,-23.0,2.4,,,13519.5,18ea45a-dirty
run-5,global_route,-0.8,-0.8,5.4,0,,13572.6,18ea45a-dirty
run-5,route,13.8,0.0,-6.3,,0,24798.6,18ea45a-dirty
run-5,eco_first,-12.2,-23.6,-7.5,,0,24798.6,18ea45a-dirty
run-5,eco_final,5.7,0.0,-0.6,,0,24798.6,2be6350-dirty
run-6,global_place,-50.9,-388.5,12.2,,,12126.7,dfafe60-dirty
run-6,detail_place,-50.3,-409.7,12.1,,,12126.7,dfafe60-dirty
run-6,clock,-1.9,-3.3,4.9,,,13301.8,dfafe60-dirty
run-6,global_route,-2.7,-4.7,5.8,0,,13317.8,dfafe60-dirty
run-6,route,11.7,0.0,-4.5,,0,24798.6,dfafe60-dirty
run-6,eco,-6.7,-12.2,6.3,,0,24798.6,dfafe60-dirty
run-6,final,16.7,0.0,2.6,,0,24798.6,dfafe60-dirty
run-7,global_place,-82.7,-1816.4,12.2,,,12211.2,6f7337c-dirty
run-7,detail_place,-80.3,-2251.6,11.8,,,12211.2,6f7337c-dirty
run-7,clock,-28.6,-1291.4,-18.1,,,13404.3,6f7337c-dirty
run-7,global_route,-36.0,-311.0,-8.5,0,,13420.1,6f7337c-dirty
run-7,route,-14.5,-36.5,-2.0,,0,24798.6,6f7337c-dirty
run-7,eco,-12.7,-24.4,7.3,,0,24798.6,6f7337c-dirty
run-7,final,-7.8,-7.9,-7.5,,0,24798.6,6f7337c-dirty
run-7,hold,-7.8,-7.9,6.1,,0,24798.6,6f7337c-dirty
run-8,global_place,-92.9,-1106.5,12.2,,,12271.5,4a275d0
run-8,detail_place,-91.1,-1261.7,12.0,,,12271.5,4a275d0-dirty
run-8,clock,-35.6,-474.8,-24.7,,,13385.1,4a275d0-dirty
run-8,global_route,-45.3,-591.8,-27.0,0,,13402.9,4a275d0-dirty
run-8,route,-21.8,-170.7,-26.2,,0,24798.6,4a275d0-dirty
run-8,eco,-18.1,-97.2,-0.9,,0,24798.6,4a275d0-dirty
run-8,final,-15.8,-79.3,-4.0,,0,24798.6,4a275d0-dirty
run-8,hold,-22.3,-164.5,0.7,,0,24798.6,4a275d0-dirty
run-8,final,-196.2,-15872.3,-238.5,,0,9821.7,4a275d0-dirty
run-8,final,-194.5,-15641.8,-236.9,,0,9821.7,24cffaf-dirty
run-9,global_place,-31.1,-2021.7,12.2,,,12247.8,0f7ac74
run-9,detail_place,-31.2,-2508.7,11.8,,,12247.8,0f7ac74-dirty
run-9,clock,-14.4,-26.9,5.6,,,13245.8,0f7ac74-dirty
run-9,global_route,-8.4,-11.5,6.0,0,,13260.7,0f7ac74-dirty
run-9,route,-4.1,-9.6,-2.7,,0,24798.6,0f7ac74-dirty
run-9,eco,-4.3,-5.4,2.5,,0,24798.6,0f7ac74-dirty
run-9,final,7.9,0.0,-10.3,,0,24798.6,0f7ac74-dirty
run-9,hold,7.9,0.0,3.5,,0,24798.6,007342b-dirty
run-9,final,-148.5,-14698.3,-229.8,,0,9821.7,007342b-dirty
run-9,hold,7.9,0.0,3.5,,0,24798.6,0c2d194-dirty
run-9,hold,7.9,0.0,3.5,,0,24798.6,202fbcb-dirty
run-9,final,-148.5,-14698.3,-229.8,,0,9821.7,202fbcb-dirty
run-12,global_place,-65.1,-7706.2,12.1,,,12079.0,e742881
run-12,detail_place,-68.2,-8249.1,11.9,,,12079.0,e742881-dirty
run-12,clock,-21.7,-59.1,5.9,,,13087.0,e742881-dirty
run-12,global_route,-12.5,-25.3,6.0,0,,13103.9,e742881-dirty
run-12,route,-20.4,-115.6,-0.8,,0,24798.6,e742881-dirty
run-12,eco,-55.3,-335.8,3.8,,0,24798.6,e742881-dirty
run-12,final,-26.0,-73.3,-11.7,,0,24798.6,e742881-dirty
run-12,hold,-26.0,-73.3,-4.4,,0,24798.6,e742881-dirty
run-12,final,-15.0,-149.5,6.7,,0,24798.6,74d4e16-dirty
run-12,hold,-15.0,-149.5,6.7,,0,24798.6,74d4e16-dirty
run-12,hold,-15.0,-28.5,6.7,,0,24798.6,a783c33-dirty
run-12,final,-12.5,-131.3,7.2,,0,24798.6,5e7e7ce-dirty
run-12,hold,-11.0,-13.5,7.2,,0,24798.6,5e7e7ce-dirty
