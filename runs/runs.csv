run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial-taps7,2026-12-25,40d27fc,synth,-0.879,-4.535,,,,293826,TAPS 7; 18257 logic cells; uncommitted RTL f861d1ec7abf
trial-taps9,2026-12-25,40d27fc,synth,-0.594,-2.665,,,,333966,TAPS 9; 20998 logic cells; uncommitted RTL f861d1ec7abf
trial-taps11,2026-12-25,40d27fc,synth,-0.871,-5.364,,,,375999,TAPS 11; 23926 logic cells; uncommitted RTL f861d1ec7abf
trial-taps13,2026-12-25,40d27fc,synth,-1.119,-10.371,,,,417965,TAPS 13; 26856 logic cells; uncommitted RTL f861d1ec7abf
trial-taps9,2026-12-25,40d27fc,place,1.338,0.000,-0.570,,,378894,die 1743.4 x 1092.4; north-east RAM below the keep-out
trial-taps13,2026-12-25,40d27fc,place,1.254,0.000,-0.519,,,476950,die 1823.0 x 1141.6
trial-taps13,2026-12-25,40d27fc,scan,1.242,0.000,-0.470,,,,8 chains; stitched netlist proved equal to the RTL
002,2026-12-25,de08d77,detail,1.314,0.000,-0.593,,,,clean checkout; 8 chains; stitched netlist equivalent
