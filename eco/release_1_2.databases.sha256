cbd086b237c236d829433ed08831a6e6d968dcf2c04b659c9de72cd8c71aa593  build/layout_1_2/10_routed.def
51e654cb31ea86e9f457138fbd0f8bb68e47a6d674c0c471cf3f4a7994ce4e9f  build/layout_1_2/10_routed.v
63833b01aa015037d015232554d5cb9928b79ebd6e7c485e259243e246e6f9bd  build/layout_1_2/gingham_trk.gds
67f4010a91a9ecaad1d597f81e475c0b93dc2392eb21cc64f726a138c1f6b9c1  build/layout_1_2/synth/gingham_trk.v
