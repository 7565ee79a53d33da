run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
sizing-w16,dm_tile,synth,,,,,,2941.6,0a70335,21272 cells; W = 16 kept (runs/sizing.rst)
sizing-w17,dm_tile,synth,,,,,,,0a70335,22484 cells
sizing-w18,dm_tile,synth,,,,,,,0a70335,23190 cells
place-1,dm_tile,place,-2.7,-12.1,8.3,,,3183.8,0a70335,one slot ring drove 600 loads (runs/dm_tile-place-ring.rst)
place-2,dm_tile,place,9.4,0.0,8.6,,,,4c61d23,a slot ring for each user
cts-1,dm_tile,cts,9.5,0.0,8.3,,,,4c61d23,placement parasitics
groute-1,dm_tile,global route,4.8,0.0,10.0,0,,,4c61d23,
signoff-1,dm_tile,final,28.8,0.0,8.9,0,0,3451.4,4c61d23,whole sign-off run; netlist checks failed on net names (runs/dm_tile-signoff-names.rst)
place-1,dm_top,place,61.9,0.0,-40.2,,,1361.2,0a70335,ideal clocks; hold from the placed tile's view
