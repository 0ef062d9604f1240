run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
antenna_channel_first_placement,2026-12-22,antenna_channel,synthesis,-1.164,-160.606,,,,21411,333372,synthesis estimate with ideal clocks and fan-out wires; flops before scan replacement
antenna_channel_first_placement,2026-12-22,antenna_channel,placement,0.947,0.000,-0.453,,,24006,399072,slow corner with ideal clocks and placement parasitics; hold before the tree; chains not stitched
bsr_top_first_placement,2026-12-22,bsr_top,synthesis,-0.010,,,,,32240,1942422,synthesis estimate; partitions as hardened cells; cells and area include the 95 pad cells
bsr_top_first_placement,2026-12-22,bsr_top,placement,-3.163,-1243.509,0.228,0.097,,37846,586882,slow corner with ideal clocks; top standard cells only; misses from the reset bypass's consensus term; die 9.477 mm2
