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
onehunga_bf-p1,onehunga_bf,2026-12-21,b25713e,synth,,,,,,488460,23167,first top RTL in the working tree (06:53); lane as its Liberty view; with synthesis buffers
onehunga_bf-p1,onehunga_bf,2026-12-21,b25713e,place,-1.253,-94.51,-0.722,,,672449,34016,band as planned (21-row channels; 200 um gap); trial route over capacity on 10% of the die
onehunga_bf-p2,onehunga_bf,2026-12-21,b25713e,place,-4.130,-38.53,-0.726,30292,,670760,33718,RTL of 07:12; reserves 0.3/0.2/0.1/0.1; TopMetal1 straps 2.2 um; no cells beside lanes; WNS from axi_rst_n
onehunga_bf-p3,onehunga_bf,2026-12-21,b25713e,place,-4.939,-168.80,-0.723,,,681608,35199,as p2 with units fenced to their channels; congested share 28% against 10%; dropped
onehunga_bf-p4,onehunga_bf,2026-12-21,b25713e,place,-5.135,-24.70,-0.721,14798,,670450,33442,as p2 with 25-row channels
onehunga_bf-p5,onehunga_bf,2026-12-21,b25713e,place,-4.798,-80.96,-0.721,7818,,673975,33952,as p2 with a 300 um centre gap
onehunga_bf-p6,onehunga_bf,2026-12-21,b25713e,place,-5.142,-80.21,-0.722,8618,,673640,33838,25-row channels and a 250 um gap
onehunga_bf-p7,onehunga_bf,2026-12-21,b25713e,place,-4.413,-45.48,-0.722,5219,,670784,33905,25-row channels and a 300 um gap; taken
onehunga_bf-p8,onehunga_bf,2026-12-21,b25713e,place,-4.619,-41.32,-0.722,5349,,671225,33742,as p7 with channel ends beside the gap at 40% density; no gain; dropped
onehunga_bf-p9,onehunga_bf,2026-12-21,b25713e,place,-4.871,-52.80,-0.720,4006,,670720,33549,27-row channels and a 300 um gap
onehunga_bf-r1,onehunga_bf,2026-12-21,7da6c18,cts,-4.588,-13.71,0.050,,,726967,36922,SRAM clock pins on the common net of their capture registers; SRAM reads +0.37
onehunga_bf-r1,onehunga_bf,2026-12-21,7da6c18,global_route,-4.378,-17.26,-0.120,62,,783523,41788,62 gcell edges over their free tracks
onehunga_bf-r1,onehunga_bf,2026-12-21,7da6c18,route,,,,,43,,,43 shorts (AXI pins against rail vias and Metal5 at channel 4); 177 antenna violations; 934 s
onehunga_bf-r2,onehunga_bf,2026-12-21,4e986d5,cts,-4.154,-12.17,0.051,,,699003,35349,14-bit lanes 879.36 x 1058.40; no rows beside the lanes
onehunga_bf-r2,onehunga_bf,2026-12-21,4e986d5,route,,,,,76146,,,938 lane diodes crowd the pin fields; router violations 118022 in its second round; stopped
onehunga_bf-r3,onehunga_bf,2026-12-21,4e986d5,global_route,-4.408,-75.59,-1.092,,,710055,36647,diodes only on lane nets over 150 um (423); global route fails on channel 4 (504 nets against 403 tracks)
onehunga_bf-r4,onehunga_bf,2026-12-21,4e986d5,cts,-3.905,-11.60,0.059,,,694679,35270,channels of 23 to 29 rows; reserves 0.3/0.15/0.1/0.05
onehunga_bf-r4,onehunga_bf,2026-12-21,4e986d5,global_route,-3.893,-250.11,-0.135,36,,787090,41699,SRAM clocks on trunk nets stretch the tree to 7.54 ns; 5972 hold buffers; router stopped at 116705
onehunga_bf-r5,onehunga_bf,2026-12-21,4e986d5,global_route,-4.018,-23.32,-0.061,53,,763864,40203,each SRAM with its registers on a small tree of its own; clock trunks on Metal4 and Metal5
onehunga_bf-r5,onehunga_bf,2026-12-21,4e986d5,route,,,,,0,,,router clean after about 20 rounds; 0 antenna violations; 2010 s
onehunga_bf-r5,onehunga_bf,2026-12-21,4e986d5,final,-5.963,-132.16,0.019,,0,763897,40209,extracted; axi_rst_n input delay at 5.0 ns; worst ends from axi_rst_n; others to -0.998 (beam output); SRAM reads +0.045
onehunga_bf-r6,onehunga_bf,2026-12-21,5419c59,cts,-6.190,-117.00,0.039,,,719678,36711,SRAM trees of eights; reset synchronizers held beside their pins; axi_rst_n input delay 5.0 ns; WNS from axi_rst_n
onehunga_bf-r6,onehunga_bf,2026-12-21,5419c59,global_route,-6.088,-111.12,-0.064,0,,763342,39929,all gcell edges within their free tracks
onehunga_bf-r6,onehunga_bf,2026-12-21,5419c59,route,,,,,0,,,router clean; 0 antenna violations; 355 s
onehunga_bf-r6,onehunga_bf,2026-12-21,5419c59,final,-5.892,-101.06,0.044,,0,764597,40065,extracted after repair on extracted routes; all 73 misses from axi_rst_n; SRAM reads +0.049; GDS merged with the lanes
onehunga_bf-r6,onehunga_bf,2026-12-21,5419c59,shift,-1.512,-5.54,0.050,,0,764597,40065,reset ports through the bypass to AXI ready outputs; shift constraints now hold the resets inactive
onehunga_bf-p10,onehunga_bf,2026-12-21,5419c59,place,-6.214,-181.12,-0.727,9333,,652460,32800,netlist of r6; 214.72 um gap and 21 to 27-row channels for a 6.98 mm2 die; 2014 gcell edges short of free tracks against none for r6 (180 over the reserve)
lane-r9,lane,2026-12-21,904790b,signoff,0.037,0.00,0.052,0,0,927391,33212,full sign-off PASS; recorded in runs/signoff.csv
onehunga_bf-r7,onehunga_bf,2026-12-21,5419c59,cts,-1.226,-3.66,0.021,,,723937,37046,RTL with the reset bypass as a mux cell; WNS from the control reset to the AXI ready outputs
onehunga_bf-r7,onehunga_bf,2026-12-21,5419c59,global_route,-1.194,-10.66,-0.132,27,,758822,40073,27 gcell edges over their free tracks at the channel ends beside the gap
onehunga_bf-r7,onehunga_bf,2026-12-21,5419c59,route,,,,,24553,,,router stopped after a start with 24553 violations; 200 antenna violations
onehunga_bf-r8,onehunga_bf,2026-12-21,5419c59,route,-1.289,-8.85,-0.059,57,1644,768640,40618,placement density 0.55; first rounds 12624 against 51344; stopped at 1644 at the east end of channel 5
onehunga_bf-r9,onehunga_bf,2026-12-21,5419c59,final,-1.076,-3.19,0.041,0,0,752546,39854,channels of 27/29/27/31/27 rows (7.46 mm2); routed clean in 573 s; only the AXI ready outputs miss
onehunga_bf-r10,onehunga_bf,2026-12-21,b8fec70,place,0.000,0.00,-0.723,,,659796,32494,RTL that pipelines the top's long paths and registers the AXI readies; setup +0.191
onehunga_bf-r10,onehunga_bf,2026-12-21,b8fec70,cts,0.000,0.00,-0.032,,,746462,37839,setup +0.013
onehunga_bf-r10,onehunga_bf,2026-12-21,b8fec70,global_route,-0.226,-0.27,-0.125,0,,781464,40700,all gcell edges within their free tracks
onehunga_bf-r10,onehunga_bf,2026-12-21,b8fec70,final,-0.189,-0.19,0.050,,0,783173,40855,routed clean in 609 s; one miss: axi_rst_n into its synchronizer; SRAM reads +0.642; latest clock 5.11 ns
onehunga_bf-r10,onehunga_bf,2026-12-21,b8fec70,shift,0.000,0.00,0.050,,0,783173,40855,setup +16.855
onehunga_bf-r11,onehunga_bf,2026-12-21,b8fec70,final,-0.017,-0.02,0.000,0,0,781477,40766,SRAM clock pin on the root of its registers' tree; latest clock 5.07 ns; shift hold -0.430 at the beam and AXI read outputs
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,place,0.000,0.00,-0.723,,,659796,32494,setup +0.191
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,cts,0.000,0.00,-0.043,,,766096,39151,only the capture registers behind the SRAM trees; setup +0.016
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,global_route,-0.296,-1.91,-0.234,0,,801524,42276,all gcell edges within their free tracks
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,route,,,,,0,,,router clean in 398 s; 0 antenna violations
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,final,0.000,0.00,-0.038,,0,802059,42315,setup +0.015; hold miss on axi_rst_n into its synchronizer; SRAM reads +0.617; latest clock 4.66 ns; IR 0.51% (top cells)
onehunga_bf-r12,onehunga_bf,2026-12-21,b8fec70,shift,0.000,0.00,0.043,,0,802059,42315,setup +16.658
lane-r10,lane,2026-12-21,5ca670f,signoff,0.037,0.00,0.052,0,0,625066,33212,lane rebuilt from nothing with the flow and RTL of lane-r9; full sign-off PASS (run lane-full1); figures the same as lane-r9
onehunga_bf-r13,onehunga_bf,2026-12-21,5e99883,final,0.000,0.00,0.025,,0,803306,42670,two ECO rounds on OpenROAD's extraction; flow +0.067; sign-off setup -0.144 on axi_rst_n (reference pin read before the parasitics); recovery and hold met
onehunga_bf-r14,onehunga_bf,2026-12-21,b553b99,final,-0.135,-0.14,0.058,,0,805617,42925,constraints read again after the parasitics; the port trim found no buffer behind the port buffer
onehunga_bf-r15,onehunga_bf,2026-12-21,b553b99,final,-0.124,-0.19,0.035,,0,783658,41451,port trim past the port buffer; 294 idle clock buffers removed; a scan flop that may not resize drives a long net
onehunga_bf-r16,onehunga_bf,2026-12-21,b553b99,final,-0.102,-0.10,0.027,,0,783890,41457,scan flops may resize in the ECO; round 1 met (+0.011) and round 2 undid it through hold padding
onehunga_bf-r17,onehunga_bf,2026-12-21,b553b99,final,0.000,0.00,0.027,,0,783077,41370,a round whose input meets passes it on; setup +0.011; sign-off slack and electrical pass (+0.010 / +0.018); control clock latest 5.60 ns late
onehunga_bf-r17,onehunga_bf,2026-12-21,b553b99,signoff,0.000,0.00,0.018,,,783077,41370,full sign-off run top-full1: fails structure (AXI byte-address bits), rtl (transpose hold array), crossings (scan_in into the lanes), clocks (control port registers 0.659 ns from the mean), lvs (no lane run); DRC stopped after 1.5 h of extra rules
onehunga_bf-r18,onehunga_bf,2026-12-21,b553b99,final,0.000,0.00,0.016,,0,802899,42816,trial: clock gates at the median of their registers; control clock latest 4.94 ns; port registers within 0.27 ns of the mean
onehunga_bf-r19,onehunga_bf,2026-12-21,b553b99,route,,,,2742,,,,trial: control registers held in channel 1; global route failed with 2742 nets across one SRAM row against 1176 tracks
onehunga_bf-r20,onehunga_bf,2026-12-21,10b11fc,final,0.000,0.00,0.063,,0,780263,40995,trial on the RTL of 10b11fc; setup +0.000 on axi_rst_n behind a two-load port buffer
onehunga_bf-r21,onehunga_bf,2026-12-21,10b11fc,final,-0.021,-0.02,0.046,,0,780286,40981,trial: port trim from the register back; beam ready paths miss after rerouting; a third round took them to -0.179
onehunga_bf-r22,onehunga_bf,2026-12-21,69399f4,final,0.000,0.00,0.055,,0,808894,42855,RTL of bd58ab4; the first ECO round met (+0.047) and the others passed it on; control clock latest 3.89 ns
onehunga_bf-r22,onehunga_bf,2026-12-21,eb6d368,signoff,0.000,0.00,0.055,,20,808894,42855,full sign-off run top-full2: 28 checks pass, setup +0.046; drc fails NW.b1 at the 20 SRAM channel edges; record needs --record; die area open
onehunga_bf-r23,onehunga_bf,2026-12-21,69399f4,final,-0.665,-28.20,0.030,0,0,778577,41054,trial of a 1823.52 x 3836.70 um die (6.996 mm2): routes clean but the ECO rounds end at -0.303 then -0.665 after rerouting
onehunga_bf-r22,onehunga_bf,2026-12-21,7b5e484,signoff,0.000,0.00,0.055,,20,808894,42855,full sign-off run top-full3 with --record: SIGNOFF OPEN; 28 passed; open drc (NW.b1 at the SRAM edges) and goals (die area)
onehunga_bf-r24,onehunga_bf,2026-12-21,69399f4,final,0.000,0.00,0.053,,0,817777,44040,trial: SRAMs 2.52 um off their channels (die 1929.12 x 3889.62 um); sign-off DRC passes; clocks fail port skew 1.49 ns on the beam output registers
onehunga_bf-r25,onehunga_bf,2026-12-21,0a30d6e,route,-0.086,-0.10,0.011,,73,761112,39237,trial: clock plan (taps and trunk) on a 1797.12 x 3859.38 um die (6.936 mm2) with the SRAMs 2.52 um off and a 33.6 um west strip; route 1280 s left 73 Metal5 shorts in channel 1; stopped in the first ECO round
onehunga_bf-r26,onehunga_bf,2026-12-21,0a30d6e,final,-0.040,-0.04,0.031,0,0,759198,39125,trial: channels of even rows (NW.b1) on a 1819.68 x 3840.48 um die (6.988 mm2); route 189 s clean; axi_rst_n misses by 0.040 ns as its window shrinks with the 4.0 ns insertion
onehunga_bf-r27,onehunga_bf,2026-12-21,0a30d6e,final,-0.040,-0.04,0.030,0,0,759218,39127,trial: r26 with the ECO sizing the port path's hold buffer for both slacks; no size meets both
onehunga_bf-r28,onehunga_bf,2026-12-21,468e41c,final,0.000,0.00,0.020,0,0,757307,39109,root and lane chains held as built 450 um apart: register mean 3.23 ns at the tree stage; setup +0.013; one SRAM input slew miss left by skipped ECO rounds (sign-off electrical fails)
onehunga_bf-r29,onehunga_bf,2026-12-21,8770288,final,0.000,0.00,0.020,0,0,757594,39141,r28 with ECO rounds skipped only without limit misses: setup +0.075; flat skew 0.722 ns (beam output entries across channels 3 and 4) and insertion 3.912 ns
onehunga_bf-r30,onehunga_bf,2026-12-21,8770288,final,-0.251,-1.03,0.025,0,0,759622,39024,trial: clock gates with registers in two channels moved to the spine with a buffer per channel at each share's centroid (17 gates); flat skew 0.794 ns; the beam output read mux misses by 0.251 ns
onehunga_bf-r31,onehunga_bf,2026-12-21,8770288,route,-0.901,-11.40,0.033,,,778294,39990,trial: as r30 with the share buffers at the gap ends; the tree stage took 839 cells more and global route ended at -0.901 ns; stopped
onehunga_bf-r32,onehunga_bf,2026-12-21,8770288,route,,,,overflow,,,,trial: beam output held to channel 4 by a placement region; global route overflow (3615 nets across channels 3 and 4 for 1630 tracks); stopped
onehunga_bf-r33,onehunga_bf,2026-12-21,8770288,route,,,,overflow,,,,trial: as r32 with the clock gates of r31 split (24); same overflow; stopped
onehunga_bf-r34,onehunga_bf,2026-12-21,d5c3431,final,0.000,0.00,0.030,0,0,771060,39682,a buf_4 on the top's side of each of the 600 lane signal pins: lane budget faults 250 to 64; setup +0.028; flat skew 0.721 ns; flat hold -0.011 ns at slow on axi_rst_n; hand-off layout (build/onehunga_bf)
onehunga_bf-r34,onehunga_bf,2026-12-21,9f1ee3d,signoff,0.030,0.00,0.029,0,0,771060,39682,full sign-off run top-full5 with --record: SIGNOFF PASS (30 checks); die 6.988 mm2; DRC clean; IR 0.178%; power 220.4 mW
lane-r10,lane,2026-12-21,9f1ee3d,signoff,0.037,0.00,0.052,0,0,625066,33212,full sign-off run lane-full3 with --record: SIGNOFF PASS under the lane limits with the outline goal (927,395 um2 against 935,000) and the abstract's supply pins on TopMetal1 alone
lane-r10,lane,2026-12-21,a029ee9,signoff,0.037,0.00,0.052,0,0,625066,33212,release run lane-release (signoff --release): SIGNOFF PASS with 30 checks; and from a clean clone of d6b3b1f by make signoff: SIGNOFF PASS
onehunga_bf-r34,onehunga_bf,2026-12-21,a029ee9,signoff,0.030,0.00,0.029,0,0,771060,39682,release run top-release (signoff --release): SIGNOFF PASS with 31 checks; and from a clean clone of d6b3b1f by make signoff: SIGNOFF PASS, the same figures
onehunga_bf-r35,onehunga_bf,2026-12-21,5ab26ec,final,0.000,0.00,0.023,0,0,779555,40003,trial: the tree's estimate takes 1.40 ohm/um for clock wires (extracted on r34) against the platform's 2.49; flat skew 0.788 ns; flat hold -0.035 ns slow
onehunga_bf-r36,onehunga_bf,2026-12-21,5ab26ec,final,0.000,0.00,0.024,0,0,771285,39709,trial: each ECO round hangs a clock gate whose registers lie over 0.25 ns after the top's mean higher in its branch; flat skew 0.632 ns; flat hold -0.013 ns slow
onehunga_bf-r37,onehunga_bf,2026-12-21,5ab26ec,final,0.000,0.00,0.030,0,0,779595,40011,trial: both changes of r35 and r36; flat skew 0.543 ns slow and 0.324 ns fast; flat hold +0.083 ns slow and +0.028 ns fast; flat checks pass
onehunga_bf-r38,onehunga_bf,2026-12-21,b492b20,final,-0.371,-8.61,0.023,0,0,773943,40559,as r37 on lane views taken per RC corner from sign-off's extractor; entry gate trees spread over 0.8 ns; flat skew 0.822 ns; recovery into the kernel store misses; not taken
onehunga_bf-r39,onehunga_bf,2026-12-21,b492b20,final,-0.371,-8.61,0.023,0,0,773943,40559,trial: r38 with a hold margin of 0.05 ns at the tree stage; layout identical to r38
onehunga_bf-r41,onehunga_bf,2026-12-21,b492b20,final,-0.371,-8.61,0.023,0,0,773943,40559,trial: r38 with each rehang bounded by the setup slack at the gate's registers; the same miss; not taken
onehunga_bf-r40,onehunga_bf,2026-12-21,93dbbe5,final,0.000,0.00,0.030,0,0,779595,40011,r37 rebuilt from the committed settings on the lane views of lane-r10; identical layout; flat skew 0.543 ns; hand-off layout (build/onehunga_bf)
onehunga_bf-r40,onehunga_bf,2026-12-21,93dbbe5,signoff,0.010,0.00,0.030,0,0,779595,40011,full sign-off run top-full6 with --record: SIGNOFF PASS (30 checks); five clock buffers left driving nothing by the rehang; superseded by r42
onehunga_bf-r42,onehunga_bf,2026-12-21,44f20fd,final,0.000,0.00,0.038,0,0,779152,39974,late clock gates move in the first two ECO rounds only and idle tree buffers go; flat skew 0.542 ns; flat hold +0.082 ns slow and +0.028 ns fast; hand-off layout (build/onehunga_bf)
onehunga_bf-r42,onehunga_bf,2026-12-21,44f20fd,signoff,0.010,0.00,0.038,0,0,779152,39974,full sign-off run top-full7 with --record: SIGNOFF PASS (30 checks); die 6.988 mm2; DRC clean; IR 0.156% VSS; power 222.7 mW
onehunga_bf-r42,onehunga_bf,2026-12-22,d144331,signoff,0.010,0.00,0.038,0,0,779152,39974,release run top-release2 (signoff --release): SIGNOFF PASS with 31 checks; and from a clean clone of d144331 by make signoff: SIGNOFF PASS at both levels in 30 min 19 s, the same figures
lane-r11,lane,2026-12-22,2b791a2,final,-0.003,0.00,0.034,0,0,622833,32728,trial before the commit named: port budgets from the path structure (1.05 ns in, 1.00 ns out) with the 0.10 ns pin spread in the port delays; output hold buffers removed (15); one row taller outline (930,715 um2); setup and hold timed alone on sign-off's extraction
lane-r12,lane,2026-12-22,2b791a2,final,-0.004,0.00,0.029,0,0,622682,32738,trial before the commit named: the last repair reads each corner's RC where it read nominal capacitance; 31 input and 15 output hold buffers removed and 19 port buffers back from delay cells; in_data[9] keeps a hold buffer ahead of its port buffer
lane-r13,lane,2026-12-22,2b791a2,final,0.057,0.00,0.029,0,0,622668,32736,hold buffers trimmed on both sides of an input's port buffer (33 input and 15 output); lane of the hand-off (build/lane)
lane-r13,lane,2026-12-22,d43f6cf,signoff,0.074,0.00,0.024,0,0,622668,32736,full sign-off run lane-full4 with --record: SIGNOFF PASS (29 checks); die 930,710 um2 against the 935,000 um2 goal
lane-r13,lane,2026-12-22,d43f6cf,signoff,0.074,0.00,0.024,0,0,622668,32736,release run lane-release2 (signoff --release): SIGNOFF PASS with 30 checks
onehunga_bf-r43,onehunga_bf,2026-12-22,e717d7e,cts,,,,,,,,trial on the flow of this commit with the settings named: clock gates copied per channel in every unit, ctl_clk too (50 copies), on lane-r10 views; insertion 4.77 ns on the tree's estimate, stopped
onehunga_bf-r44,onehunga_bf,2026-12-22,e717d7e,final,0.015,0.00,0.007,0,0,776068,39524,trial on the flow of this commit with the settings named: every clk gate copied per channel (28), lane-r10 views; flat skew 0.316 ns slow and 0.137 ns fast; flat hold -0.018 ns fast (axi_rst_n); rehang moved no gate
onehunga_bf-r45,onehunga_bf,2026-12-22,e717d7e,final,-0.042,-0.04,0.024,0,0,773954,39835,trial on the flow of this commit with the settings named: as r44 on lane-r13 views (31 copies); tree builder gave up skew on purpose (CTS-0925); flat skew 0.445 ns; axi_rst_n setup -0.042 ns and flat hold -0.051 ns; die 7.009 mm2
onehunga_bf-r46,onehunga_bf,2026-12-22,e717d7e,final,0.000,0.00,0.032,0,0,758973,38811,trial on the flow of this commit with the settings named: copies in the beam output and plane A (13); flat skew 0.554 ns; flat hold -0.057 ns (axi_rst_n); no budget fault; die 7.009 mm2
onehunga_bf-r47,onehunga_bf,2026-12-22,e717d7e,final,0.000,0.00,0.051,0,0,761988,38765,trial on the flow of this commit with the settings named: copies in the beam output and transpose buffer (20); flat skew 0.417 ns slow and 0.165 ns fast; flat setup +0.119 and hold +0.053 ns; no budget fault; die 7.009 mm2 over the limit
onehunga_bf-r48,onehunga_bf,2026-12-22,e717d7e,final,0.000,0.00,0.000,0,0,771797,39708,trial on the flow of this commit with the settings named: as r47 with channel 5 at 26 rows (die 6.995 mm2); tree 0.4 ns later; flat skew 0.453 ns; flat hold -0.083 ns (axi_rst_n); 2 budget faults
onehunga_bf-r49,onehunga_bf,2026-12-22,e717d7e,final,0.000,0.00,0.020,0,0,761106,39109,trial on the flow of this commit with the settings named: as r47 with channel 1 at 24 rows (die 6.995 mm2); flat skew 0.426 ns; flat setup +0.054 and hold +0.004 ns fast; no budget fault
onehunga_bf-r50,onehunga_bf,2026-12-22,e717d7e,final,0.000,0.00,0.043,0,0,762338,39274,trial on the flow of this commit with the settings named: as r49 with the lane clock pins brought to the top's mean (one buf_16 a pin); flat skew 0.369 ns slow and 0.228 ns fast; flat hold +0.073 ns; axi_rst_n setup +0.006 ns flat
onehunga_bf-r51,onehunga_bf,2026-12-22,d43f6cf,final,0.000,0.00,0.041,0,0,762102,39244,as r50 with the port hold buffers balanced short of the setup margin; flat skew 0.369 ns slow and 0.227 ns fast; flat setup +0.016 ns and hold +0.072 ns; budget table without fault; hand-off layout (build/onehunga_bf)
onehunga_bf-r51,onehunga_bf,2026-12-22,26e0e4f,signoff,0.018,0.00,0.041,0,0,762102,39244,full sign-off run top-full8 with --record: SIGNOFF PASS (30 checks); die 6.995 mm2; DRC clean; IR 0.122%; power 217.0 mW
onehunga_bf-r51,onehunga_bf,2026-12-22,26e0e4f,signoff,0.018,0.00,0.041,0,0,762102,39244,release run top-release3 (signoff --release): SIGNOFF PASS with 31 checks
onehunga_bf-r51,onehunga_bf,2026-12-22,d8cf7eb,signoff,0.018,0.00,0.041,0,0,762102,39244,clean clone of d8cf7eb by make signoff: SIGNOFF PASS at both levels and the own checks pass in 33 min 56 s with the same figures and the same DEF of both levels; make handoff with no arguments collects 36 files
lane-r14,lane,2026-12-22,5f02ad7,signoff,0.072,,0.021,,0,,,full sign-off run lane-full5: SIGNOFF PASS (29 checks) with 10694 decap cells (121028 um2; 331.6 pF) inserted before detailed routing; DRC clean
onehunga_bf-r53,onehunga_bf,2026-12-22,144727e,final,0.030,,0.059,,,,,decap cells (19630; 232552 um2; 642.2 pF) and planned reset trees; sign-off run top-full9: setup +0.029 ns and hold +0.047 ns but electrical fails (repair at global route replaced beam_ready's input buffer by logic); drc lvs and levels failed because the lane had not been judged in that build
onehunga_bf-r54,onehunga_bf,2026-12-22,c6b6981,final,-3.087,,,,0,,,the net between each port and its buffer held (dont_touch): beam_ready's buffer fell to buf_1 and setup is -3.087 ns at u_beam_output.read_pointer_q[3]; sign-off run top-full10 after the lane's: drc lvs levels ir and power (216.7 mW) pass; reverted
onehunga_bf-r55,onehunga_bf,2026-12-22,af2b46d,final,-0.192,-1.65,0.021,0,0,753805,38209,trial before the commit named: each port buffer held at its size (dont_touch cell) in place of the held port nets of r54; repair left a buf_1 with 1.6 ns of delay on u_lane0/out_data[15] to the transpose buffer; beam_ready paths -0.068 ns
onehunga_bf-r56,onehunga_bf,2026-12-22,96223db,final,0.040,0.00,0.044,0,0,759194,38707,trial before the commit named: the router keeps each port buffer (hook setting) and the ECO rounds size the drivers of the worst paths; function met; scan shift hold -0.018 ns at u_control_regs.ar_addr_q[9] (fast)
onehunga_bf-r57,onehunga_bf,2026-12-22,96223db,final,-0.267,,0.044,0,0,,,trial before the commit named: as r56 with the last ECO round repairing hold in scan shift over the whole design (114 buffers; 46 cells resized); shift hold met but function setup -0.267 ns at u_pass_sequencer.u_coefficients.carry_q
onehunga_bf-r58,onehunga_bf,2026-12-22,043e407,final,0.040,0.00,0.044,0,0,759686,38761,as r56 with the last ECO round in scan shift turning six AXI input buffers into delay cells; shift hold +0.010 ns and setup +15.852 ns; lane views of lane-r15
onehunga_bf-r58,onehunga_bf,2026-12-22,043e407,signoff,0.039,0.00,0.011,0,0,759686,38761,full sign-off after the lane's own run: SIGNOFF PASS (30 checks) recorded with --record; 215.9 mW; IR 0.174%; DRC and LVS clean; own checks: flat setup +0.057 ns and hold +0.044 ns (func) and +0.018 ns (shift) but flat skew 0.804 ns at slow (u_pass_sequencer.u_coefficients datapath gate); budget table 1216 pins without fault; scan shift four-state flow gate and supply vias pass
lane-r15,lane,2026-12-22,96223db,signoff,0.072,0.00,0.021,0,0,622484,32713,lane rebuilt on this machine with the flow of r14 (the router hook's new design settings are called by the top alone); flow setup +0.050 ns; full sign-off SIGNOFF PASS (30 checks) with the figures of r14; lane views of top r58
onehunga_bf-discard-e11,onehunga_bf-discard,2026-12-22,32d4ba9,final,0.040,,0.044,,4,,,discard-counter ECO on top r58 (runs/onehunga_bf-discard-eco.rst): 549 cells added and 25 removed; no start cell moved; 4 router shorts and 2 antenna faults left; slacks are the stage's own on the base's parasitics
onehunga_bf-discard-e11,onehunga_bf-discard,2026-12-22,32d4ba9,signoff,-3.113,,-0.471,,,,,sign-off with signoff/onehunga_bf-discard.toml: frozen equiv placement bench crossings power and constraints pass; routing lvs antenna electrical clocks slack and record fail (listed in signoff/pending) while drc goals mutants and coverage pass; cells added 549 removed 25 moved 0; nets rerouted 4852; own equivalence job PASS in 18 s; own checks pass but flat timing
onehunga_bf-r59,onehunga_bf,2026-12-23,87d5c1e,final,0.039,0.00,0.044,0,0,759691,38760,trial before the commit named: in eco2 the three late leaves of the u_coefficients data path gate hang higher in the gate's tree aimed at the band's top edge; shift hold +0.010 ns; own flat check: skew 0.617 ns at slow (leaf 22 came 0.156 ns earlier of 0.430 ns estimated)
onehunga_bf-r60,onehunga_bf,2026-12-23,87d5c1e,final,0.018,0.00,0.044,0,0,759468,38737,as r59 with the leaves aimed at the lower half of the band (clknet_2_0_0__01512_) and the kernel bank 2 leaves moved in eco1; shift hold +0.014 ns and setup +15.854 ns; own flat check: skew 0.593 ns at slow and 0.330 ns at fast; flat setup +0.018 ns and hold +0.043 ns (func fast) and +0.028 ns (shift fast); budget table 2 faults (u_lane3/out_data[6] top part 5.189 ns over 5.060 ns, flat slack 0.030 ns): the kernel bank 2 leaves moved in eco1 changed the later repairs; r59 passes the table (4.974 ns)
onehunga_bf-discard-e12,onehunga_bf-discard,2026-12-23,abc2f02,final,-1.510,-44.13,0.033,,0,,,trial before the commit named on top r58: clock reset and scan pins joined after placement (7 registers moved to their clock leaves; 8 reset leaf buffers for 36 registers); base nets with changed pins on estimates; 0 router and 0 antenna violations at the first route; 534 cells added and 25 removed; on the ECO's own extraction setup -1.510 ns (loader_header_error_count to header_discards_q through eco_5 at 2.3 ns)
onehunga_bf-r61,onehunga_bf,2026-12-23,e68d375,final,-0.192,-0.19,0.044,0,0,759669,38760,trial before the commit named: as r60 with only leaves more than 0.05 ns past the band moved (leaves 22 and 23 of the u_coefficients gate to clknet_2_0_0__01512_); eco1 equal to r58's; flat skew 0.597 ns but setup -0.192 ns at u_pass_sequencer.u_coefficients.carry_q (its clock 0.4 ns earlier; the shift round after eco2 repairs no setup)
onehunga_bf-r62,onehunga_bf,2026-12-23,e68d375,final,-0.187,-0.19,0.044,0,0,,,trial before the commit named: as r61 with a third function round (eco3) after the rounds that move clock gates; repair could not mend carry_q (a hold buffer of 0.333 ns on its path); flat skew 0.593 ns; budget table 2 faults (u_lane3/out_data[6] top part 5.175 ns)
onehunga_bf-discard-e13,onehunga_bf-discard,2026-12-23,abc2f02,final,-0.916,,0.031,,0,,,trial before the commit named on top r58: as e12 with up to two timing rounds on the stage's own extraction (setup -1.510 then -1.430 then -0.916 ns); 614 cells added and 25 removed; 0 router and antenna violations; left: axi_rdata selects kept east of the keepout and scan stitches onto SRAM pin nets (slew 1.05 ns at u_kernel_store.g_bank[2] A_BM[43])
onehunga_bf-discard-e14,onehunga_bf-discard,2026-12-23,abc2f02,route,-0.960,,,,1087,,,trial before the commit named on top r62 (stopped in the detailed route): as e13 with scan stitches kept off SRAM pin nets and the 40 new cells that drive start cells (the selects) placed beside their registers without the keepout; the first detailed route left 1779 violations at x 0 to 400 um and the second 1087; the selects go back east
onehunga_bf-r63,onehunga_bf,2026-12-23,e68d375,final,-0.203,-0.20,0.044,0,0,,,trial before the commit named: as r62 with hold buffers trimmed on paths that miss setup and the drivers of lane output paths sized to 0.17 ns of slack; setup -0.203 ns at u_coefficients.carry_q from high_q[26] on a leaf of the same gate left in place (3.738 ns against 3.290 ns)
onehunga_bf-r64,onehunga_bf,2026-12-23,e68d375,final,0.038,0.00,0.044,0,0,760386,38817,as r63 with every late leaf of a gate more than 0.05 ns past the band moved (leaves 20 to 23 of the u_coefficients gate to clknet_2_0_0__01512_) and eco1 equal to r58's; a third function round (eco3) before the shift round; shift hold +0.022 ns and setup +15.937 ns; own flat check: skew 0.592 ns at slow and 0.330 ns at fast; budget table without fault
onehunga_bf-discard-e15,onehunga_bf-discard,2026-12-23,abc2f02,route,-0.938,,0.044,,,,,trial before the commit named on top r63 (stopped in its second timing round): the stage's repair on estimates read -0.276 ns and its first extraction -2.310 ns with 30 limit violations; the first timing round took it to -0.938 ns and 2 limit violations; ripping violating nets from the third route call took 32 violations to 66 before they fell to 18
onehunga_bf-discard-e16,onehunga_bf-discard,2026-12-23,abc2f02,route,-2.855,,0.040,,,,,on top r64 (stopped in its first timing round): as e15 with estimates at twice the platform's wire resistance; repair on estimates read -0.304 ns and the first extraction -2.855 ns with 22 limit violations
onehunga_bf-discard-e17,onehunga_bf-discard,2026-12-23,1d2e76f,route,-2.036,,,,1690,,,trial before the commit named on top r64 (stopped): repair of the ECO's nets alone with a 300 um limit on their length; 263 buffers; -2.036 ns on estimates; 1690 router violations at the first route
onehunga_bf-discard-e18,onehunga_bf-discard,2026-12-23,1d2e76f,route,-7.446,,,,828,,,trial before the commit named on top r64 (stopped): a buffer beside the driver of each long net on a failing path (18 nets); -7.446 ns on estimates after repair
lane-r15,lane,2026-12-23,96223db,signoff,0.072,0.00,0.021,0,0,622484,32713,the lane's GDS written again with the same layout (the lane stages ran again on content-equal stamps; only the GDS's dates differ): full sign-off again on this build, SIGNOFF PASS (29 checks) with r15's figures, so that the top's levels check finds the GDS judged
onehunga_bf-r64,onehunga_bf,2026-12-23,e68d375,signoff,0.038,0.00,0.024,0,0,760386,38817,full sign-off after the lane's own run: SIGNOFF PASS (30 checks) recorded with --record; 216.1 mW; IR 0.175%; DRC and LVS clean; recovery +2.595 ns and removal +0.217 ns; own checks all pass (flat skew 0.592 ns at slow, budget table without fault, scan shift, four-state, flow gate, supply vias); own equivalence job of the final netlist PASS in 17 s
onehunga_bf-discard-e19,onehunga_bf-discard,2026-12-23,1d2e76f,route,-0.838,,0.013,,16,,,on top r64 (stopped in its second timing round): 492 cells from the edit list plus repair; 5 registers moved to their clock leaves; 8 reset leaf buffers for 36 registers; first route clean with no antenna fault; on the stage's own extraction setup -2.069 ns (28 limit violations) and -0.838 ns (2) after the first timing round; the second timing round's detailed route went 95 29 18 16 14 8 and with rip-up from the fifth call 16 and 49; stopped in the antenna round at 22
onehunga_bf-discard-e20,onehunga_bf-discard,2026-12-23,c122e14,route,-1.476,,0.019,,3,,,on top r64 (stopped in its first timing round): 54 base nets drive far new loads through taps beside their drivers; rip-up off; eight threads; repair on estimates +0.038 ns; first route 1093 then 12 then 0; first extraction -1.476 ns with 13 limit violations (counters; new cells spread over four channels and nets run round the SRAM rows)
onehunga_bf-discard-e20r,onehunga_bf-discard,2026-12-23,d003852,route,-1.888,,0.043,,632,,,trial of the second step on e20's routed database with start cells sized in place (3): extraction 1 -1.888 ns at axi_rresp[1]; the second round's route stuck at 632 violations; stopped
onehunga_bf-discard-e21,onehunga_bf-discard,2026-12-23,d003852,final,-0.254,-1.41,0.039,,0,768957,39441,on top r64: new cells kept to the channel of the registers they feed (467 control 25 loader); two steps; extraction -1.692 then -0.243 -0.260 -0.254 ns; eco_3 (o21ai_1) 1.48 ns into 0.116 pF; A_BM[43..45] of kernel g_bank[2] slew 0.78 ns; 649 cells added 25 removed 6 resized 0 moved; 887 nets rerouted; 0 router and 0 antenna violations
onehunga_bf-discard-e21t,onehunga_bf-discard,2026-12-23,d003852,final,-0.299,,0.032,,0,,,trial of the second step on e21's routed database by hand with one round and a buffer after each new gate without a larger size that takes over 0.8 ns (eco_3): extraction 1 -0.299 ns; 0 router violations
onehunga_bf-discard-e22,onehunga_bf-discard,2026-12-23,uncommitted,route,,,,,17,,,as e21t with three rounds through make; stopped in its first round at 17 router violations; e21 stays the ECO layout
onehunga_bf-r65,onehunga_bf,2026-12-23,97add1e,final,0.012,,0.044,0,0,,,first layout of the RTL with DISCARD_COUNT and the four release 1.3 repairs (TopMetal2-only SRAM grid; macro y halo 1.4 um); own flat check -0.027 ns at the ctl_phase port through the whole core reset tree
onehunga_bf-r66,onehunga_bf,2026-12-23,uncommitted,final,-0.395,,,0,0,,,trial: the ctl_phase mask's reset pins taken off the reset trees where the trees are built; placement moved and the own flat check read 1.377 ns of clock skew; rejected
onehunga_bf-r67,onehunga_bf,2026-12-23,25c7b95,final,0.047,0.00,0.044,0,0,770260,39625,as r65 with the mask's reset pins moved to the synchronizers' own nets in timing round eco1; own flat check setup +0.060 hold +0.047 ns; skew 0.471 ns at slow and 0.262 ns at fast; insertion 3.847 ns; flow gate FAIL: 12 SRAM VDD! pins (periphery band y 0 to 38.8 um) not joined to a source (PSM-9101)
onehunga_bf-r67,onehunga_bf,2026-12-23,25c7b95,signoff,0.047,0.00,0.030,0,0,770260,39625,full sign-off after the lane's own run: SIGNOFF PASS (30 checks) recorded with --record; 218.0 mW; synthesized 23129 cells; own checks pass but the flow gate (PSM-9101 above)
onehunga_bf-r68,onehunga_bf,2026-12-24,uncommitted,final,-3.714,-88.41,,0,56,781208,40515,trial (figures at the last timing round eco3): SRAM grid of TopMetal1 straps over every fifth supply pin column of each SRAM (seven pairs a half; Metal4 to TopMetal1 stacks of six rows) joined to TopMetal2; global route repair -1.183 ns (r67 -0.162) at u_beam_output.read_pointer_q; timing rounds -1.215 then -1.534 then -3.714 ns with hold buffers on long wires; eco2 routing stuck at 5 Metal5 shorts over kernel bank 2; final 56 router violations; rejected (and it joins only 14 of the 64 periphery VDD! pins of each SRAM)
onehunga_bf-r69,onehunga_bf,2026-12-24,uncommitted,final,0.010,0.00,-0.025,0,0,791316,40306,trial: TopMetal2 straps at a 68.9 um pitch (VSS at 43.15 um) so that a VDD strap crosses every SRAM periphery band; no PSM-9101; placement moved (place -0.400 ns) and the tree came 0.9 ns deeper (top registers 4.2 ns at slow); sign-off slack on it: hold -0.0257 ns at fast from axi_rst_n to u_ctl_reset.stage1_q (setup +0.0096 ns); own flat skew 0.347 ns; rejected
onehunga_bf-r70,onehunga_bf,2026-12-24,uncommitted,final,0.052,0.00,0.039,0,0,770398,39624,trial: r67's grid on the floorplan and VDD straps along the six unjoined SRAM periphery bands added when the grid is built again ahead of global routing; placement and tree equal to r67; no PSM-9101; own flat skew 0.772 ns from clkbuf_2_0_0 of tap 1 west (buf_4 into 0.34 pF of a rerouted net; 0.76 ns of slew)
onehunga_bf-r71,onehunga_bf,2026-12-24,uncommitted,final,0.070,0.00,0.033,0,0,769988,39591,trial: as r70 with clock buffers over 0.3 ns of load slew sized to buf_16 in the clock-gate rounds; flat skew 0.518 ns; own flat setup -0.027 ns at elem_ready (flow +0.070 ns)
onehunga_bf-r72,onehunga_bf,2026-12-24,d5c503a,final,0.056,0.00,0.041,0,0,770167,39615,as r71 with the drivers of output port paths sized to 0.12 ns of slack in the timing rounds; own checks all pass: flat setup +0.131 hold +0.035 ns; skew 0.518 ns at slow and 0.292 ns at fast; insertion 3.800 ns; no PSM-9101
