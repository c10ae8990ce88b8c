# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,37203240,702af4a1cf07f489b735db4df3a122a786052f8228260b10d6fd6b6f8e5c7a30,"cesme_stc layout of the final database, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206512,78bdde387d35536315cc16e62766bd5082e3e2b4bc82b29f7ff7973b8cc67589,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1577391,46d3b332210c3689bb80b6479f112bff7aa97a93104f8a17000532789135ee0a,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832401,c1f5db0149d6f7191ea27a2849c7aad42375cd914e1427845a8e2eacd5ef709c,cesme_stc timing view at FF
cesme_stc_ff.spef,14005150,cffc1b5464b8cf240563a02349fac280ca069765fb59c37bbe6c8a56ed6b524f,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ff_early.lib,832420,5fc2f4f9f5b9e47b4bba7c51394c2834e07c5d6d1a44812413a1a0f0afcb942f,"cesme_stc timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
cesme_stc_func.sdc,579022,2073374ef9bbd1e43f505a63872c382295d9b15f3d9ac3d41a486062a7f610dc,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5264636,3c44f4ee2b4a4059de643df61e1731aa7695a7e5f0e18e6bbf4bd2ff12163d04,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,527497,91e63398adcbe6813c22bca41ec9dc0a18390b0d70d07c851d401ebd8358497e,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833317,732b5ddf9852cf45ef78c9c2217cae9f849a78d33e102bc9ae7406a6574b94d1,cesme_stc timing view at SS
cesme_stc_ss.spef,14005150,cffc1b5464b8cf240563a02349fac280ca069765fb59c37bbe6c8a56ed6b524f,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ss_early.lib,833333,9e931a7888270ccb83bb67a5161ca67278c603bda7d7c84a2398e5889ae00bf3,"cesme_stc timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
flat/flat_classes_func_FF.rpt,37728,f212e685dc423aac48c90494d118f6baeb9803381a1b08ead5c4dc042ce3c8b2,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,37392,a22c94fdf46a9f6f53423f8fa677169ad7af3de91632a329c9acb72cf09df21c,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,70438,7935ab45265a97240b1a3e785c1a88819298398fe8d3b90b4b41c3bb9826762e,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,97113,69826ba70882cb3883806eae42e04bbb872ccea73a09bef2817bc1780d11801d,"flat cluster setup and hold paths, func mode at SS"
stc_tile.gds,15872056,67ab717e18a51eae00790c9c1f0ac737f8804f0a1d5da8af6008d7a31bf9d199,"stc_tile layout of the final database, with filler, decap and tap cells and no metal fill"
stc_tile.lef,53275,3a073a1f5eff5390195723960e6b659d3869d95f0a8a5a6dab91055c997f4a02,"stc_tile abstract: signal and supply pins, obstructions on every layer it uses"
stc_tile.v,1486224,1a37a80f6ce2b6e3aa106c61a75769a30ce5f196f7be366fd5cace7c4608dd68,"stc_tile logical netlist, without physical cells or supply pins"
stc_tile_ff.lib,267139,c209ec1f7672c1a03e45cf1a3bfa9ae1986a4e2bf1027dd8d639044cd1a47082,stc_tile timing view at FF
stc_tile_ff.spef,16275761,98c8adb2306ff064ed09cf6694395eb31e68743ccd6ac57e558d76d56fbe8013,"stc_tile parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ff_early.lib,267148,17c011bba87fc779017a7b872617e0300ebdfa99c7a0bc8a58de2b35a979c7e2,"stc_tile timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_func.sdc,130113,ae033eeb4258beb81e6874b99b483bce6a7785faca7d3af3af7bbd63a4546419,"stc_tile constraints of func mode, standalone"
stc_tile_lvs.v,2783836,065a749379cc8f24e101107597e2ff4c70ec0d679c2b99c926b29136abf4ebf0,"stc_tile netlist for LVS, with supply pins and physical cells"
stc_tile_pin_plan.csv,23333,197a66c0d0bb43db52b2bef3d0138079cb4ccfaa021e91755dc6d1a1e06fb865,"stc_tile pin plan, one row per pin"
stc_tile_shift.sdc,146197,c7012feb1ee2d49882e0b995013187bdf4f844d77ff32fc997b56d0a082a37dd,"stc_tile constraints of shift mode, standalone"
stc_tile_ss.lib,267175,89890b609d18c0357b44c96e01e976d049e773ab5449cabf9b65e456be1fc470,stc_tile timing view at SS
stc_tile_ss.spef,16275761,98c8adb2306ff064ed09cf6694395eb31e68743ccd6ac57e558d76d56fbe8013,"stc_tile parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ss_early.lib,267184,7388658f5339c48bda2a7caf7d1a442e7298bcf01d819f727ed40d07f1b6e37d,"stc_tile timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_tt.lib,267219,913de8ecd6d4eb98fd4f32d421b28c45a23ef4bdc967b51125d2b71e700cbb07,stc_tile timing view at TT
stc_tile_tt_early.lib,267226,b4d70dab41f0e5fd4cf7d68c43d229dfcab23e80d097d4addfe278c1f6dcde00,"stc_tile timing view at TT for the early analysis: earliest clock to output, input to output and clock insertion"
