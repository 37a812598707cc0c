# Release 1.6 record (release commit 5b30937), written by make release-record from the build of commit 5b30937
# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root
2ec4bbb2cc7098467bfc41ef982f4045118c1b91ad74914050f512a33dd72ff6  build/compact/final/ossipee.gds
8259dcf80d8f583d9199d362ec2a490733d6fc2e7f886ebde5138eae598ec04b  build/compact/final/ossipee.def
f13e94fab63aa3815642fb69c051f32ab0ac69fe9f7d036705d473e9d0a0ddd3  build/compact/final/ossipee.odb
2ec4bbb2cc7098467bfc41ef982f4045118c1b91ad74914050f512a33dd72ff6  build/compact/handoff/ossipee.gds
f5604d88d6f233a2e7acddf2376e218a578115703b7014ba0f969acf46ae78ab  build/compact/handoff/ossipee.lef
602323bb788961ca744438a26a8f0352b1805b78b65372e06f891d826c834092  build/compact/handoff/ossipee.v
a907a43744f67656087f2e91bd276c484748183804a97d3efa1d72e67a49bc78  build/compact/handoff/ossipee_chains.txt
43ca293ce35805d7601b8930295ac91729ec814208e22b1da9b62172ad989a55  build/compact/handoff/ossipee_scan.def
c30b6a346eb806df14659102233f91a7416d4e2625324d2568e774f97822832b  build/compact/handoff/ossipee_spares.txt
3332b78ef54d0510b1f0c3696d4f676be8f22598d59c9661bc4a3cba168589fc  build/compact/handoff/ossipee_func.sdc
9fa71ab859b2c69b454dc0cadbf8007d9d425e67b1f91aaaf4404ef05a92b1e2  build/compact/handoff/ossipee_shift.sdc
967ccb06a31ccd7061364d00ac0ccd1f04e54342521197791a6196d4c9fdd4ba  build/compact/handoff/ossipee_slow.lib
09ad04dfef8bead86609db04d2618c9d637e4dd8ff79173b7905a8270c499f89  build/compact/handoff/ossipee_slow.spef
9a6becb1f9fb2c02a4ce7f82c228ab2c78be21221e2ca7436f633e3049bda82a  build/compact/handoff/ossipee_typ.lib
bad635b9700cabc09d225694fcfebf6754015011465616121074bee5eaac5cf3  build/compact/handoff/ossipee_typ.spef
03d40d04155ae3132c899ccaad0f8532ab4a06655e260039f3d498b99fd17bb8  build/compact/handoff/ossipee_fast.lib
f29861071edf6d6848c4363eab36a560339e88022322867ced153260fe03db9b  build/compact/handoff/ossipee_fast.spef
6680ad03559d90076c4fc79ee9ab3e72419c9b13877beac08c3d97ea7a387817  build/compact/handoff/power/idle_typ.rpt
97a962c15ca3f083975fd105fb91cab06a1ab0ba1a94170c1562446498177f89  build/compact/handoff/power/idle_slow.rpt
51e78b521b5401df3e4d23f91945199afeb149bddffc535a43b5a69062868547  build/compact/handoff/power/one_stream_typ.rpt
836558a1f4e998c2a9b1bd696fbf413f69460bc897a9d09ccb2906447edc00f1  build/compact/handoff/power/one_stream_slow.rpt
3f44bb6459c5d646e944282201c90ebf1bd6bdaf8757a6be2651a4b3ea329fd7  build/compact/handoff/power/workload_typ.rpt
128dcc6bcd4ea9f8c38b580042e5e0ccc4443acd41a336bb9f9282d17fffcf71  build/compact/handoff/power/workload_slow.rpt
