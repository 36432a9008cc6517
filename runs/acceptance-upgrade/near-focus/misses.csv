# ============================================================================
# misses.csv   Acceptance run, positions that missed
# ============================================================================
# Written by acam_acceptance --merge, do not edit.
position,u,v,band,source,frequency_hz,level_dbfs,distance,cause
28,-0.068298,0.263524,1,tone,45680.1,-60.0,5,main-lobe top displaced
46,-0.185661,0.199226,0,tone,44427.6,-32.0,4,main-lobe top displaced
62,-0.381435,0.129779,1,tone,47503.1,-60.0,5,sidelobe above the main lobe
90,0.007403,0.040301,1,tone,42201.0,-4.0,5,main-lobe top displaced
108,-0.087012,-0.002848,1,noise,45058.6,-37.0,5,sidelobe above the main lobe
110,0.016387,-0.052412,1,noise,42862.7,-37.0,5,main-lobe top displaced
136,0.329011,-0.119425,1,tone,47019.5,-32.0,5,sidelobe above the main lobe
154,0.211661,-0.217152,0,tone,44517.5,-4.3,4,main-lobe top displaced
160,-0.493237,-0.241659,1,tone,47245.9,-60.0,4,main-lobe top displaced at the edge of the field
184,-0.296634,-0.368964,1,tone,43866.9,-4.6,4,main-lobe top displaced at the edge of the field
