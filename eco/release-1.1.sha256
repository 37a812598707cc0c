# Release 1.1 record (release commit 89bdf5f), written by make release-record from the build of commit 2eaf81e
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
ff3428e6fece419f749a2d116295586789470856fbf6b34da55e7d18d8413815  build/final/ossipee.gds
4cf358e2bb7fc55f416157897c6ef8cea3201545b3032724d9c1b0751c55d5f3  build/final/ossipee.def
34836a20253a0732799370037e30ff9920a7014ae1cef0d13e393ebbcd5d7323  build/final/ossipee.odb
ff3428e6fece419f749a2d116295586789470856fbf6b34da55e7d18d8413815  build/handoff/ossipee.gds
01067383dc736a4b2b60a6ed2220a1a759a6377c92e45bc32dc0a2ec62e61edc  build/handoff/ossipee.lef
2936d8e11823e628f91be0804b92c5434ca1d0a046835bc87411a615be0d8592  build/handoff/ossipee.v
ceb2457cf713b7b1acfc2eb133c91cce83ac171bfdd8b007391fbb49caeef5a7  build/handoff/ossipee_chains.txt
76b4534e5d48641a6663c83d691a562b8f7762f09fb93a0f9da409b1b32293f6  build/handoff/ossipee_scan.def
5ecaf9511991a183a87ff620cb18865da9551008360b388f42077f113c37a244  build/handoff/ossipee_spares.txt
b8c01f43620b7c52842096d0cf4853bbb3371568841414caa2bfea6b2d808ab5  build/handoff/ossipee_func.sdc
bbfc8521c4b1ede25ea709b8153ffc3412fbb0002a029a89c68a86fef357d32e  build/handoff/ossipee_shift.sdc
162b304c83ca9a00cbbdd57c4ec3932e7f96e8b69ad39662dcf1a651b1b45c7d  build/handoff/ossipee_slow.lib
e337b6b69c4a7cb1de39c6ab7ceb1812d4148f4a33d7908b733d3a34af66825d  build/handoff/ossipee_slow.spef
3b60af10e8f8934c2018bfb969ecc52952b35e6446906eb4bc96f748fb056cb3  build/handoff/ossipee_typ.lib
0a1757c412205e4af1f69d8d44b75e3267130cb7e4ee3f0eb1bd8e5dcb06c280  build/handoff/ossipee_typ.spef
c3dfb9912669b678ec1b3a4ba2ec1cfb8159a306522c656a420eabaf42fb852f  build/handoff/ossipee_fast.lib
ff3e10ef8d8835475f541c0331271df12816f65e8530c66c67c6d6a5a9b32ca4  build/handoff/ossipee_fast.spef
a6f0d1c0beac3ec7f8ce11b0574a8c7afb4acd233d615be015718290c645e9d5  build/handoff/power/idle_typ.rpt
b0db66817358c97d61c88f141b4876b4e1db7b49cd37185a6cb7873893eeab3f  build/handoff/power/idle_slow.rpt
b8a1e4b86d013e0f9a601ed5f414b15fbe719cb856887a59360c4f0c6188d5cd  build/handoff/power/one_stream_typ.rpt
56394f78636a8492869876628eaf59258b4e00a9ac18c732ac31c18a54582699  build/handoff/power/one_stream_slow.rpt
169ef237dd2295a8c966f65a7925cefc087784af6fe7bdf41c427cac6b59194e  build/handoff/power/workload_typ.rpt
26a11c48799b10802ef11aff6319e835f0c8273bd2b55948e4464a87ec8fe394  build/handoff/power/workload_slow.rpt
