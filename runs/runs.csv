run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
001-shakeout,9ca47fa,global placement,n/a,n/a,n/a,n/a,n/a,7084,9091
002-synthesis-4,5253f6e,synthesis,n/a,n/a,n/a,n/a,n/a,10506,25052
002-synthesis-8,5253f6e,synthesis,n/a,n/a,n/a,n/a,n/a,11104,30136
004-place,5253f6e,detailed placement,-62.1,-129.5,n/a,n/a,n/a,11772,30448
005-place,7d39db4,detailed placement,51.7,0,n/a,n/a,n/a,11607,28940
006-cts,7d39db4,clock tree,10.9,0,9.4,n/a,n/a,11921,33206
007-route,bd12122,GDS (base),2.4,0,-63.1 (shift) / 5.3 (func),0,0,11928,33299
007-eco,53dc7d4,GDS (eco),2.6,0,-13.9 (shift) / 10.1 (func),0,0,11962,33440
008-eco-trial,53dc7d4 + trial,GDS (trial eco),3.6,0,-56.0 (shift) / 5.1 (func),0,0,11961,33428
009-clean,b6e714b,GDS (eco),3.4,0,-1.2 (shift),0,0,n/a,33451
010-closure,4a18d0d + cc00cbf,GDS (eco),15.4,0,7.1 (shift) / 11.7 (func FF),0,0,n/a,32290
010-speed-script,1f2d6cf with ABC_AREA = 0,detailed placement,-22.6,-89.0,n/a,n/a,n/a,11225,n/a
011-release,173f9fa,GDS (eco),-12.7,-30.6,11.0 (shift) / 11.7 (func FF),0,0,n/a,32301
012-release,c542c0b,GDS (eco),12.8,0,11.7 (shift) / 11.7 (func FF),0,0,n/a,32301
013-clear,f550b70 + d3323ac,GDS (clear ECO on 012),15.0,0,12.0 (shift) / 12.0 (func FF),0,0,n/a,32474
014-clear-equiv,ff2fa84,GDS (clear ECO on 012 built again),15.0,0,12.0 (shift) / 12.0 (func FF),0,0,n/a,32474
015-xtalk-plan,3847fa4,analysis of 014's layout at the crosstalk bound,-230.4 (bound),-66028.6 (bound),-41.9 (bound FF),n/a,n/a,n/a,32474
016-xtalk-clock,014ee78,clock stage stopped in detailed routing (DRT-1231),n/a,n/a,n/a,0,8776 (iteration 2),n/a,32474
016-xtalk-round,ab515e1 + changes in 7a8ab21 (third run),round repaired; detailed routing stopped (DRT-1231),-159.9 (bound) / +15.35 (nominal) before routing,-10479.4 (bound),+5.0 (bound) / +13.87 (nominal) before routing,0,533 (iteration 2),n/a,33604
018-hash-first,036acf3,detailed routing stopped (first definition of the indices),n/a,n/a,n/a,0,n/a,n/a,33476
018-hash,deadffc + c07ab89 + c409645,timing ECO after two rounds (sign-off FAIL: slack and electrical),-16.1 (sign-off func SS),-29.8,+11.0 (sign-off FF),0,0,n/a,36633
018-hash-close,48dbd3e,closing round; SIGNOFF PASS fse-hash,+11.3 (sign-off func SS),0.00,+11.3 (sign-off FF),0,0,n/a,36976
019-release (first invocation),b6d9889,both flows at GDS; release 1.0's functional round written; rounds running at the landing,n/a,n/a,n/a,0,0 (5_2_route both releases),n/a,n/a
019-release (second invocation),a38e36d (stages of b6d9889),release run ended: 43 of 43 steps; SIGNOFF PASS fse fse-clear fse-hash (release 1.2 closing round),+11.1 (sign-off func SS),0.00,+11.3 (sign-off FF),0,0,n/a,36976
020-grid-vias,84706cb (flow stages of 5df4205),release 1.0 mended (eco_grid): SIGNOFF PASS fse and check-vias 0 missed; releases 1.1 and 1.2 rounds not finished,+12.8 (sign-off func SS; release 1.0),0.00,+11.7 (sign-off FF; release 1.0),0,0 (release 1.0 routing and ECO rounds),n/a,32301
020-grid-vias (releases 1.1 and 1.2),95d3315 (stages of run 020),releases 1.1 and 1.2 mended (clear_grid; closure_grid): SIGNOFF PASS fse-clear fse-hash and check-vias 0 missed; runs/signoff.csv unchanged,+15.0 (sign-off func SS; release 1.1) / +11.1 (release 1.2),0.00,+12.0 (sign-off FF; release 1.1) / +11.3 (release 1.2),0,0 (release 1.1 rounds; release 1.2 closing round),n/a,32474 / 36976
021-release-run (first invocation),95d3315,release run of the mended layouts from an empty build folder: release 1.0 routed and in its functional ECO round and release 1.2 finishing detailed routing at 07:07 UTC; not ended; databases so far identical to run 020's,n/a,n/a,n/a,0,0 (release 1.0 routing),n/a,n/a
021-release-run,95d3315 and 9c1bb7a (documents only between),release run of the mended layouts from an empty build folder in two invocations: 46 of 46 steps pass; SIGNOFF PASS fse fse-clear fse-hash; check-vias 0 missed; databases identical to run 020s,+12.8 / +15.0 / +11.1 (sign-off func SS; releases 1.0 / 1.1 / 1.2),0.00,+11.7 / +12.0 / +11.3 (sign-off FF; releases 1.0 / 1.1 / 1.2),0,0 (routing and every ECO round),n/a,32301 / 32474 / 36976
