# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,38189158,cdd5c0353d6d56e524efa8cb5066fd887f18e55c7c1ef372292852d8fc3b17d3,"cesme_stc layout as signed off, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206512,78bdde387d35536315cc16e62766bd5082e3e2b4bc82b29f7ff7973b8cc67589,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1754878,3787f02fa976b5d8d9e87dccbc5038172eafe82adcc1c08e73aabed68b9362df,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832189,aa3ba65f8e180d09c9c61d4fb56086e8fafff7362a65c3d80658efc69b82fb9e,cesme_stc timing view at FF
cesme_stc_ff.spef,15891290,1a4936bdffb72e0813c4e47fcb0c10c246bcbe50d2fda516cd96644f8783f6ba,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_func.sdc,532168,bb90ea676c712ccf348fe61f25f79b0a06efa11cfc4f10064664e0a9a57250bd,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5440258,35c6a50568867980e3eee3713cbeeccc622429b39c3bc840b997eda32f89e19d,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,525029,9802f57c65973661ac85e1b29b16c955f3b3cf6126b7adf5f3667e75d0ef74bd,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833105,5bdba5817c5dcdfc3daf258322bbed7082e7a9bf96d695fbfa528a9fe1852eaf,cesme_stc timing view at SS
cesme_stc_ss.spef,15891290,1a4936bdffb72e0813c4e47fcb0c10c246bcbe50d2fda516cd96644f8783f6ba,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
flat/flat_classes_func_FF.rpt,38128,070ce29860f5639b63ad1696216a034afa013a754ad6190a0cfb720050459a60,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,38020,998c21d35a4a06880b68f94a85e40605643d471fda7377e74e48be48dcbc5df7,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,71547,9176f676912e49c64f396075254349cfad5c55af594c99ceddd188ee7dae2d42,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,98684,8fc0c22a2083f908df24e65174dd276b44ca8d8389331f6e06cab1dc29a001c6,"flat cluster setup and hold paths, func mode at SS"
stc_tile.gds,15684886,33a24ba1dfe5b8ddda89cb75392e830db8810e88b18b74ec91fc756b08f5ab9d,"stc_tile layout as signed off, with filler, decap and tap cells and no metal fill"
stc_tile.lef,53275,3a073a1f5eff5390195723960e6b659d3869d95f0a8a5a6dab91055c997f4a02,"stc_tile abstract: signal and supply pins, obstructions on every layer it uses"
stc_tile.v,1484990,4d0d9cd7fbb7414293f42beda9b46f6ee7a14e861728d5cdadb10a18ff87c666,"stc_tile logical netlist, without physical cells or supply pins"
stc_tile_ff.lib,266957,46d10484c0702331d21bfa754729baf4b977ddbb7fe2121e1730119a12f73bb2,stc_tile timing view at FF
stc_tile_ff.spef,16335069,eb872e390b498a1c1d0066598926132e9db1bd20c451075d005e335fd78df75e,"stc_tile parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_func.sdc,148203,796ee3529ba3c5b11ad834d513f2553444bbdea8db4e14029a1541e6814c66c6,"stc_tile constraints of func mode, standalone"
stc_tile_lvs.v,2767143,d2040c3b0757adfb54f209f5738d3713b9504564bd30203d7bd79a8b7d4e9e0d,"stc_tile netlist for LVS, with supply pins and physical cells"
stc_tile_pin_plan.csv,23333,197a66c0d0bb43db52b2bef3d0138079cb4ccfaa021e91755dc6d1a1e06fb865,"stc_tile pin plan, one row per pin"
stc_tile_shift.sdc,146197,4af2485e6dc344ceb811bbfb0c98c0cde1f82f6fb5ec8fc3d63dafd721f807fb,"stc_tile constraints of shift mode, standalone"
stc_tile_ss.lib,267142,d7c457768e1af93090f8f66002204f49112081529f6893713032e447d018f7e5,stc_tile timing view at SS
stc_tile_ss.spef,16335069,eb872e390b498a1c1d0066598926132e9db1bd20c451075d005e335fd78df75e,"stc_tile parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_tt.lib,267057,c14551fe7430fe06d8ddf8234f424d38a35c0896618d789f651e60e2fdb7bfd4,stc_tile timing view at TT
