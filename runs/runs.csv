run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
part-1,pfp_part,3d170eb,detailed placement,-19.7,-22.9,-12.0,,,3121.6,23144,hold with ideal clocks
part-2,pfp_part,c7b620a,detailed placement,19.4,0,-11.9,,,3086,22653,hold with ideal clocks
part-2,pfp_part,c7b620a,clock tree,-39.2,-1187,-24.1,0,,3473,26121,trial global route parasitics; hold at the fast corner
