run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
antenna_channel_first_placement,2026-12-22,antenna_channel,synthesis,-1.164,-160.606,,,,21411,333372,synthesis estimate with ideal clocks and fan-out wires; flops before scan replacement
antenna_channel_first_placement,2026-12-22,antenna_channel,placement,0.947,0.000,-0.453,,,24006,399072,slow corner with ideal clocks and placement parasitics; hold before the tree; chains not stitched
