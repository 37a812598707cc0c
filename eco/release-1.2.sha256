# Release 1.2 record (release commit 9d7d3be), written by make release-record from the build of commit 9d7d3be
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
16176b4efb6f1296e93978910ca91c86f3932c5f59f7dfe9be0a0cdd7df8d4bc  build/eco1/final/ossipee.gds
1dd5f5d1d4463c4e09e364c7562332816e68f06cece5cc339df5033ff6bd7ac8  build/eco1/final/ossipee.def
92f3cf288fd532110b387196978e9da3084c1f1b43e968494e973fbf18f39c7f  build/eco1/final/ossipee.odb
16176b4efb6f1296e93978910ca91c86f3932c5f59f7dfe9be0a0cdd7df8d4bc  build/eco1/handoff/ossipee.gds
01067383dc736a4b2b60a6ed2220a1a759a6377c92e45bc32dc0a2ec62e61edc  build/eco1/handoff/ossipee.lef
23fbab56e37fa6ca63b88e4dd94f48a8fd666e7ea9f18ff576c3fafe8571d584  build/eco1/handoff/ossipee.v
ceb2457cf713b7b1acfc2eb133c91cce83ac171bfdd8b007391fbb49caeef5a7  build/eco1/handoff/ossipee_chains.txt
c29eb83f2c70883fa02c058b0718346c615e82777970dce97c63145e50f8e4e9  build/eco1/handoff/ossipee_scan.def
20b6eb410f167bb0c65560689d6244a0788441e360f9bcee9a816fd9616fed13  build/eco1/handoff/ossipee_spares.txt
b8c01f43620b7c52842096d0cf4853bbb3371568841414caa2bfea6b2d808ab5  build/eco1/handoff/ossipee_func.sdc
bbfc8521c4b1ede25ea709b8153ffc3412fbb0002a029a89c68a86fef357d32e  build/eco1/handoff/ossipee_shift.sdc
cd33dee0c68d9cb19bf4a2d5b53e6e7a6555cd8275350f8215bc8e69c667b13e  build/eco1/handoff/ossipee_slow.lib
105c23117f7ed3bed811d439e87a162fa2961aa85915eb8fd914fc0cc9a3d2f9  build/eco1/handoff/ossipee_slow.spef
1630696c5c420b6c3f7818b284092d46a05058a5065607d8110612b47f314343  build/eco1/handoff/ossipee_typ.lib
a80dc75110a8d9b5dfefff994d83a3c6438f3790788676bac85d3a23e5f266da  build/eco1/handoff/ossipee_typ.spef
2b50087d69d431e175a5047051db6bbf8a584280c6cdd9ffb4721319fe991a61  build/eco1/handoff/ossipee_fast.lib
9ddbca679c18917e0c5c0a98b2f5987a06306896b49dad33c50ac1de19dbb808  build/eco1/handoff/ossipee_fast.spef
6943f5dff2f3d386f4d3dd3bc4f3c23728ae5174a1d3942a68f82912b2cd60cc  build/eco1/handoff/power/idle_typ.rpt
058699d0450088a76612aca83d829337e81c091aab87b24c691787cea604a31d  build/eco1/handoff/power/idle_slow.rpt
df0a796a61011af73d6f29be4c6d48a04e576d745298671d190250c70cc9f5e4  build/eco1/handoff/power/one_stream_typ.rpt
f77992bdc3c57917d4d73f71a9644eedc91fde0d515f2dd40b9dec141d4e9131  build/eco1/handoff/power/one_stream_slow.rpt
b332e5d8281e28d5a67b5da51ee2689ca4f1e523f399396dbeaa8dda986fc89b  build/eco1/handoff/power/workload_typ.rpt
192b2d8cdd3f3907f64394b0165f6560be8748c4be541de686c0191dbc7e4d58  build/eco1/handoff/power/workload_slow.rpt
6fed1d25fa8d333e5d6644fbc056be99826ec00f664afafa1a32935b349d1427  build/eco1/handoff/ossipee_masks.txt
f682c5f5ec261496ec4a4266dc73cfb6130ba9fe6af7fd6f5cecb956d97e37c8  build/eco1/handoff/ossipee_eco_changes.txt
