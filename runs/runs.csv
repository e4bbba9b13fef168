run,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,area_um2
001-tile-first-synthesis,synth,,,,,,5240
002-top-first-synthesis,synth,,,,,,9950
003-tile-placement (outline for 8 slots),3_place,-4.02,-62.2,0.22,0.10,,5463
003-tile-placement,3_place,33.10,0,0.12,0.10,,5455
007-tile-backend-trial,5_1_grt (failed),-10.2,-9034.4,-57.8,GRT-0232,,
