run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-taps7,2026-12-25,40d27fc,synth,-0.879,-4.535,,,,293826,TAPS 7; 18257 logic cells; uncommitted RTL f861d1ec7abf
001-taps9,2026-12-25,40d27fc,synth,-0.594,-2.665,,,,333966,TAPS 9; 20998 logic cells; uncommitted RTL f861d1ec7abf
001-taps11,2026-12-25,40d27fc,synth,-0.871,-5.364,,,,375999,TAPS 11; 23926 logic cells; uncommitted RTL f861d1ec7abf
001-taps13,2026-12-25,40d27fc,synth,-1.119,-10.371,,,,417965,TAPS 13; 26856 logic cells; uncommitted RTL f861d1ec7abf
001-taps9,2026-12-25,40d27fc,place,1.338,0.000,-0.570,,,378894,die 1743.4 x 1092.4; north-east RAM below the keep-out
001-taps13,2026-12-25,40d27fc,place,1.254,0.000,-0.519,,,476950,die 1823.0 x 1141.6
001-taps13,2026-12-25,40d27fc,scan,1.242,0.000,-0.470,,,,8 chains; stitched netlist proved equal to the RTL
002,2026-12-25,de08d77,detail,1.314,0.000,-0.593,,,,clean checkout; 8 chains; stitched netlist equivalent
003,2026-12-25,de08d77,cts,0.663,0.000,0.100,,,510786,region gates at the root; 795 tree buffers 10-11 levels; RAM clock lead 0.51-0.59 ns; first settings 1588 buffers 21-28 levels
005,2026-12-25,de08d77,groute,0.761,0.000,0.104,0,,511962,Metal2-Metal5 adjustments 0.65/0.50/0.15/0.15
005,2026-12-25,de08d77,droute,0.708,0.000,-0.102,,0,512032,hold missed on extracted wires
005,2026-12-25,de08d77,eco,0.706,0.000,0.110,,0,513257,hold ECO; 1502 nets routed again
005,2026-12-25,de08d77,final,0.705,0.000,0.111,0,0,513257,sign-off slack and clocks pass; electrical fails port_buffers
006,2026-12-25,de08d77,final,0.699,0.000,0.085,0,0,511871,ports buffered in the tree stage; ten sign-off groups pass
007,2026-12-25,cc203fc,final,1.189,0.000,0.102,0,0,515520,tree skew bound 0.3: 1544 tree buffers; drc and lvs pass
007,2026-12-25,cc203fc,final,1.151,0.000,0.075,0,0,510053,tree skew bound 0: 677 tree buffers; twelve sign-off groups pass
008,2026-12-25,a6595df,signoff,0.686,0.000,0.061,0,0,514223,SIGNOFF PASS; idle 1.1%; one stream 28.7%; gating 99.7%
009,2026-12-25,d4c0623,signoff,0.686,0.000,0.061,0,0,514223,SIGNOFF PASS with the record check; same layout as run 008
010,2026-12-25,3e060a3,signoff,0.686,0.000,0.061,0,0,514223,SIGNOFF PASS with faults 10 of 10; power ratios at slow 1.2% and 28.7%; views scaled
011,2026-12-25,8b58a6c,signoff,0.686,0.000,0.061,0,0,514223,release 1.0: SIGNOFF PASS with the release bars and the record check
012,2026-12-26,e0814d7,signoff,1.528,0.000,0.088,0,0,516280,release 1.1 layout: SIGNOFF PASS with the record written; 240 spares; 1.6 nF decap; kit wire RC; scan_en timed in shift; idle 1.6%; one stream 29.7%; gating 99.2%
013,2026-12-26,89bdf5f,signoff,1.528,0.000,0.088,0,0,516280,release 1.1: SIGNOFF PASS with the release bars and the record check; hand-off SHA-256 equal over two builds
014,2026-12-26,1dfdce5,eco,1.544,0.000,0.096,,0,516280,release 1.2 change drawn on release 1.1's final database: 32 spares; 196 pins moved; 87 nets routed again; frozen table passes with the change's nets excepted
015,2026-12-26,6782e5f,signoff,1.531,0.000,0.088,0,0,516280,release 1.1 and 1.2: SIGNOFF PASS for both with the record written; no cell added removed moved or resized; 9 masks changed; faults 10 of 10 and 4 of 4
016,2026-12-26,9d7d3be,signoff,1.531,0.000,0.088,0,0,516280,release 1.2: SIGNOFF PASS for release 1.1 and 1.2 with the release bars and the record check; faults 10 of 10 and 4 of 4; hand-off SHA-256 equal over two builds
017,2026-12-26,1155bb5,signoff,0.126,0.000,0.070,0,0,526332,148.5 MHz grade trials: RAM clock trunk and capture clock delay give RAM leads of 1.06 to 1.16 ns; every path class meets 6.73 ns from the tree stage on; 30 groups passed; both planted faults failed to build; no record row yet
018,2026-12-26,f0cfef5,signoff,0.126,0.000,0.070,0,0,526332,release 1.1 1.2 and 1.3 (148.5 MHz grade): SIGNOFF PASS for all three with the record written; faults 2 of 2 on the grade; port register skew 434 ps; idle 1.8%; one stream 29.9%; gating 99.1%; IR 0.18%
019,2026-12-26,d2e9d57,signoff,0.126,0.000,0.070,0,0,526332,release 1.3: SIGNOFF PASS for releases 1.1 1.2 and 1.3 with the release bars and the record check; faults 10 of 10 and 4 of 4 and 2 of 2; hand-off SHA-256 equal over two builds; CI 555 s
020,2026-12-26,d824efc,signoff,0.979,0.000,0.071,0,0,518973,wide-line derivative trials: outline 4474 x 353 sites and rows from its own synthesis; decap 1.61 nF; RAM leads 0.63 to 0.97 ns; every path class meets 8.70 ns from the tree stage on; 31 groups passed and faults 4 of 4; no record row yet
021,2026-12-26,52ccb4f,signoff,0.979,0.000,0.071,0,0,518973,releases 1.1 1.2 1.3 and 1.4 (wide-line derivative): SIGNOFF PASS for all four with the record written; faults 10 of 10 and 4 of 4 and 2 of 2 and 4 of 4; derivative port register skew 267 ps; idle 1.8%; one stream 29.9%; gating 99.1%; IR 0.11%; 8941 s
022,2026-12-26,ac6c9a3,signoff,0.979,0.000,0.071,0,0,518973,release 1.4 (wide-line derivative): SIGNOFF PASS for releases 1.1 1.2 1.3 and 1.4 with the release bars and the record check; faults 10 of 10 and 4 of 4 and 2 of 2 and 4 of 4; derivative hand-off SHA-256 equal over three builds; CI 705 s; 3435 s
023,2026-12-26,9a1ecff,bench,,,,,,,wide-line derivative bench: stress cases on lines of 2560 and 4096 pixels (backpressure on both sinks with stalls across RAM word 512; resets; held starts of frame; wide random rounds); 5 new faults caught and 9 of 9 in sign-off; RAM schedule check on sizes with its failing case; coverage and mutants unchanged; release 1.4 record equal; 1540 s
024,2026-12-27,82bcd75,cts,0.720,0.000,0.100,0,,,low-power release trials: levers in the plan's order at the tree stage 33.69 -> 32.28 (tree) -> 31.09 (gates) -> 29.74 (priced synthesis) -> 23.19 mW (merged product stage); merged stage fits at 8.70 ns; glitch replay 1.95 vs 1.09 mW of logic glitches; tap driver fix
025,2026-12-27,40717fc,signoff,1.063,0.000,0.034,0,0,445920,release 1.5 (low-power): SIGNOFF PASS ossipee_low_power (31 passed) with the record written; standard-cell power 22.686 mW against 29.82 mW (release 1.2 33.134 mW); port register skew 189 ps; idle 2.9%; one stream 30.9%; gating 98.9%; IR 0.10%; faults 3 of 3; every project check passed; 1996 s
026,2026-12-27,1130825,signoff,1.063,0.000,0.034,0,0,445920,release 1.5 (low-power): SIGNOFF PASS ossipee_low_power (32 passed) with the release bars and the record check (19 of 19); faults 3 of 3; release 1.5 alone in the working checkout
027,2026-12-27,4f7d607,signoff,1.063,0.000,0.034,0,0,445920,releases 1.1 to 1.5: SIGNOFF PASS for all five with the record written from a clean clone; runs/signoff.csv unchanged; faults 10 of 10 and 4 of 4 and 2 of 2 and 9 of 9 and 3 of 3; every project check passed; release 1.5 hand-off equal to the working build's; 9220 s
028,2026-12-27,4f7d607,signoff,1.063,0.000,0.034,0,0,445920,release 1.5 (low-power): SIGNOFF PASS for releases 1.1 to 1.5 with the release bars the lock and the record check on a clean checkout of the release commit; faults 10 of 10 and 4 of 4 and 2 of 2 and 9 of 9 and 3 of 3; every project check passed; release 1.5 record written (23 files) and equal to the working build; 4531 s
029-levers,2026-12-27,560b665,cts,0.784,0.000,0.100,,,383116,release 1.6 (compact) levers at the tree stage: outline 410339 um2 and 23.11 mW; synthesis without buffer trees 406848 um2; RTL patch 389154 um2 and 20.19 mW; price of power 0.3 383116 um2 and 19.80 mW; die 1907103 um2 (91.6%)
029-floorplan,2026-12-27,560b665,groute,1.025,0.000,0.102,0,,1907103,release 1.6 floorplans: north-east RAM lowered one gap east overflowed (6 edges); north row lowered overflowed (39 edges); north-east RAM lowered at the core's east edge with routes aimed at 90% left no overflow and was kept
030,2026-12-27,08c7282,signoff,0.885,0.000,0.037,0,0,420857,release 1.6 (compact): SIGNOFF PASS ossipee_compact (31 passed) with the record written in the working checkout; goals 7 of 7 (die 1907103 um2 aspect 1.598 cell power 19.542 mW latency 11); faults 6 of 6; every project check passed; 1546 s
031,2026-12-27,5b30937,signoff,0.885,0.000,0.037,0,0,420857,releases 1.1 to 1.6: SIGNOFF PASS for all six with the record written from a clean clone; runs/signoff.csv unchanged; faults 10 of 10 and 4 of 4 and 2 of 2 and 9 of 9 and 3 of 3 and 6 of 6; every project check passed; sign-off three at a time after six at once ran out of memory; release 1.6 record written (23 files); 8582 s
032,2026-12-27,5b30937,signoff,0.885,0.000,0.037,0,0,420857,release 1.6 (compact): SIGNOFF PASS for releases 1.1 to 1.6 with the release bars the lock and the record check on a second clean clone of the release commit; faults 10 of 10 and 4 of 4 and 2 of 2 and 9 of 9 and 3 of 3 and 6 of 6; every project check passed; release 1.6 hand-off equal over three builds; 6373 s
