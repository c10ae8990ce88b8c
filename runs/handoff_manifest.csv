# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,36869650,1842b7a2b80a46c31d80702f9a8f9f9bc4cc94a536a52b85e1c40847f3e333c2,"cesme_stc layout of the final database, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206512,78bdde387d35536315cc16e62766bd5082e3e2b4bc82b29f7ff7973b8cc67589,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1517311,086ffbd0f78e3b1f074c80af74203d0f91a8620281a54c1561f862a3f26acbd1,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832406,267cb3f43be0d78bc402d1d5d92c986cce6d123c4bd46325bb74b8c69975e5c8,cesme_stc timing view at FF
cesme_stc_ff.spef,13252637,d487ccb37af094e5bb033dd41080964ebf7ba603aef54b5741ae99adad00a820,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ff_early.lib,832425,edf77a280a403b462e3c3e92f532d3f812d632a89e1cd7d8d8e1bed62d4a5719,"cesme_stc timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
cesme_stc_func.sdc,576556,2a0e44b2aef7560d2cddeb9e980e8e3b521500c5b2871f5320da55a3572ca732,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5105755,c437833045b76c942a25cf17963ef70e33f79667e7c5b4f7b99c8513040c38e3,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,576815,f47841adf8db38f1799ed9018fe72f1459297b1bb05b80c01bb195ec87196cf8,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833317,a3664133b1ca14c813de0fdba2d352623720ccdd9c3f023d14eda6434c0581d3,cesme_stc timing view at SS
cesme_stc_ss.spef,13252637,d487ccb37af094e5bb033dd41080964ebf7ba603aef54b5741ae99adad00a820,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ss_early.lib,833335,82596caf44b2c6fa1795903ad0cb7b91f4f04cca87046e9cf9ea775e8dfd1a83,"cesme_stc timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
flat/flat_classes_func_FF.rpt,37436,5905dd3490e9fcb5a389140c0e34f030cac4381132d2bb9caa40d441372cd9df,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,37643,0e232c4e12a79679419cfb2416b6add22b84d4f3f6902013dfe9d7789a684cea,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,68549,28b56cc16529b137ee4990ff46ea7a0100c0ddea06a909e9e8f8b34063bd4507,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,99755,f68168f70acff258bc5abcdf4519cc9f65a86cacbdc589ab0a6c25d1b42a9f31,"flat cluster setup and hold paths, func mode at SS"
stc_tile.gds,16003214,45b8c2a0313244463947fe79fd56c03790a70895d75bce18ed3730e6613ce596,"stc_tile layout of the final database, with filler, decap and tap cells and no metal fill"
stc_tile.lef,53275,3a073a1f5eff5390195723960e6b659d3869d95f0a8a5a6dab91055c997f4a02,"stc_tile abstract: signal and supply pins, obstructions on every layer it uses"
stc_tile.v,1506699,828fb56948795cf6ab6ad101a56090cff6d8a2de8ca5b4971719f61f5261a8fd,"stc_tile logical netlist, without physical cells or supply pins"
stc_tile_ff.lib,267120,bb0abaf4ee34646d8d5b9b6deb9c76639ec38188ca4a6ac36e833d82cba70c79,stc_tile timing view at FF
stc_tile_ff.spef,16390544,7b6e172c7bf17ad709a6978fb34b23a18ec1a7b86f0e99640b25648b99286737,"stc_tile parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ff_early.lib,267129,a798596953733ce1a5ad9b065ecc3507841052ecf14f5b5f9c8445f5e060f7c7,"stc_tile timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_func.sdc,130113,35fb1ab0edf71491bd9326bf08c4bcc19c7c8a27748efa5e814fee716cb89e3a,"stc_tile constraints of func mode, standalone"
stc_tile_lvs.v,2805758,4ced6f72ec0bec7770510eda661429838c522703229ca8fa271082da14f257a6,"stc_tile netlist for LVS, with supply pins and physical cells"
stc_tile_pin_plan.csv,23333,197a66c0d0bb43db52b2bef3d0138079cb4ccfaa021e91755dc6d1a1e06fb865,"stc_tile pin plan, one row per pin"
stc_tile_shift.sdc,130076,6ff636fe1246d6ac184777b5c30bcdaeb181991f69113594d2005a60989fb18d,"stc_tile constraints of shift mode, standalone"
stc_tile_ss.lib,267179,7231d9bf1eb4ca5290729dad32f7e3804c1d4c80d5206a763fdd6154b9e9c7f1,stc_tile timing view at SS
stc_tile_ss.spef,16390544,7b6e172c7bf17ad709a6978fb34b23a18ec1a7b86f0e99640b25648b99286737,"stc_tile parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
stc_tile_ss_early.lib,267188,2b4f7bc26f0183148ec2678859c01180dbaef439f22604325b3f7d4926b4ad22,"stc_tile timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
stc_tile_tt.lib,267198,e390b87ed838a7850351fbcaae72e4a5cf9e881f5b666bf067249119abe8dcbb,stc_tile timing view at TT
stc_tile_tt_early.lib,267205,15d2c271cdbf7e15c9f1d5c5c517246714848603f6e29a5d7cb7be686097b9d9,"stc_tile timing view at TT for the early analysis: earliest clock to output, input to output and clock insertion"
