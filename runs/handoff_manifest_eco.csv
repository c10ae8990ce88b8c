# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)
file,bytes,sha256,content
cesme_stc.gds,36912124,0b5578dbb05524ddff1c57daff41928a400b6ecc0da9bb4470f2d61facd9b2b4,"cesme_stc layout of the final database, with filler, decap and tap cells and no metal fill"
cesme_stc.lef,206506,adb73cd294446e04f4d8c65f7398be00da65db41dd3f05c768046884ef3b9da2,"cesme_stc abstract: signal and supply pins, obstructions on every layer it uses"
cesme_stc.v,1517868,7e935aaee025766fe4a38ac6e09a2e3e18a4531f631f8d4dc22887ce6fa6cd7a,"cesme_stc logical netlist, without physical cells or supply pins"
cesme_stc_ff.lib,832414,12ecc9a91c08f5501f8d84f66f21eff15146a335eefea0f3a8872e5463ca59ff,cesme_stc timing view at FF
cesme_stc_ff.spef,13317316,2e5f9c1d29cbd91e42aa332f5b7fcbccaedaa5e781149c38cb67b3bc42c2ed5f,"cesme_stc parasitics for FF. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ff_early.lib,832425,0f642ed83f8124d41b1938ee025df45f8c01ce86fc5664c9311858dc3b1fec39,"cesme_stc timing view at FF for the early analysis: earliest clock to output, input to output and clock insertion"
cesme_stc_func.sdc,579016,f40b3b3a640dc374dfc1aa10bf904b3d0265d4ecfb7d3709865de8841c55fc79,"cesme_stc constraints of func mode, standalone"
cesme_stc_lvs.v,5106312,19b75221ddf7362ba4170b002ac705b0a904b61004af078084157b4d50c75fdc,"cesme_stc netlist for LVS, with supply pins and physical cells"
cesme_stc_shift.sdc,579277,616b0f8f51a55bfd1b2d850ead3de25865c9ec75da8052708f4b24a416c733f6,"cesme_stc constraints of shift mode, standalone"
cesme_stc_ss.lib,833325,9f81178fea7d26ecc7454e99c7b822146d5b399e8783877107117f0a6f0b861f,cesme_stc timing view at SS
cesme_stc_ss.spef,13317316,2e5f9c1d29cbd91e42aa332f5b7fcbccaedaa5e781149c38cb67b3bc42c2ed5f,"cesme_stc parasitics for SS. The kit has one set of extraction rules, so one extraction serves SS and FF, and the two files hold the same data"
cesme_stc_ss_early.lib,833335,94ef7725f4fbcaa966a9312390f614fdc6d8db6ac390d20129f15415c4e599a2,"cesme_stc timing view at SS for the early analysis: earliest clock to output, input to output and clock insertion"
flat/flat_classes_func_FF.rpt,37473,4aa2358057126465c2e7d1ba35947695013a0ba7ce411a3ae47782fd70b826f9,"flat cluster timing by class of path, func mode at FF"
flat/flat_classes_func_SS.rpt,37573,3aeb06998836ad07479ae2fe09a383a145cc3424da3b76f3719f664228b56b0d,"flat cluster timing by class of path, func mode at SS"
flat/flat_timing_func_FF.rpt,68608,c5771eb1eb86d82f1298bb5a5aee22558c64dced7e53e5e824e3a94b1192fdd4,"flat cluster setup and hold paths, func mode at FF"
flat/flat_timing_func_SS.rpt,99755,801b7a61dc09d23e7ea12558aaabaeb36978583a2756a78ad0b8dbc49c81ae9e,"flat cluster setup and hold paths, func mode at SS"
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
