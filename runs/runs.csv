run,date,commit,level,stage,taps,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-taps,2026-12-22,ebcf3e6,meq_stream,synthesis,16..20,16150..20760,,,,,,,first-synthesis.rst
synth-1,2026-12-22,df1f869,meq_stream,synthesis,16,16880,-0.87,-78.1,,,,363337,first-placement.rst
synth-1,2026-12-22,df1f869,meq_top,synthesis,16,9541,-1.89,-203.2,,,,1449347,first-placement.rst
place-1,2026-12-22,df1f869,meq_stream,placement,16,,-0.12,-0.76,,,,,first-placement.rst
place-1,2026-12-22,df1f869,meq_top,placement,16,,-4.86,-132,,,,,first-placement.rst
place-2,2026-12-22,ec26995,meq_stream,placement,18,19205,-0.10,-0.15,,,,387638,placement-taps18.rst
place-2,2026-12-22,ec26995,meq_top,placement,18,9771,-2.31,-32.15,,,,,placement-taps18.rst
place-3,2026-12-22,7969b64,meq_top,placement,18,9771,-0.87,-5.48,,,,,placement-taps18.rst
place-4,2026-12-22,39d0916,meq_stream,placement,18,19205,-0.10,-0.15,,,,387638,placement-taps18.rst
place-4,2026-12-22,39d0916,meq_top,placement,18,11048,+0.10,0.00,,,,1459307,placement-taps18.rst
place-5,2026-12-22,4d2b9fb,meq_stream,placement,18,19205,-0.10,-0.15,,,,387638,placement-taps18.rst
place-5,2026-12-22,4d2b9fb,meq_top,placement,18,11187,+0.19,0.00,,,,,placement-taps18.rst
route-1,2026-12-23,18da4ce,meq_top,global route,18,,,,,99000,,,first-full-pass.rst
route-2,2026-12-23,10fd7b2,meq_top,global route,18,,,,,12300,,,first-full-pass.rst
signoff-1,2026-12-23,d887153,meq_stream,sign-off,18,19204,+0.061,0.00,0.143,,0,233081,first-full-pass.rst
signoff-4,2026-12-23,4890ff2,meq_stream,sign-off,18,19204,+0.119,0.00,0.141,453,0,233134,first-full-pass.rst
signoff-4,2026-12-23,4890ff2,meq_top,sign-off,18,10568,+1.026,0.00,0.121,11222,0,188787,first-full-pass.rst
signoff-5,2026-12-23,daf8d3a,meq_stream,sign-off,18,19204,+0.119,0.00,0.141,453,0,233134,first-full-pass.rst
signoff-5,2026-12-23,daf8d3a,meq_top,sign-off,18,10568,+1.041,0.00,0.087,11882,0,189199,first-full-pass.rst
signoff-6,2026-12-23,6de41e8,meq_top,sign-off,18,10568,+1.241,0.00,0.108,,0,189690,first-full-pass.rst
signoff-7,2026-12-23,5a72b80,meq_stream,sign-off,18,19204,+0.399,0.00,0.133,453,0,234638,first-full-pass.rst
signoff-7,2026-12-23,5a72b80,meq_top,sign-off,18,10568,+0.976,0.00,0.110,11176,4,189690,first-full-pass.rst
signoff-8,2026-12-23,324410f,meq_stream,sign-off,18,19204,+0.399,0.00,0.133,453,0,234638,first-full-pass.rst
signoff-8,2026-12-23,324410f,meq_top,sign-off,18,10568,+0.916,0.00,0.109,11176,0,189692,first-full-pass.rst
eco-1,2026-12-23,cec91a8,meq_top,ECO,18,,+1.158,0.00,0.118,,0,,eco-clock-balance.rst
fp-1,2026-12-23,57254bf,meq_top,global route,18,,+0.50,0.00,,4451,,,floorplan-attempts.rst
fp-3,2026-12-23,57254bf,meq_top,global route,18,,+0.92,0.00,,15263,,,floorplan-attempts.rst
fp-3,2026-12-23,57254bf,meq_top,detailed route,18,,,,,15263,0,,floorplan-attempts.rst
fp-3-band170,2026-12-23,57254bf,meq_top,global route,18,,+1.17,0.00,,4350,0,,floorplan-attempts.rst
fp-3-band185,2026-12-23,57254bf,meq_top,global route,18,,+0.61,0.00,,3618,,,floorplan-attempts.rst
fp-3-band200,2026-12-23,57254bf,meq_top,global route,18,,+1.41,0.00,,1465,,,floorplan-attempts.rst
fp-3-density,2026-12-23,57254bf,meq_top,global route,18,,+1.39,0.00,,16105,,,floorplan-attempts.rst
fp-3-fences170,2026-12-23,57254bf,meq_top,global route,18,,-3.46,,,5361,,,floorplan-attempts.rst
signoff-9,2026-12-23,46d7683,meq_stream,sign-off,18,19204,+0.486,0.00,0.135,417,0,234570,outline-closure.rst
signoff-9,2026-12-23,46d7683,meq_top,sign-off,18,10568,+1.327,0.00,0.107,15321,0,188260,outline-closure.rst
signoff-10,2026-12-23,e9dcb57,meq_stream,sign-off,18,19204,+0.486,0.00,0.135,417,0,234570,outline-closure.rst
signoff-10,2026-12-23,e9dcb57,meq_top,sign-off,18,10568,+1.327,0.00,0.107,15321,0,188260,outline-closure.rst
release-1.0,2026-12-23,565ca6f,meq_stream,sign-off,18,19204,+0.486,0.00,0.135,417,0,234570,release-1.0.rst
release-1.0,2026-12-23,565ca6f,meq_top,sign-off,18,10568,+1.327,0.00,0.107,15321,0,188260,release-1.0.rst
density-41,2026-12-23,fa9faca,meq_stream,route,18,,+0.404,0.00,,417,0,,area-recovery.rst
density-38,2026-12-23,fa9faca,meq_stream,route,18,,+0.184,0.00,,510,0,,area-recovery.rst
density-37,2026-12-23,fa9faca,meq_stream,route,18,,+0.396,0.00,,646,0,,area-recovery.rst
density-36,2026-12-23,fa9faca,meq_stream,route,18,,+0.258,0.00,,205,0,,area-recovery.rst
density-35,2026-12-23,fa9faca,meq_stream,route,18,,+0.220,0.00,,126,0,,area-recovery.rst
density-34,2026-12-23,fa9faca,meq_stream,route,18,,+0.120,0.00,,459,0,,area-recovery.rst
density-33,2026-12-23,fa9faca,meq_stream,route,18,,+0.072,0.00,,666,0,,area-recovery.rst
density-32,2026-12-23,fa9faca,meq_stream,global route,18,,,,,5586,,,area-recovery.rst
release-1.1,2026-12-23,83dc54b,meq_stream,sign-off,18,19199,+0.404,0.00,0.137,163,0,234795,release-1.1.rst
release-1.1,2026-12-23,83dc54b,meq_top,sign-off,18,10300,+1.123,0.00,0.130,2272,0,184015,release-1.1.rst
release-1.2,2026-12-24,dc167ab,meq_stream,sign-off,18,16868,+0.499,0.00,0.146,461,0,219653,release-1.2.rst
release-1.2,2026-12-24,dc167ab,meq_top,sign-off,18,9977,+1.498,0.00,0.110,2139,0,179368,release-1.2.rst
release-1.3,2026-12-24,1c59579,meq_stream,sign-off,18,16868,+0.499,0.00,0.146,461,0,219653,release-1.3.rst
release-1.3,2026-12-24,1c59579,meq_top,sign-off,18,9977,+1.498,0.00,0.110,2139,0,179368,release-1.3.rst
release-1.4,2026-12-24,b93a47c,meq_stream,sign-off,18,16895,+0.343,0.00,0.138,,0,219928,release-1.4.rst
release-1.4,2026-12-24,b93a47c,meq_top,sign-off,18,9529,+0.732,0.00,0.115,,0,182011,release-1.4.rst
latency-1.4,2026-12-24,17aff8c,meq_top,latency points,18,9529,,,,,,,latency-parts.rst
release-1.5,2026-12-25,c84c8be,meq_stream,sign-off,18,16895,+0.343,0.00,0.138,,0,219928,release-1.5.rst
release-1.5,2026-12-25,c84c8be,meq_top,sign-off,18,9529,+0.750,0.00,0.102,,0,181559,release-1.5.rst
top-second-1.5,2026-12-25,c84c8be,meq_top,second build,18,9529,,,,,,,latency-parts.rst
scan-en-shift,2026-12-25,372b535,meq_top,shift timing on the release 1.5 layout,18,9529,,,,,,,scan-en-shift.rst
trial-second-1.6,2026-12-25,1ad2ac7,meq_top,second build (insertion 4.050 ns),18,9795,,,,,,,release-1.6.rst
release-1.6,2026-12-25,fa8d152,meq_stream,sign-off,18,16895,+0.343,0.00,0.138,,0,219928,release-1.6.rst
release-1.6,2026-12-25,fa8d152,meq_top,sign-off,18,9795,+1.539,0.00,0.123,,0,184448,release-1.6.rst
top-second-1.6,2026-12-25,fa8d152,meq_top,second build,18,9795,,,,,,,release-1.6.rst
release-1.7-trial,2026-12-26,fe1e326,meq_top,second build (insertion 4.049 ns),18,9723,,,,,,,release-1.7.rst
stack-registers-first,2026-12-26,6db1765,meq_top,trial first build (insertion 3.790 ns),18,9723,,,,,,,release-1.7.rst
stack-registers-second,2026-12-26,6db1765,meq_top,trial second build (insertion 3.809 ns),18,9723,,,,,,,release-1.7.rst
release-1.7,2026-12-26,6db1765,meq_stream,sign-off,18,16895,+0.343,0.00,0.138,,0,219928,release-1.7.rst
release-1.7,2026-12-26,6db1765,meq_top,sign-off,18,9723,+1.134,0.00,0.114,,0,182804,release-1.7.rst
top-second-1.7,2026-12-26,6db1765,meq_top,second build,18,9723,,,,,,,release-1.7.rst
