# Release 1.3 record (release commit d2e9d57), written by make release-record from the build of commit d2e9d57
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
298f75a0a27953749991b1985fcf5699fe4d14df4e7e0df7315001f7ce5cf33d  build/g148/final/ossipee.gds
eaa997435b421b8675bd930334070aeb554b15b31057be41168612c09ec0bad5  build/g148/final/ossipee.def
3f38729be91f1c159d2a9e02f41e48e5589a6ddcf86ef600e23b96fcdd663319  build/g148/final/ossipee.odb
298f75a0a27953749991b1985fcf5699fe4d14df4e7e0df7315001f7ce5cf33d  build/g148/handoff/ossipee.gds
c4d3f4c7c3e98e55f924eb72d2475a1d7758928270c9ad9079d92eb49d5f83b6  build/g148/handoff/ossipee.lef
a78924905e9e056827e0d74c7519a1b21ed6e8e21d5c0cb5c6a726eb0003a0ad  build/g148/handoff/ossipee.v
94ed719ee4c3334726b9e0a90b7fe3c2a5600882f07ef720b59b608577ad8548  build/g148/handoff/ossipee_chains.txt
146122c57fe22ca7b0a89fdfece4034b2ac3cc2d6e5b86c7d27c6851af49ec3f  build/g148/handoff/ossipee_scan.def
6bdde40b600f2bb7cc09aae6654d42ee96773db3c24db91c157aad3aa379c7bc  build/g148/handoff/ossipee_spares.txt
d626190d4b12b4760aafe8250928d08d3f1e077af5f900b2967e3052b004fb2c  build/g148/handoff/ossipee_func.sdc
43c4823a024116b043646b0751fe5fe781c73e3f496cd48609f1727ec68b83a8  build/g148/handoff/ossipee_shift.sdc
f671787ed1c9fac989ae51e6a3ff31eff8caedb657541307b009f82c75173b13  build/g148/handoff/ossipee_slow.lib
5062dc4e961d29acb00fb92b3216026c7fc28993b1163ce177a1c070686897ff  build/g148/handoff/ossipee_slow.spef
9fcbc71248ed590746ad606caa47d79a2142d29ac1435b7d104183ce4cdcaffd  build/g148/handoff/ossipee_typ.lib
69e0e5b7733924b8e71f914ccb7ac2418eb3aa0b3767ab9eed8ba744971b6fc3  build/g148/handoff/ossipee_typ.spef
1eac8411a4e4c66f97b15bccbd2810846380cd5c49c31d1403fbcd47e709f6f8  build/g148/handoff/ossipee_fast.lib
84657286c166f39a0db3bea48abcf11d3316eaadf20cc7568882a14b32b46445  build/g148/handoff/ossipee_fast.spef
85d6349dde915ad95790c16be301ab4e8056ee60d3f3d26d8f218f0fd19a32cd  build/g148/handoff/power/idle_typ.rpt
0137e774d4a755dd5b1f60506e1f757bcb18782e76577ef1be7de58529056c78  build/g148/handoff/power/idle_slow.rpt
c9d190ec95cd0a6ec60f834674824dfb8c2ea042ffc228392ed37f669d4ef803  build/g148/handoff/power/one_stream_typ.rpt
43b23f73287b4432a9fec9efd4042c8acceea49608c71257524ea7d174fbcfb4  build/g148/handoff/power/one_stream_slow.rpt
ae1a91416d1773f8e27f247e772f1d22080c8a478db68264fdc5367ca0e81bbc  build/g148/handoff/power/workload_typ.rpt
88950425e85d87f7e2a9397f193f44b8efe8c395f6f4e583f31f58f8b3af7e54  build/g148/handoff/power/workload_slow.rpt
