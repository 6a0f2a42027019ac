run,level,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lane-r1,lane,2026-12-21,b25713e,synth,,,,,,650569,38201,first RTL landing; area and cells with synthesis buffers and without the SRAM
lane-r1,lane,2026-12-21,b25713e,place,-0.855,-5.32,-0.534,,,784104,42438,outline 879.36 x 1364.58; post-multiplier sum chain with long wires
lane-r1,lane,2026-12-21,b25713e,cts,0.000,0.00,0.025,,,833543,45449,tree of buffers 4 to 16 and 60 um clusters; 2.9 ns insertion
lane-r1,lane,2026-12-21,b25713e,global_route,-0.329,-4.67,0.007,2861,,833543,45449,reserves 0.65/0.5/0.3 on Metal2 to Metal4
lane-r1,lane,2026-12-21,b25713e,final,-0.022,-0.04,0.034,,0,844696,46692,extracted; kern_data inputs miss setup as pin registers sit 0.26 ns before the mean
lane-r2,lane,2026-12-21,b25713e,synth,,,,,,632052,36581,RTL of 06:53 with bit exchange in the reorder buffer
lane-r2,lane,2026-12-21,b25713e,place,0.000,0.00,-0.534,,,765350,40433,
lane-r2,lane,2026-12-21,b25713e,cts,0.000,0.00,0.050,,,799682,42082,tree of buffers 8 and 16 with 150 um clusters; 2.2 ns insertion
lane-r2,lane,2026-12-21,b25713e,global_route,-0.308,-4.53,0.037,2838,,799682,42082,reserves 0.65/0.5/0.3
lane-r2,lane,2026-12-21,b25713e,final,0.000,0.00,0.019,,0,808255,42805,extracted
lane-r3,lane,2026-12-21,b25713e,synth,,,,,,602733,33238,RTL of 07:01
lane-r3,lane,2026-12-21,b25713e,place,0.000,0.00,-0.523,,,731566,36567,outline 879.36 x 1285.20
lane-r3,lane,2026-12-21,b25713e,cts,0.000,0.00,0.050,,,767591,38157,
lane-r3,lane,2026-12-21,b25713e,global_route,-0.037,-0.14,0.044,0,,767591,38157,reserves 0.25/0.2/0.1
lane-r3,lane,2026-12-21,b25713e,final,0.000,0.00,0.006,,0,769765,38468,extracted; rails and straps 0.22 um outside the outline
lane-r4,lane,2026-12-21,b25713e,place,0.000,0.00,-0.530,,,732014,36671,outline 879.36 x 1292.76 with a free row at each end; same netlist as r3
lane-r4,lane,2026-12-21,b25713e,cts,0.000,0.00,0.050,,,768427,38359,
lane-r4,lane,2026-12-21,b25713e,global_route,0.000,0.00,0.031,0,,768427,38359,
lane-r4,lane,2026-12-21,b25713e,final,0.000,0.00,0.038,,0,773341,38674,extracted; setup +0.045 ns; equivalent to the RTL
lane-r5,lane,2026-12-21,7da6c18,synth,,,,,,597455,32643,RTL of 07:27
lane-r5,lane,2026-12-21,7da6c18,place,0.000,0.00,-0.525,,,727638,36229,outline 879.36 x 1285.20
lane-r5,lane,2026-12-21,7da6c18,cts,0.000,0.00,0.050,,,763180,37856,
lane-r5,lane,2026-12-21,7da6c18,global_route,-0.226,-1.28,0.039,0,,763180,37856,
lane-r5,lane,2026-12-21,7da6c18,final,0.000,0.00,0.036,,0,767268,38191,extracted; scan tie net renamed; sign-off slack items pass with setup +0.018 and hold +0.030
lane-r6,lane,2026-12-21,7da6c18,synth,,,,,,543795,31532,RTL without the post-weight delay line
lane-r6,lane,2026-12-21,7da6c18,place,-0.273,-0.27,-0.522,,,655506,34725,outline 879.36 x 1164.24
lane-r6,lane,2026-12-21,7da6c18,cts,0.000,0.00,0.051,,,689191,36288,
lane-r6,lane,2026-12-21,7da6c18,global_route,-0.101,-0.43,0.049,0,,689191,36288,2 tracks over after the repairs on global routes and none at the end
lane-r6,lane,2026-12-21,7da6c18,final,0.000,0.00,0.046,,0,691947,36630,extracted; setup +0.094
lane-r7,lane,2026-12-21,7da6c18,synth,,,,,,490148,28134,RTL with IQ_WIDTH 14
lane-r7,lane,2026-12-21,7da6c18,place,-0.133,-1.38,-0.530,,,590406,30959,outline 879.36 x 1058.40; post-multiplier negation and sum
lane-r7,lane,2026-12-21,7da6c18,cts,0.000,0.00,0.050,,,620958,32334,
lane-r7,lane,2026-12-21,7da6c18,global_route,0.000,0.00,0.020,0,,620958,32334,
lane-r7,lane,2026-12-21,7da6c18,final,-0.005,-0.01,0.050,,0,624720,32574,extracted; two cfg_data inputs miss setup after hold padding
lane-r8,lane,2026-12-21,4e986d5,place,-0.133,-1.38,-0.530,,,590406,30959,same netlist as r7
lane-r8,lane,2026-12-21,4e986d5,cts,0.000,0.00,0.050,,,622845,32723,large delay cells unused
lane-r8,lane,2026-12-21,4e986d5,global_route,0.000,0.00,0.021,1,,622845,32723,1 track over at the first route and none after the repairs
lane-r8,lane,2026-12-21,4e986d5,final,0.000,0.00,0.028,,0,625609,32965,extracted; repair on extracted routes and input hold trim; setup +0.034
lane-r8,lane,2026-12-21,4e986d5,signoff,0.000,0.00,0.023,,0,625610,,sign-off on the committed RTL with a scratch configuration that adds the port budgets; setup +0.043; all but structure pass
