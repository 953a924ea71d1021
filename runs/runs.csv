run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01-first-placement,place,-0.888,-1.704,0.186,1,,444197
02-setup-repair,place,0.659,0.000,0.175,0,,453256
03-channel-heights,place,1.076,0.000,0.148,0,,453355
04-utilization,place,0.697,0.000,0.147,0,,454289
05-rice-block-10,place,0.427,0.000,0.149,0,,507773
06-floorplan-rice-block-10,place,1.078,0.000,0.147,0,,506955
07-clock-tree-and-routes,route,2.117,0.000,0.107,8,0,532427
08-first-signoff,signoff,2.165,0.000,0.090,8,2,532427
09-signoff-fixes,signoff,1.416,0.000,0.031,6,0,532157
10-clock-gate-strength,final,2.176,0.000,0.103,5,0,532956
11-whole-signoff,signoff,2.241,0.000,0.093,5,0,532956
12-outline-45,final,1.751,0.000,0.077,6,0,539636
12-outline-45,signoff,1.839,0.000,0.084,6,0,539636
14-b0-eco,b0,1.839,0.000,0.084,0,0,539921
17-power-recovery,groute,0.554,0.000,0.093,1,,524294
17-power-recovery,final,1.692,0.000,0.104,1,0,524513
17-power-recovery,signoff,1.872,0.000,0.084,1,0,524513
17-power-recovery,b0,0.899,0.000,0.084,0,0,524790
20-spares-and-clock,groute,0.828,0.000,0.098,3,,529718
20-spares-and-clock,final,1.340,0.000,0.071,3,0,530090
20-spares-and-clock,signoff,1.761,0.000,0.089,3,0,530090
20-spares-and-clock,b0,0.878,0.000,0.089,0,0,530360
23-stepping-a1,a1,1.628,0.000,0.089,,0,530090
24-b0-on-a1,b0,0.878,0.000,0.089,0,0,530380
26-b0-own-limits,b0,0.878,0.000,0.089,0,0,530380
27-grade-first-placement,place,-0.388,-0.661,0.149,0,,512847
28-grade-signoff,grade,1.097,0.000,0.093,12,0,549138
30-d384-first-placement,place,-0.970,-6.786,0.146,8,,502636
31-d384-signoff,d384,0.670,0.000,0.088,556,0,535320
32-d384-spare-grid,d384,1.327,0.000,0.090,116,0,532344
34-c0-first-placement,place,0.910,0.000,0.147,0,,513538
35-c0-signoff,c0,1.585,0.000,0.083,932,0,547550
37-c0-clock-gates,c0,0.586,0.000,0.095,896,0,543741
39-line-rate-repair,a0,1.770,0.000,0.067,2,0,535104
39-line-rate-repair,a1,1.770,0.000,0.067,,0,535104
39-line-rate-repair,b0,1.770,0.000,0.067,,0,535375
39-line-rate-repair,grade,1.328,0.000,0.095,42,0,547267
39-line-rate-repair,d384,0.802,0.000,0.104,379,0,535272
39-line-rate-repair,c0,0.878,0.000,0.046,62,0,544686
