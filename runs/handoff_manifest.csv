# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,38137854,812a139828117ded226969f0f6a6d63db9ea84b15b05d88952b8845a3d6f1325,"cesme_stc layout as signed off, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206512,78bdde387d35536315cc16e62766bd5082e3e2b4bc82b29f7ff7973b8cc67589,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1752486,0aab5502434e12b0ac5ddce0397171688c9df77070f88443efb90bc08c71cbb4,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832284,c019697294399365224a45aff2aaac2ef938754e4b9279876a6bdd028dbd4769,cesme_stc timing view at FF
cesme_stc_ff.spef,15508932,ecd4075a69b2350cd7ccdbefc5f3b26e21f1170308e5908723842b8f34468640,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_func.sdc,579022,48bd5ac1b0eb19a2ecfeafec724b47b0e2a543327c3128245db6346c7393f751,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5501701,9b8fc684c9eda0f79c8c3b6dc6a3a20fb7f775e761e728ea0b724c8aa8e095dc,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,527497,284cd4114b56ca5c9498a5780ad9b295ec04aa41db80bc158fc6f8bf3772e7f8,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833195,a3636820c1fa887b2fdb1c4c3ba22995305b8be4b5dbbc71571d78af00b21acf,cesme_stc timing view at SS
cesme_stc_ss.spef,15508932,ecd4075a69b2350cd7ccdbefc5f3b26e21f1170308e5908723842b8f34468640,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
flat/flat_classes_func_FF.rpt,38119,77cc690aebf49caab1ceda7e55c18a388f117400554f557b154b2bb362a76df5,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,38015,e042fd374d33258b873e538923f5c9db565579c63cfb6f37150bed41718cde93,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,72864,3d5c1aa20addb9b7fe81e4b1656a8c5b91c7daf4074603a4094a635306320919,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,95614,fdea597d7e04c126b543bc82f883e4025de16a05179a049b4f59d27f83947e79,"flat cluster setup and hold paths, func mode at SS"
stc_tile.gds,15684886,1f634b2f718783d5c6f08053f9d14d4ded33ef6aeeeec106a850058d074ce409,"stc_tile layout as signed off, with filler, decap and tap cells and no metal fill"
stc_tile.lef,53275,3a073a1f5eff5390195723960e6b659d3869d95f0a8a5a6dab91055c997f4a02,"stc_tile abstract: signal and supply pins, obstructions on every layer it uses"
stc_tile.v,1484990,4d0d9cd7fbb7414293f42beda9b46f6ee7a14e861728d5cdadb10a18ff87c666,"stc_tile logical netlist, without physical cells or supply pins"
stc_tile_ff.lib,266957,09761c822f4afb615a5fdbf1458be96bd4ea02c8ad0b26f2af8edb6f17f8998b,stc_tile timing view at FF
stc_tile_ff.spef,16335067,5f70e364d827fb29a307972ce7af4145f6b97809325b4ecf0da61ac3bbf38362,"stc_tile parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_func.sdc,148203,796ee3529ba3c5b11ad834d513f2553444bbdea8db4e14029a1541e6814c66c6,"stc_tile constraints of func mode, standalone"
stc_tile_lvs.v,2767143,d2040c3b0757adfb54f209f5738d3713b9504564bd30203d7bd79a8b7d4e9e0d,"stc_tile netlist for LVS, with supply pins and physical cells"
stc_tile_pin_plan.csv,23333,197a66c0d0bb43db52b2bef3d0138079cb4ccfaa021e91755dc6d1a1e06fb865,"stc_tile pin plan, one row per pin"
stc_tile_shift.sdc,146197,4af2485e6dc344ceb811bbfb0c98c0cde1f82f6fb5ec8fc3d63dafd721f807fb,"stc_tile constraints of shift mode, standalone"
stc_tile_ss.lib,267142,cb40cad18a11a67fdd6f3253d80ebcdf2c8ff6a5987aad58d47faf79a0a12bfb,stc_tile timing view at SS
stc_tile_ss.spef,16335067,5f70e364d827fb29a307972ce7af4145f6b97809325b4ecf0da61ac3bbf38362,"stc_tile parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_tt.lib,267057,5d04a4e819b2565741b176b853c5f8470359f6a3bc89c188da2f9f352ea0e7e0,stc_tile timing view at TT
