a4a4b1c05f9b83af2c7a2d607f3f8fab48c839c17c55dce55829cf32361d6dd4  build/layout/10_routed.def
018a42c838f156a45df91cdcc86f66029d2602e44257de7dc0220f22cb93f374  build/layout/10_routed.v
8cd28c37136f7847bd7894f6ec2cfbda3c37f0ae084dd96a831e875ec5b78010  build/layout/gingham_trk.gds
d6faa944b294534e6e5de811962537778138c4ccd9d43039762135527b12aa72  build/eco/gingham_trk_eco.def
3fd0672edf440059d73cb69b57b967de9316c3cac407f1e0d7b8e18729488bde  build/eco/gingham_trk_eco.v
d107aaffc4ba4c77faed943d3b8055cf61ccb2cb2dabe9839807964254e2db8f  build/eco/gingham_trk_eco.gds
