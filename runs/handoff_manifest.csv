# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,36650048,1e51f48396e5a791e4b7eebccc616567686e07e579ad8a91591aae14aceace78,"cesme_stc layout of the final database, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206512,78bdde387d35536315cc16e62766bd5082e3e2b4bc82b29f7ff7973b8cc67589,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1499468,cf142499963ec1215e47ee3ada1ac5f7e33d6886bb8d9afb6c75b89b10782f1f,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832402,2451948cdfc7e8cf97e6bb6299154092c27cd4759b2aa3bd6caf8fc7acdf30b7,cesme_stc timing view at FF
cesme_stc_ff.spef,13348936,070ba13669025d7a29c09cd9010fb11f7407aa2396bfb7d09198e6388e943fc9,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ff_early.lib,832421,a432a81a6536e6a3a279c88f7d6b53b19e06f79f6d5bfbe2dd6bd0df0a189e9e,"cesme_stc timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
cesme_stc_func.sdc,586420,792453d6354bda27a4dcd8785d5478607fcd4beb7069f2c3c93871cc486b566a,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5085374,4176c39bfaa82af877f5d3e6348fb034fae8557dc41fdb4ef019aac573ef445e,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,544773,f7ae911a9fb01cbc915f4a473d111d66066b2e7e300c38709fc8fc61a4e1ce13,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833317,e6dab7435da1e91886c88967c9d053b1a9e9fad86048af8af134101af50527f5,cesme_stc timing view at SS
cesme_stc_ss.spef,13348936,070ba13669025d7a29c09cd9010fb11f7407aa2396bfb7d09198e6388e943fc9,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ss_early.lib,833334,5b188667a7b09f9337507c6929cf2fce10d26ca178c1e243087f4e3a41b71a5e,"cesme_stc timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
flat/flat_classes_func_FF.rpt,37516,8038bfb12470083c8611a724b747293f21d4fc0d4588dbf9a7abcaa08dbfca77,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,37716,a01fcfe3a482713a5e28f88230fd6680f317e832294fc92c516a6aa038acdab3,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,70899,1bc6b9581ba83966b013e4d952f8e950c831f7326f6ed78880946b48cc7d84e3,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,101336,1575ebee1bbdb6711baf9dc6080f413e01367df6bea5c4e5fe1c38d9c9ca18ef,"flat cluster setup and hold paths, func mode at SS"
stc_tile.gds,15872140,5f36af91e4fc067b6098fbf7ed41b557cb1b441503c5d91ae356af97391ffb9e,"stc_tile layout of the final database, with filler, decap and tap cells and no metal fill"
stc_tile.lef,53275,3a073a1f5eff5390195723960e6b659d3869d95f0a8a5a6dab91055c997f4a02,"stc_tile abstract: signal and supply pins, obstructions on every layer it uses"
stc_tile.v,1486143,ecee8457c75501140b19d5a72f668fbc9b8351876357443961abe77f6a170976,"stc_tile logical netlist, without physical cells or supply pins"
stc_tile_ff.lib,267129,c1153ad211db7cd03456ae4a7e4dee2503928c84d7e60726228f4c86d598e760,stc_tile timing view at FF
stc_tile_ff.spef,16275451,7ca21b7674a91ae43555c5ebfe60220b25f5bb2daa889299cee18541380ffad2,"stc_tile parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ff_early.lib,267138,6de041c7e61b27b9412ddc62e83b689d17ca252d974e58804efb727aa48cfe65,"stc_tile timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_func.sdc,130113,ae033eeb4258beb81e6874b99b483bce6a7785faca7d3af3af7bbd63a4546419,"stc_tile constraints of func mode, standalone"
stc_tile_lvs.v,2783755,0ce1092e379d3a51f28e128ef84ecf3c9298382b577f3fe74c2dd52f0f89bb30,"stc_tile netlist for LVS, with supply pins and physical cells"
stc_tile_pin_plan.csv,23333,197a66c0d0bb43db52b2bef3d0138079cb4ccfaa021e91755dc6d1a1e06fb865,"stc_tile pin plan, one row per pin"
stc_tile_shift.sdc,146197,c7012feb1ee2d49882e0b995013187bdf4f844d77ff32fc997b56d0a082a37dd,"stc_tile constraints of shift mode, standalone"
stc_tile_ss.lib,267176,0d661283632bb3ed511b1864a2b223c905a9611ab5fee6c6b3294c996f406260,stc_tile timing view at SS
stc_tile_ss.spef,16275451,7ca21b7674a91ae43555c5ebfe60220b25f5bb2daa889299cee18541380ffad2,"stc_tile parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ss_early.lib,267185,679b7f5abd35e73619b9f8305c96a496ba075704b109cc33920a09c981871987,"stc_tile timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_tt.lib,267206,c3873b515e8729650931865e03774bbd609c169ac4b5362c73c816d9e147e0d1,stc_tile timing view at TT
stc_tile_tt_early.lib,267213,36154d00982c9d08ceaf02f4d3c4a1cd7dc60875252766ffd335cf4b2f40c183,"stc_tile timing view at TT for the early analysis: earliest clock to output, input to output and clock insertion"
