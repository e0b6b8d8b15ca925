bbb840c31fac808f9df803ed1934af5dc5a1cfbe9e877218053006878c2bae5f  build/layout_2_0/10_routed.def
d588dca427cb5cbe94da2918d1d1e540f8399338ac33dbd18319ffd8ffbb642c  build/layout_2_0/10_routed.v
4d1ecba618e5be65336f80691d8e84b7bab49a8f7876cf1769c6b5b3f93d5f62  build/layout_2_0/gingham_trk.gds
c88d3e9a8c8f8e39becaacd4b8fc8e1bf722aaa12ef8a3e250494669066b42db  build/layout_2_0/synth/gingham_trk.v
