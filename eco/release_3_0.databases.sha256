c05d3fc2021c112ecde21ac8677947b159d882a8d811054198b7e57d359f4938  build/layout_3_0/10_routed.def
8462eed8133b69aceff2714553bfbc5dbcd2b8a171ed90a9be5a69df65549771  build/layout_3_0/10_routed.v
65cdc229f1e5296d10d2a617f9b98850bae87ae2c7b8dac2301ccd82ab0daad3  build/layout_3_0/gingham_trk.gds
f2c66c6e55ad285798e0c00ccba252e7b14b1e3b2bdf81813c114b637497066b  build/layout_3_0/synth/gingham_trk.v
