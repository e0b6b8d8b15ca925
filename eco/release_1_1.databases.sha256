f155c034877d142d2fc1558659efc06c8c613b4888b592f511ab0fc9ce4f1a44  build/eco_1_1/gingham_trk_1_1.def
69b981c1c1ebf4fffd45491179a1024b1f09ab7201f4e7da481c0704c7f4d2f8  build/eco_1_1/gingham_trk_1_1.v
d5511a54426df9a3d727d8cc8b079d5a9384850b54d500a2586935384d62ec72  build/eco_1_1/gingham_trk_1_1.gds
0e09b92e2ca662dac3514bb39650e04e75e03d52495e511b229f6055fc74d45d  build/synth_1_1/gingham_trk.v
