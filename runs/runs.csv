run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc_count,area_um2,cells_added,cells_removed,cells_resized,cells_moved,nets_rerouted,spares_used
001,2026-12-20,9294d5e,dfr_link,placed,1.185,0,,9,,1002656,,,,,,
001,2026-12-20,cddf425,dfr_link,final,1.357,0,0.029,2,0,1041798,,,,,,
001,2026-12-20,53e71cb,dfr_link,final,1.444,0,0.065,0,0,1042425,,,,,,
004,2026-12-20,cddf425,dfr_link,signoff,1.230,0,0.046,,0,1041798,,,,,,
004,2026-12-20,3498fe7,dfr_link,signoff,1.168,0,0.069,0,0,1042425,,,,,,
003,2026-12-20,3498fe7,dfr_top,final,1.195,0,0.101,25,0,8596941,,,,,,
003,2026-12-20,bb137c9,dfr_top,final,1.121,0,0.101,1,0,8595744,,,,,,
003,2026-12-20,1a77cf0,dfr_top,final,0.842,0,0.086,0,0,8598039,,,,,,
004,2026-12-20,1a77cf0,dfr_top,signoff-quick,0.640,0,0.106,0,,8598039,,,,,,
002,2026-12-20,77b94fa,dfr_top,final,0.985,0,0.087,0,0,8594209,,,,,,
004,2026-12-20,77b94fa,dfr_top,signoff,0.549,0,0.106,0,0,8594209,,,,,,
005,2026-12-20,4778715,dfr_top,final,0.931,0,0.090,0,,8594183,,,,,,
005,2026-12-20,d03301e,dfr_top,final,0.984,0,0.106,0,,8593697,,,,,,
009,2026-12-20,795435a,dfr_link,final,1.444,0,0.065,0,0,1042425,,,,,,
009,2026-12-20,795435a,dfr_top,final,0.984,0,0.106,0,0,8593697,,,,,,
009,2026-12-20,795435a,dfr_link,signoff,1.168,0,0.069,0,0,1042425,,,,,,
009,2026-12-20,795435a,dfr_top,signoff,0.653,0,0.109,0,0,8593697,,,,,,
011,2026-12-20,795435a,dfr_link,signoff,1.168,0,0.069,0,0,1042425,,,,,,
011,2026-12-20,795435a,dfr_top,signoff,0.653,0,0.109,0,0,8593697,,,,,,
010-A,2026-12-20,ba491b0,dfr_top,final,1.110,0,0.109,0,,8592320,,,,,,
010-B,2026-12-20,ba491b0,dfr_top,final,0.542,0,0.102,0,,8594049,,,,,,
010-B2,2026-12-20,ba491b0,dfr_top,routed,-0.757,-109.810,0.008,0,,,,,,,,
010-C,2026-12-20,ba491b0,dfr_top,routed,-0.561,-52.821,0.002,0,,,,,,,,
012-A,2026-12-20,5fc466e,dfr_top,route,,,,,,,,,,,,
012-B,2026-12-20,5e20216,dfr_top,final,0.203,0,0.096,0,,8605442,,,,,,
012-B,2026-12-20,5e20216,dfr_top,signoff-slack,-0.146,-2.733,0.092,,,,,,,,,
012-C,2026-12-20,134aa63,dfr_top,eco,-0.156,,0.109,0,,,,,,,,
012-D,2026-12-20,ce35eeb,dfr_top,final,0.087,0,0.097,0,,,,,,,,
012-D,2026-12-20,ce35eeb,dfr_top,signoff-slack,-0.254,-14.37,0.093,,,,,,,,,
012-E,2026-12-20,29b0d3d,dfr_top,final,0.541,0,0.104,0,,,,,,,,
012-E,2026-12-20,29b0d3d,dfr_top,signoff-slack,0.228,0,0.100,,,,,,,,,
012-G,2026-12-20,9e67a78,dfr_top,final,0.144,0,0.094,0,,,,,,,,
012-G,2026-12-20,9e67a78,dfr_top,signoff-slack,-0.451,-0.786,0.079,,,,,,,,,
012-H,2026-12-20,733e769,dfr_link,signoff-slack,0.830,0,0.080,,,,,,,,,
012-H,2026-12-20,733e769,dfr_top,final,0.528,0,0.103,0,,8599476,,,,,,
012-H,2026-12-20,733e769,dfr_top,signoff-slack,0.137,0,0.085,,,,,,,,,
013-2,2026-12-21,7c531b6,dfr_link,final,0.861,0,0.088,0,0,1046932,,,,,,
013-2,2026-12-21,7c531b6,dfr_link,signoff,0.830,0,0.080,0,0,1046932,,,,,,
013-2,2026-12-21,7c531b6,dfr_top,final,0.127,0,0.031,0,0,8603600,,,,,,
013-2,2026-12-21,7c531b6,dfr_top,signoff,-0.155,-7.764,0.096,0,0,8603600,,,,,,
013-3,2026-12-21,ae7ac86,dfr_link,final,0.861,0,0.088,0,0,1046932,,,,,,
013-3,2026-12-21,ae7ac86,dfr_link,signoff,0.830,0,0.080,0,0,1046932,,,,,,
013-3,2026-12-21,ae7ac86,dfr_top,final,0.514,0,0.094,0,0,8603170,,,,,,
013-3,2026-12-21,ae7ac86,dfr_top,signoff,0.166,0,0.091,0,0,8603170,,,,,,
013-4,2026-12-21,d74a791,dfr_top,signoff-slack,0.166,0,0.091,,,8603170,,,,,,
015,2026-12-21,bcedd26,dfr_top,final,0.514,0,0.094,0,0,8603170,,,,,,
016-G,2026-12-21,1c396c6,dfr_top_eco,signoff-slack,0.158,0,0.091,,,,,,,,,
017,2026-12-21,507f662,dfr_link,final,0.861,0,0.088,0,0,1046932,,,,,,
017,2026-12-21,507f662,dfr_link,signoff,0.830,0,0.080,0,0,1046932,,,,,,
017,2026-12-21,507f662,dfr_top,final,0.514,0,0.094,0,0,8603170,,,,,,
017,2026-12-21,507f662,dfr_top_eco,signoff,0.158,0,0.091,0,0,8605390,,,,,,
017-bars,2026-12-21,2943251,dfr_top_eco,signoff-release,0.158,0,0.091,0,0,8605390,,,,,,
018-P1,2026-12-21,b32600a,dfr_link,signoff-slack,0.273,0,0.044,,,,,,,,,
018-T1,2026-12-21,b32600a,dfr_top,signoff-slack,0.224,0,0.088,,,,,,,,,
018-P2,2026-12-21,f94bb6b,dfr_link,signoff-slack,0.666,0,0.045,,,,,,,,,
018-P3,2026-12-21,f94bb6b,dfr_link,signoff-slack,0.751,0,0.103,,,,,,,,,
018-T2,2026-12-21,f94bb6b,dfr_top,signoff-slack,0.259,0,0.072,,,,,,,,,
018-P5,2026-12-21,eb4a28a,dfr_link,signoff-slack,0.703,0,0.116,,,,,,,,,
018-T3,2026-12-21,eb4a28a,dfr_top,signoff-slack,0.195,0,0.095,,,,,,,,,
018-P8,2026-12-21,6201162,dfr_link,signoff-slack,0.773,0,0.032,,,,,,,,,
018-T4,2026-12-21,b4ac688,dfr_top,signoff-slack,0.234,0,0.072,,,,,,,,,
018-P9,2026-12-21,d9c6246,dfr_link,signoff-slack,0.858,0,0.077,,,,,,,,,
018-T5,2026-12-21,d9c6246,dfr_top,signoff-slack,0.297,0,0.099,,,,,,,,,
018-P10,2026-12-21,885238d,dfr_link,signoff-slack,0.854,0,0.103,,,,,,,,,
018-T6,2026-12-21,885238d,dfr_top,signoff-slack,0.258,0,0.079,,,,,,,,,
020,2026-12-21,5e95e3a,dfr_link,signoff,0.854,0,0.103,,0,676740,,,,,,
020,2026-12-21,5e95e3a,dfr_top,signoff,0.258,0,0.079,,0,522504,,,,,,
021-A,2026-12-21,5da79ad,dfr_link,eco2,0.746,0,0.073,,0,676740,0,0,0,0,28,10
021-A,2026-12-21,5da79ad,dfr_link,signoff-partial,0.776,0,0.103,,,676740,0,0,0,0,28,10
021-B,2026-12-21,89a08a4,dfr_link,eco2,0.839,0,0.073,,0,676740,0,0,0,0,32,11
021-C,2026-12-21,89a08a4,dfr_link,eco2,0.839,0,0.073,,0,676740,0,0,0,0,32,11
021-B,2026-12-21,89a08a4,dfr_link,signoff-partial,0.854,0,0.103,,0,676740,0,0,0,0,32,11
021-T,2026-12-21,89a08a4,dfr_top,signoff-partial,0.258,0,0.079,,,522504,,,,,,
023,2026-12-21,f6e25f5,dfr_link,eco2-signoff,0.854,0,0.103,,0,676740,0,0,0,0,32,11
023,2026-12-21,f6e25f5,dfr_top,eco2-signoff,0.258,0,0.079,,0,522504,,,,,,
024-T1,2026-12-22,aaf7846,dfr_link,final,0.907,0,0.086,,,1064465,,,,,,
024-T1,2026-12-22,5597262,dfr_top,final,0.529,0,0.062,,,8613171,,,,,,
024-T1,2026-12-22,5597262,dfr_top,signoff-partial,0.244,0,0.030,,,,,,,,,
024-T2,2026-12-22,33c582e,dfr_link,final,0.926,0,0.062,,,1070850,,,,,,
024-T2,2026-12-22,33c582e,dfr_top,final,0.561,0,0.103,,,,,,,,,
024-T3,2026-12-22,33c582e,dfr_top,final,0.554,0,0.103,,,,,,,,,
025,2026-12-22,6b6e907,dfr_link,signoff,0.856,0,0.077,,0,685783,,,,,,
025,2026-12-22,159dbc8,dfr_top,signoff,0.326,0,0.099,,0,530418,,,,,,
026-U1,2026-12-22,4058d96,dfr_link,final,0.834,0,0.102,,,1061992,,,,,,
026-U2,2026-12-22,4058d96,dfr_link,final,0.784,0,0.074,,,1061742,,,,,,
026-U3,2026-12-22,4058d96,dfr_link,final,0.833,0,0.073,,,1061244,,,,,,
026-U4,2026-12-22,4058d96,dfr_link,final,0.985,0,0.088,,,1056364,,,,,,
026,2026-12-23,3ddcee4,dfr_link,signoff,0.735,0,0.073,,0,671297,,,,,,
026,2026-12-23,3dd3e67,dfr_top,signoff,0.273,0,0.097,,0,525960,,,,,,
027,2026-12-23,311bf45,dfr_link,signoff,0.735,0,0.073,,0,671297,,,,,,
027-first,2026-12-23,81956cd,dfr_top,signoff,0.189,0,0.097,,0,537670,,,,,,
027,2026-12-23,6abe067,dfr_top,signoff,0.180,0,0.097,,0,539125,,,,,,
