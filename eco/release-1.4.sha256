# Release 1.4 record (release commit ac6c9a3), written by make release-record from the build of commit ac6c9a3
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
6a1b11d12d912ea98fcf62d2c45fa75b3c14fc99d58c994bf8b5b086d7fbf5e1  build/wide/final/ossipee.gds
1301f09d5144e26b7aeaa4098cb77e3b01c0a1aa138a008a8b75cfdd4f58601c  build/wide/final/ossipee.def
bc324ed39cec2ce15a7ec86e36f0b7bbd7fe45b33d8c12d2fa185a2f4f1387fe  build/wide/final/ossipee.odb
6a1b11d12d912ea98fcf62d2c45fa75b3c14fc99d58c994bf8b5b086d7fbf5e1  build/wide/handoff/ossipee.gds
1ab61cc1c1d356332666031f63b7b3a5545f9c90d2531609ee980a86e2a2cf3f  build/wide/handoff/ossipee.lef
ee639ef5ff2eeb0b85c621923e034a770dbe04f767c4af79845462fa986f5f4e  build/wide/handoff/ossipee.v
c6e5879e346bd9f458f4a23fb18d9223b709b42ef01325e74a19c4a859e8c7a3  build/wide/handoff/ossipee_chains.txt
da492c29d752baca912fa033582ce58d77d1f6af307afc31892ffcb40101634c  build/wide/handoff/ossipee_scan.def
01b618933fb2ef8d4e17a47a3ed3e5eaf314a3765a8a36084bdac86af36826c5  build/wide/handoff/ossipee_spares.txt
939814b64c144d03cf711991def82036957c1c6fb328ccc235d62f38484e1186  build/wide/handoff/ossipee_func.sdc
ef0a1afc8d87ce1ea68d5274941de075948ca2cfb710c9ec0c1897ffc5772526  build/wide/handoff/ossipee_shift.sdc
3efd1393369ded684ec6bc99967e5b433ca7f805fed4ec5330b53b0f962bdff5  build/wide/handoff/ossipee_slow.lib
ef297046c3e3fc2f138da27c4029c24a50f15a7ddaf3f81a6b353999c337b9b8  build/wide/handoff/ossipee_slow.spef
1dc392fdc0f54b1669f4646e07a9e343cae76b0170abd178b6e6b79865addc43  build/wide/handoff/ossipee_typ.lib
c9f924666cb9a09ba4c98a5154a127c2cd10c73d9c037352fde8ea97ddf1f25e  build/wide/handoff/ossipee_typ.spef
0d1b3f80433cb96e06af5289912f0018031eade0e70f306d2ad2004071428fec  build/wide/handoff/ossipee_fast.lib
840113fd268bbe19312e8b6567e23664a9be421acf3c7638ba55755d907e1cff  build/wide/handoff/ossipee_fast.spef
f6626a05d305548abfa70aec619663848bb03e4ecba77954457a846ddf754e67  build/wide/handoff/power/idle_typ.rpt
4164f15012725d5a1576370f6eab3155d12a4d73e89f34b208678564f9fbefdb  build/wide/handoff/power/idle_slow.rpt
652aebc8a146536901715c1b654a705c6db08676646e3284df42d4c747afeb5e  build/wide/handoff/power/one_stream_typ.rpt
6491a142e3e8c346d72f5f29f265a5fc613e92549624104002fa3a45cac05ee9  build/wide/handoff/power/one_stream_slow.rpt
9b90feaa88395ad776580717c734874b87147213e797d983a5ae35ab4219d95f  build/wide/handoff/power/workload_typ.rpt
50170df5b437303d524ccae2078eecbaaa8c93e66ef2e41649d5907040d3d044  build/wide/handoff/power/workload_slow.rpt
