# Release 2.0's routed top and tile (run 056), which the ECO starts from; checked by sha256sum -c.
857f7b347ed02b25b15be7ba364c91fa8a5605036ff7000999e1200c3af3563d  build/mdet/eco.odb
6ec50edf7666cd6c7d4c05b80cb20be835a6200d244caa1e2652da38b8e32535  build/mdet/eco.def
3da456469a2dd199731d6923e71b758888582bdb608bec92f68166bc80133ae1  build/mdet/eco.v
71a2b8ea8d7c53822ee6b2abd5e416a6132a90b1fccdcab4ab66929051d2208e  build/mdet/parasitics/eco.spef
ef1d92d955a4931ffaeeab42d08844d9011d610cb0e2ac1f9b3a359f3f4079c7  build/mdet/final/mdet.gds
1fb958979d1c7cd2c1358f2d1d2a88e41e6fe7d26df08d37c93e8714c1fb6b93  build/mdet_tile/final/mdet_tile.gds
9da8160b240afbcf001e476faf0720947ef2877938afca4cb6cb462255212a37  build/mdet_tile/views/mdet_tile.lef
a50ebce892935c985df25b7acf61acafb2060ccca5e0927f1d5f0bfd3548b42b  build/mdet_tile/views/mdet_tile_SS.lib
6b31148ddcd65a9418f8bb97e96a545d3c99c00f05866f879b400caecaddb2c3  build/mdet_tile/views/mdet_tile_TT.lib
346894b73111c41fb5b5671bbf3263bf2ef83c1cff9368085a2da435a2e6e65f  build/mdet_tile/views/mdet_tile_FF.lib
e115b76cd5db1308ad596ad2b2b92c34c01fb11e42eeff6c654d27447da404d1  build/mdet_tile/eco.def
425c7f401e4c3ab5d042d3491c58e28d0ae70efa98a56e5fdf88d08d198cab19  build/mdet/synth/mdet.v
