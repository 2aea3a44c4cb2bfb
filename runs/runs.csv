run,stage,setup_func_ss_ps,setup_shift_ss_ps,hold_ps,overflow,drc,area_um2,cells
place-01,place,8.0,,,9,,14408,76786
place-02,place,7.2,,0.0,,,14509,77943
place-03,place,27.8,,0.0,9,,14617,78139
place-04,place,38.3,,0.0,12,,14664,78256
synth-01,synthesis,0.0,,,,,13012,69203
cts-01,cts,8.7,,6.2,,,15154,80584
route-01,route,,,,4,,,
route-02,route,18.2,,3.7,24,11,15265,81839
route-03,finish,28.2,,8.1,8,0,14730,78286
ir-01,place,62.7,,0.0,15,,14801,78675
ir-02,place,57.6,,0.0,14,,14811,78681
signoff-01,signoff,27.6,788.5,4.1,,0,14614,74316
signoff-02,signoff,48.4,784.9,6.7,8,0,14631,74146
route-04,finish,22.0,,8.1,13,0,14731,78277
signoff-03,signoff,27.2,783.9,5.8,13,0,14610,74136
signoff-04,signoff,27.2,783.9,5.8,13,0,14610,74136
signoff-05,signoff,27.2,783.9,5.8,13,0,14610,74136
route-05,finish,37.3,,8.1,26,0,14745,78282
signoff-06,signoff,45.7,783.8,5.9,26,0,14625,74141
signoff-07,signoff,45.7,783.8,5.9,26,0,14625,74141
eco-01,eco,-4.7,,1.6,,0,14855,79135
eco-02,eco,-139.9,,8.1,,0,14841,78936
eco-03,eco,-4.7,,1.6,,0,14855,79135
signoff-08,signoff,9.6,782.1,1.8,,0,14735,74994
signoff-09,signoff,9.6,782.1,1.8,,0,14735,74994
route-06,finish,37.9,,8.1,22,0,15038,80759
signoff-12,signoff,44.4,797.8,6.0,,0,14949,76816
signoff-13,signoff,43.8,797.2,6.4,,0,14917,76618
signoff-14,signoff,43.8,797.2,6.4,,0,14917,76618
route-07,finish,42.1,,8.0,13,0,15035,80874
signoff-15,signoff,52.4,794.6,6.4,,0,14914,76733
signoff-16,signoff,52.4,794.6,6.4,,0,14914,76733
route-08,finish,41.3,,8.1,26,0,15118,81246
signoff-20,signoff,46.2,786.5,5.3,,0,14997,77105
signoff-21,signoff,46.2,786.5,5.3,,0,14997,77105
route-09,finish,37.4,,8.0,45,0,15085,81016
signoff-22,signoff,44.4,758.3,5.9,,0,14965,76875
route-10,finish,40.9,,8.1,43,0,15123,81949
signoff-23,signoff,47.6,796.2,5.7,,0,15003,77808
signoff-24,signoff,47.6,796.2,5.7,,0,15003,77808
