# Release 1.5 record (release commit 4f7d607), written by make release-record from the build of commit 4f7d607
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
3d4d2b5b66c6ca00c1d267269a8357ea235bbf3819bbb7c17e6fb02bbc7411f2  build/low_power/final/ossipee.gds
7639d0ff1646f6e9cc0aa7f2f71d82351250d74e1dc32bd0b0242f858d07e6b3  build/low_power/final/ossipee.def
d708d390c4ec607bb0100ac2798a08444fa3f158ba22ef79c3bc9d682c30e717  build/low_power/final/ossipee.odb
3d4d2b5b66c6ca00c1d267269a8357ea235bbf3819bbb7c17e6fb02bbc7411f2  build/low_power/handoff/ossipee.gds
fb9c256f1799b0c1efae126657be5d243e95de02556923be7d3c763e0dfe7c2a  build/low_power/handoff/ossipee.lef
ca560eb88f35548d8537579fa772d810bc44c839b71a095a86fd6806092fa1db  build/low_power/handoff/ossipee.v
d28864b88cdd7243f8d512b30c48c46488a2c3b64c4e5a470227a03aa6960d62  build/low_power/handoff/ossipee_chains.txt
ed2b635a6d1c7117d824d65afcbdd783adbfeb4a125611fb045b82f5f6e2cb26  build/low_power/handoff/ossipee_scan.def
70b56e2f297a27dd8af6fa008dabcb842ba3b62a4e788f12ca7adcd15e514f7f  build/low_power/handoff/ossipee_spares.txt
b972dd467de3f6478c5885528ceedf40061a1dbac4db34d21f6161dd6bb60194  build/low_power/handoff/ossipee_func.sdc
7d19d25b5ca8ea41376a00fc612e03f2dd81b1b9725aec4307f147ea7f360695  build/low_power/handoff/ossipee_shift.sdc
f93031c9fc90e22b247fed41535d1d775db4680ec3cd83aeda3ad39dea481d0e  build/low_power/handoff/ossipee_slow.lib
0e7f5a61c0ed0e0654a9007c72bb5d6b420de98b8354cc5768150f1ea31e1a56  build/low_power/handoff/ossipee_slow.spef
ed124fcf3cfcb89de22c9d613003a8ca50e275714e811f9e2353147e59afda56  build/low_power/handoff/ossipee_typ.lib
7b8be3409ce0e7fe47e32ddc2039ad6db084c62144882f258383b6c5c82f319c  build/low_power/handoff/ossipee_typ.spef
70fb6775a0c8b058d06dd5df4d7f98f175fe7e48d9a4b41d3ccd8231e7dffcee  build/low_power/handoff/ossipee_fast.lib
60d45596bcf2c5b56a2c6e587bfcb18c29e785955b43ae6a96ea3facb25ee016  build/low_power/handoff/ossipee_fast.spef
f251f8ac97f20a2de52cf530b28f3ca66a58ec56861fefdf09523c04e2f86b0f  build/low_power/handoff/power/idle_typ.rpt
263f835761551634a12177668fc55f3a85a8cac4809d38ece1184fd96afaf22f  build/low_power/handoff/power/idle_slow.rpt
b925cf05dc88639c2532646e0d24f40e6e023e834f9ff0f7449fa8504532ec0e  build/low_power/handoff/power/one_stream_typ.rpt
d651ae132baf3fe4fce6fe14e368d538985216f23a50132e58ec64ed32dd3b69  build/low_power/handoff/power/one_stream_slow.rpt
56dcf31f8ca1c431b83e7f5c93134ca395dfbfbcda78645d2662d9ab547ae6ae  build/low_power/handoff/power/workload_typ.rpt
de6aba5f3ead1636c89017e09891803b8536699232e6200f7c584121edd1bdae  build/low_power/handoff/power/workload_slow.rpt
