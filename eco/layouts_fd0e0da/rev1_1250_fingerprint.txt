# written by scripts/fingerprint.py write from ktx.def and its GDS; regenerate it only from the delivered layout
die ( 0 0 ) ( 414720 103680 )
pins 458 cca1f7b54880316609f1b067008d50f2f105fc87f2cef399dd61acae3cc85987
instances 669942 ffa80659125f09c9434cb4ff2df9c419105d057a92ad35e2c238d98ac9d655fd
master 0 AND2x2_ASAP7_75t_L
master 1 AND2x2_ASAP7_75t_R
master 2 AND2x2_ASAP7_75t_SL
master 3 AND2x4_ASAP7_75t_L
master 4 AND2x4_ASAP7_75t_R
master 5 AND2x4_ASAP7_75t_SL
master 6 AND2x6_ASAP7_75t_R
master 7 AND3x1_ASAP7_75t_L
master 8 AND3x1_ASAP7_75t_R
master 9 AND3x1_ASAP7_75t_SL
master 10 AND3x2_ASAP7_75t_L
master 11 AND3x2_ASAP7_75t_R
master 12 AND3x2_ASAP7_75t_SL
master 13 AND3x4_ASAP7_75t_R
master 14 AND4x1_ASAP7_75t_L
master 15 AND4x1_ASAP7_75t_R
master 16 AND4x1_ASAP7_75t_SL
master 17 AND4x2_ASAP7_75t_R
master 18 AND4x2_ASAP7_75t_SL
master 19 AND5x1_ASAP7_75t_L
master 20 AND5x1_ASAP7_75t_R
master 21 AND5x1_ASAP7_75t_SL
master 22 AO21x1_ASAP7_75t_L
master 23 AO21x1_ASAP7_75t_R
master 24 AO21x1_ASAP7_75t_SL
master 25 AO21x2_ASAP7_75t_L
master 26 AO21x2_ASAP7_75t_R
master 27 AO21x2_ASAP7_75t_SL
master 28 AO221x1_ASAP7_75t_L
master 29 AO221x1_ASAP7_75t_R
master 30 AO221x1_ASAP7_75t_SL
master 31 AO221x2_ASAP7_75t_R
master 32 AO221x2_ASAP7_75t_SL
master 33 AO222x2_ASAP7_75t_L
master 34 AO222x2_ASAP7_75t_R
master 35 AO222x2_ASAP7_75t_SL
master 36 AO22x1_ASAP7_75t_L
master 37 AO22x1_ASAP7_75t_R
master 38 AO22x1_ASAP7_75t_SL
master 39 AO22x2_ASAP7_75t_L
master 40 AO22x2_ASAP7_75t_R
master 41 AO22x2_ASAP7_75t_SL
master 42 AO31x2_ASAP7_75t_SL
master 43 AO32x1_ASAP7_75t_L
master 44 AO32x1_ASAP7_75t_R
master 45 AO32x1_ASAP7_75t_SL
master 46 AO32x2_ASAP7_75t_L
master 47 AO32x2_ASAP7_75t_R
master 48 AO331x1_ASAP7_75t_L
master 49 AO331x1_ASAP7_75t_R
master 50 AO331x1_ASAP7_75t_SL
master 51 AO331x2_ASAP7_75t_L
master 52 AO331x2_ASAP7_75t_R
master 53 AO332x1_ASAP7_75t_L
master 54 AO332x1_ASAP7_75t_R
master 55 AO332x1_ASAP7_75t_SL
master 56 AO332x2_ASAP7_75t_L
master 57 AO332x2_ASAP7_75t_R
master 58 AO33x2_ASAP7_75t_L
master 59 AO33x2_ASAP7_75t_R
master 60 AO33x2_ASAP7_75t_SL
master 61 AOI211x1_ASAP7_75t_L
master 62 AOI211x1_ASAP7_75t_R
master 63 AOI21x1_ASAP7_75t_L
master 64 AOI21x1_ASAP7_75t_R
master 65 AOI21x1_ASAP7_75t_SL
master 66 AOI221x1_ASAP7_75t_R
master 67 AOI22x1_ASAP7_75t_R
master 68 AOI22x1_ASAP7_75t_SL
master 69 BUFx10_ASAP7_75t_R
master 70 BUFx12_ASAP7_75t_L
master 71 BUFx12_ASAP7_75t_R
master 72 BUFx12f_ASAP7_75t_L
master 73 BUFx12f_ASAP7_75t_R
master 74 BUFx12f_ASAP7_75t_SL
master 75 BUFx16f_ASAP7_75t_L
master 76 BUFx16f_ASAP7_75t_R
master 77 BUFx24_ASAP7_75t_R
master 78 BUFx2_ASAP7_75t_L
master 79 BUFx2_ASAP7_75t_R
master 80 BUFx2_ASAP7_75t_SL
master 81 BUFx3_ASAP7_75t_L
master 82 BUFx3_ASAP7_75t_R
master 83 BUFx3_ASAP7_75t_SL
master 84 BUFx4_ASAP7_75t_L
master 85 BUFx4_ASAP7_75t_R
master 86 BUFx4_ASAP7_75t_SL
master 87 BUFx4f_ASAP7_75t_L
master 88 BUFx4f_ASAP7_75t_R
master 89 BUFx5_ASAP7_75t_L
master 90 BUFx5_ASAP7_75t_R
master 91 BUFx5_ASAP7_75t_SL
master 92 BUFx6f_ASAP7_75t_L
master 93 BUFx6f_ASAP7_75t_R
master 94 BUFx6f_ASAP7_75t_SL
master 95 BUFx8_ASAP7_75t_L
master 96 BUFx8_ASAP7_75t_R
master 97 CKINVDCx20_ASAP7_75t_R
master 98 DFFASRHQNx1_ASAP7_75t_R
master 99 FAx1_ASAP7_75t_L
master 100 FAx1_ASAP7_75t_R
master 101 FAx1_ASAP7_75t_SL
master 102 FILLER_ASAP7_75t_L
master 103 FILLER_ASAP7_75t_R
master 104 FILLER_ASAP7_75t_SL
master 105 FILLERxp5_ASAP7_75t_L
master 106 FILLERxp5_ASAP7_75t_R
master 107 FILLERxp5_ASAP7_75t_SL
master 108 ICGx3_ASAP7_75t_SL
master 109 ICGx4_ASAP7_75t_SL
master 110 ICGx5_ASAP7_75t_SL
master 111 ICGx5p33DC_ASAP7_75t_L
master 112 ICGx8DC_ASAP7_75t_SL
master 113 INVx11_ASAP7_75t_R
master 114 INVx13_ASAP7_75t_R
master 115 INVx1_ASAP7_75t_L
master 116 INVx1_ASAP7_75t_R
master 117 INVx1_ASAP7_75t_SL
master 118 INVx2_ASAP7_75t_L
master 119 INVx2_ASAP7_75t_R
master 120 INVx2_ASAP7_75t_SL
master 121 INVx3_ASAP7_75t_L
master 122 INVx3_ASAP7_75t_R
master 123 INVx3_ASAP7_75t_SL
master 124 INVx4_ASAP7_75t_L
master 125 INVx4_ASAP7_75t_R
master 126 INVx4_ASAP7_75t_SL
master 127 INVx5_ASAP7_75t_R
master 128 INVx5_ASAP7_75t_SL
master 129 INVx6_ASAP7_75t_L
master 130 INVx6_ASAP7_75t_R
master 131 INVx8_ASAP7_75t_R
master 132 MAJx2_ASAP7_75t_L
master 133 MAJx2_ASAP7_75t_R
master 134 MAJx2_ASAP7_75t_SL
master 135 NAND2x1_ASAP7_75t_L
master 136 NAND2x1_ASAP7_75t_R
master 137 NAND2x1_ASAP7_75t_SL
master 138 NAND2x2_ASAP7_75t_R
master 139 NAND2x2_ASAP7_75t_SL
master 140 NAND3x1_ASAP7_75t_R
master 141 NAND3x1_ASAP7_75t_SL
master 142 NOR2x1_ASAP7_75t_L
master 143 NOR2x1_ASAP7_75t_R
master 144 NOR2x1_ASAP7_75t_SL
master 145 NOR2x2_ASAP7_75t_R
master 146 NOR2x2_ASAP7_75t_SL
master 147 NOR3x1_ASAP7_75t_L
master 148 NOR3x1_ASAP7_75t_SL
master 149 OA211x2_ASAP7_75t_L
master 150 OA211x2_ASAP7_75t_R
master 151 OA211x2_ASAP7_75t_SL
master 152 OA21x2_ASAP7_75t_L
master 153 OA21x2_ASAP7_75t_R
master 154 OA21x2_ASAP7_75t_SL
master 155 OA222x2_ASAP7_75t_L
master 156 OA222x2_ASAP7_75t_R
master 157 OA222x2_ASAP7_75t_SL
master 158 OA22x2_ASAP7_75t_L
master 159 OA22x2_ASAP7_75t_R
master 160 OA22x2_ASAP7_75t_SL
master 161 OA331x1_ASAP7_75t_L
master 162 OA331x1_ASAP7_75t_R
master 163 OA331x1_ASAP7_75t_SL
master 164 OA331x2_ASAP7_75t_R
master 165 OA331x2_ASAP7_75t_SL
master 166 OA332x1_ASAP7_75t_L
master 167 OA332x1_ASAP7_75t_R
master 168 OA332x1_ASAP7_75t_SL
master 169 OA332x2_ASAP7_75t_R
master 170 OA33x2_ASAP7_75t_L
master 171 OA33x2_ASAP7_75t_R
master 172 OA33x2_ASAP7_75t_SL
master 173 OAI21x1_ASAP7_75t_L
master 174 OAI21x1_ASAP7_75t_R
master 175 OAI21x1_ASAP7_75t_SL
master 176 OAI22x1_ASAP7_75t_L
master 177 OAI22x1_ASAP7_75t_R
master 178 OAI22x1_ASAP7_75t_SL
master 179 OR2x2_ASAP7_75t_L
master 180 OR2x2_ASAP7_75t_R
master 181 OR2x2_ASAP7_75t_SL
master 182 OR2x4_ASAP7_75t_L
master 183 OR2x4_ASAP7_75t_R
master 184 OR2x4_ASAP7_75t_SL
master 185 OR2x6_ASAP7_75t_R
master 186 OR2x6_ASAP7_75t_SL
master 187 OR3x1_ASAP7_75t_L
master 188 OR3x1_ASAP7_75t_R
master 189 OR3x1_ASAP7_75t_SL
master 190 OR3x2_ASAP7_75t_L
master 191 OR3x2_ASAP7_75t_R
master 192 OR3x2_ASAP7_75t_SL
master 193 OR3x4_ASAP7_75t_L
master 194 OR3x4_ASAP7_75t_R
master 195 OR4x1_ASAP7_75t_L
master 196 OR4x1_ASAP7_75t_R
master 197 OR4x1_ASAP7_75t_SL
master 198 OR5x1_ASAP7_75t_L
master 199 OR5x1_ASAP7_75t_R
master 200 OR5x1_ASAP7_75t_SL
master 201 OR5x2_ASAP7_75t_L
master 202 SDFHx1_ASAP7_75t_L
master 203 SDFHx1_ASAP7_75t_R
master 204 SDFHx1_ASAP7_75t_SL
master 205 SDFHx2_ASAP7_75t_L
master 206 SDFHx2_ASAP7_75t_R
master 207 SDFHx2_ASAP7_75t_SL
master 208 SDFHx3_ASAP7_75t_R
master 209 SDFHx3_ASAP7_75t_SL
master 210 SDFHx4_ASAP7_75t_L
master 211 SDFHx4_ASAP7_75t_R
master 212 SDFHx4_ASAP7_75t_SL
master 213 TAPCELL_ASAP7_75t_R
master 214 TIEHIx1_ASAP7_75t_R
master 215 TIELOx1_ASAP7_75t_R
master 216 XNOR2x1_ASAP7_75t_L
master 217 XNOR2x1_ASAP7_75t_R
master 218 XNOR2x1_ASAP7_75t_SL
master 219 XNOR2x2_ASAP7_75t_L
master 220 XNOR2x2_ASAP7_75t_R
master 221 XNOR2x2_ASAP7_75t_SL
master 222 XOR2x1_ASAP7_75t_L
master 223 XOR2x1_ASAP7_75t_R
master 224 XOR2x2_ASAP7_75t_L
master 225 XOR2x2_ASAP7_75t_R
master 226 XOR2x2_ASAP7_75t_SL
master 227 fakeram7_256x256
master 228 fakeram_256x128
block FILLER_0_10 4000 182bdecdc042e9dd c94f4c47ffe74787a8 64181050fc406c369323a4af16aae5bf40
block FILLER_100_593 4000 c804610a1efcde76 c9a7ec3d92008ae9ee 636d952eab8f870aa28de232e95cd57d5e
block FILLER_103_6695 4000 c4db59dc26f33e5e c98fb3e49eaac0706e 65971c28731ba9cbcffac50e3a7b199d2c
block FILLER_107_2363 4000 b51c846f058c9188 c986ff29f1aa47e00e 667b0388a7e89411b53d303f527099adea
block FILLER_10_2170 4000 f09f25870a9245d3 c982da0213677e97e6 6472d2ff5f1cf93a45adad4fa8374e79aa
block FILLER_111_500 4000 656d90be17920f65 c9b6a88f2cdf401e40 64d0430684e4705bf26bee450aee4c56bc
block FILLER_114_6662 4000 d4c414455c6407fa c9c143b656cf79d126 63e55e6fd71409e01560313b3e7393bee6
block FILLER_118_3408 4000 94352f2644bcfa73 c9a45949799a1519be 64cb25dca404a6d195b6464cec5d4d9be8
block FILLER_11_654 4000 7225991d59426606 c98ce2b93ab2e01360 646dd1f38d2b3f47ca5a3e40a3f580a038
block FILLER_122_6916 4000 cfa3997bd534f7e4 c9ad1597741ff94604 65a3da3f59d8a1072f4b813797c6ade32e
block FILLER_125_7609 4000 e2d290131d10fdbd c9a3866912922fc134 655fcf172443fa848b0eb53c27ff35f7b6
block FILLER_129_3427 4000 4d0219b92fb32f7a c97e67ee255331e3ba 65300d146daf712fb9c2513af9418e7fc6
block FILLER_130_4643 4000 0525c454d1289695 c9a45a0d3c487712e6 656a1497473ced324cec26623e13226e3e
block FILLER_133_608 4000 e4262efeccf5f682 c97fc0b5f9ecabf3d0 651db14d05372e269cf90643c1960ef3f0
block FILLER_136_6928 4000 2cfc6aa5fc6556b2 c9bb3c94624a62f0a4 65cd64080b4bd11b71d67750dce6bf7208
block FILLER_13_184 4000 a8f37b41c7c83514 c99ca67a30e6253e02 651515103059d0640bdd7872ddaa595996
block FILLER_141_398 4000 ec4baa78cf118397 c9afd1fdfccf2d0a56 6618099f895f5889f92c97909831c8bf1a
block FILLER_144_68 4000 781f6ed4f10d80ed c9b876e6909166edc0 649f5f5f149c479085745ee9baf18e2c46
block FILLER_148_3403 4000 a43b11abaf4ab604 c9c5e1ab814d5a2bc0 649eb0f53dcef2d6cb0267c0838dda7842
block FILLER_14_6167 4000 98fafd61f0ba5b56 c994fc8afabe42768a 65dd28a130d9de4317e559b79b0c9066b8
block FILLER_152_7196 4000 cd19dba77016630b c9aeb99a3167ea139e 65ff598b303d74bd10c24f933e4dad9b36
block FILLER_156_2605 4000 cc1e099323f48f96 c9ad991763541f8a4c 65391cc5ce29c4056a7a434000e0ef1de8
block FILLER_159_4285 4000 2f73d595f85cf906 c99affb79dd43811ee 6681fc845b1771cbbc29f353a92529ccf4
block FILLER_160_4755 4000 e5eadf30aadd2828 c9a8f5c4d29a678f4a 64e79b6116bb2cb35ee333644aacd9dcc2
block FILLER_163_669 4000 3fa63d79958c1cf9 c9af5a3e7d369e9c06 64db59c0dadbc5b14e4b250e713eb0802e
block FILLER_167_2863 4000 a825a16800fbd327 c9a59ef106271f4ad8 654dcea055213b3b9949dd30aff17741ba
block FILLER_16_2700 4000 67f9832469628bb5 c9824b5b3fcc5607f6 643309a2b4f904b94f469595a9a7fffb9e
block FILLER_171_6753 4000 5469d8d165fe844e c9afe003964f20203c 645064a2fedaef61be2bb7a5448e7b1906
block FILLER_174_7666 4000 5b5e591777ca77f7 c9bdbaf057cf56049a 65074cf66ee70a314d5b783b6ade7dd384
block FILLER_178_3138 4000 23c4b85d7d1868a1 c9a71320ff62e3cbc2 655cfed1eafeb3423683c2264dc99d0dee
block FILLER_17_5622 4000 3f219d7dc93bcff6 c9b3fea0ad6791392c 65db655fe9724845c4aaf64f68e39c2a20
block FILLER_182_6026 4000 7655961fd9a115b7 c9b1885fc47bd3fa9e 6567980536df8f01c435062f95a995df76
block FILLER_185_7194 4000 edd7f42723756e2d c992a06c843008eb5a 63af65f26109d390d874243a98f70aebe0
block FILLER_189_2544 4000 d15bdcfc637d1ec0 c9768c0c2525735082 64862fb2c1d4dff5bb8210f658ab3ffdc2
block FILLER_190_4531 4000 7409da1386bf5ef4 c998d5790ca4556aca 64bd24e8a5f99e3f16214f2539b59ecf34
block FILLER_194_113 4000 aab184f02b4d682a c9a365ff39ba90725a 6359af53ab56fc3b1e4f7e73136bfe6784
block FILLER_197_3289 4000 c64078a911a97c96 c9ba89a7b959bf5ada 63d7508f872603838160228764d56337fe
block FILLER_19_2278 4000 a7b22db30e1bbe93 c9b510859eb49e7dd4 63abe6906b71040e2f43c5f685dacc864a
block FILLER_1_6 4000 77d50c69cf7e7e72 c9a83ee296434d9062 64c238cb7dd0eff151ddd4141a90ef0a54
block FILLER_202_676 4000 043cd2ceb3c00d73 c9b0f9c700011e0494 638e52a64e89a0122d1e1cb32fe2751a44
block FILLER_205_7081 4000 c6e196e18920f915 c9933627b1455108c6 663585e6d6481fb83b39d349e26764d3e6
block FILLER_208_7614 4000 2fc82b92fc3e2837 c9874de27d6a16ea26 648854a964f673a5ba903e7d781c225fec
block FILLER_210_2814 4000 9b095c1ff9e3df0f c9a47e72c8cb99892a 6562406c4ac55086529f078460591fd3b8
block FILLER_213_4201 4000 88afba2fe6ea1d6f c9b123063291cd026e 660bd8c0b53498f0241c8617518f9e7b92
block FILLER_216_4730 4000 ac58737f7378339e c9b9da9852a5fffe30 646a68bff0ca98466ac90ff029a8839616
block FILLER_219_550 4000 c14f8d1237641404 c99f46f9888c815190 64bf0519d95c123bca47c0c7dedc10f910
block FILLER_220_7182 4000 d65a4e3d858e386d c9c115baf130486ec2 64f6a0ccac504b330986e5c2e81d1fa974
block FILLER_223_7520 4000 e7270374616e51bf c9ac8248c8da7bf7d8 663138b7bca874bf3442aa3c58d21c2830
block FILLER_227_2432 4000 6556d04d0e082a48 c9b3aed7a6ff5ac82a 63e93ecf10b456e03b965b186307d3bf84
block FILLER_22_2293 4000 0dc68c066b96f149 c98739c199860f3fb8 65a5e2a8b19f5ae7fc3b2b1bdf5e44ad00
block FILLER_231_6085 4000 fbc4888437987309 c9b3c1067b70fada1c 645791b0ff90f059831ef08f75593fc758
block FILLER_234_7345 4000 650ae21286d8926c c9b5bff71f792efe3c 63f78bd579f20c70cd09437cb2c5cd83b4
block FILLER_237_7451 4000 d3bbb74549f6532c c9bf8b13fc46cb09c6 6567feddcc50f73d49139e66d54f60890a
block FILLER_23_4547 4000 2c18b29750f2da18 c9c127a11d57b18752 6541bc69535f16d65fa82c420d7c49b930
block FILLER_242_281 4000 3c4f10291c8dfda7 c995d3600c55a7d546 65ca0c884ee9fa03d4a25ab85e26e737ca
block FILLER_245_320 4000 0757cf094cc9113b c98fa2972af5d9db4a 63833ffeea9f6bdce29cefbb316ae9c8d2
block FILLER_248_3383 4000 258d6e7811ca9615 c99d8549f5a7e2f956 643c5595270e96ebda5e5ea25c63772af6
block FILLER_24_5618 4000 fa3ad0eab8868c8a c9a065cd75cb8109fe 6470eaad2fd67e42bc0d71508ee84ace5e
block FILLER_252_4859 4000 99335452bf9be0e9 c9b1ed8b717e51207e 647e8be4018eb9a6e82da4b5530adceab6
block FILLER_255_4923 4000 a2cfb038b18d8ceb c9b2ee7e15c682b7c4 64571deb50bb500e8dbe192393b97bf694
block FILLER_258_4699 4000 1322e118ab1e80d1 c9bead9a1d67c4a5c8 65d82b81a717b0eca0640b712adf4b4716
block FILLER_25_6275 4000 a3a436f82bb25bac c9a4403856d4bae524 65ce0a2c5219afbceb17df16d37eb7e19c
block FILLER_262_6024 4000 d98de53d83306996 c9aeb1cba232f73400 65008ffa17c67e1fd49f5c3d6cddc2feb2
block FILLER_265_5194 4000 2f79dcec425a108a c9a1ae483751286b4c 657d5ffc013356c033a191f9281b0d1f9e
block FILLER_268_634 4000 b3704202e334db7f c9930644019618de6a 653124c5b27992abc0c4d5b1ee10bd75b8
block FILLER_270_2189 4000 408a287d43db4ee3 c9bb26c0fcd971fde8 6421f482ff9a65fba292758cabe5fa6ce0
block FILLER_273_2249 4000 d8fe2a1cde32f328 c9ba1f569d11a2deb8 64f3a3a23a2222bff475ab87baf17d4d06
block FILLER_276_2172 4000 09ad190321eaf694 c9967dcb2d8dd4dc4c 656d824f959e6567f8f5637dd2a4fb6b48
block FILLER_278_7504 4000 4cc3b67ac0cd955c c9e62c8460c6fe9284 6506cb58e5f57137a82da9b5e392bbcf3a
block FILLER_280_4208 4000 03ee0b65c6d8a378 c9a7d21abdb81b5082 65cc9573c32551a6905d54b86d4d486304
block FILLER_283_3382 4000 227884da14ffb9ad c9a08de7249a4c5312 660f54d9ce830fab2ec4c447a9a47b6492
block FILLER_286_3135 4000 0e04380ea5350a17 c9bef0a7d6a87dc352 64e38aa7207794345591f45eefe6c73308
block FILLER_289_3247 4000 64a7a654df532843 c9abab006ff2f0fe44 651ebdd3a241eea381181c1cea2385fb94
block FILLER_290_5008 4000 f8f4b665a409add8 c9bf9a2c6142c511da 6556a2cc4da91c35dda339cc71216f8f9e
block FILLER_293_6377 4000 9c49bf5dc6fe3a5d c9a6f24302def6d896 656b9070e0ab8fb9a6cb9cb57ec190cb52
block FILLER_296_5271 4000 f4de420e997ea3d7 c9ad1d9b40e127bc90 638b7defc3af8af43601edf436bf496218
block FILLER_299_5026 4000 1387fa2b1b9ea23f c9960554d001c31e84 6459695ccc5fc0a22196673834e8e80510
block FILLER_2_5663 4000 c59b2df3259411b1 c9a199abc206f334f4 65c39e3fbe74cc926087e5f6608d53ca68
block FILLER_302_5099 4000 96c806fbe1c60d85 c995a34814018a425c 64d46e9eb7230b47bdad1ca6b58005335c
block FILLER_305_5018 4000 f9d3360660e7821e c9a1a9f4ae8fbacecc 6575aa1cef235c389557383575a63ed05e
block FILLER_308_4893 4000 be48940bc4489e06 c98cf0c241333bb6c4 64395b30d7a46a75dcfe0c28cd2ad3700a
block FILLER_310_3274 4000 7006df794464da3c c99b91c160b608bc36 64d67fe98153d2114152b6e5b28c80ec86
block FILLER_313_2877 4000 254c383bd74bc7ab c9c631018e00378a84 661944d1d628308f39c7d59146bf161c28
block FILLER_316_180 4000 0fecbcea9a09c4e9 c996b4080eaa66e1ee 65b418c7fdbdb44de514710fb1bf212488
block FILLER_318_6893 4000 8cc188020361b6aa c9b93697de71cc1fac 6657e37b3c93c88da9aed00317ccc1ac22
block FILLER_320_6256 4000 6bfcdf67439c8bf5 c986862e63b0b3286a 63a43b2f91d144b60e22c56bbdfaa276e8
block FILLER_323_4592 4000 a491f19365e1ffb7 c98bffced764de80c8 66f86c8a222b1543c747adef8e075b2a0a
block FILLER_326_122 4000 1371e202ffa5a7b9 c9a705d1004909c0e4 63fd74e8a3295c4b467dfeee6af5b21848
block FILLER_328_4714 4000 b9648751838ca07e c99b47e0edc62eb54a 63f01d35cf5928722cfc740061e5559156
block FILLER_330_2635 4000 66fa06f4634ec2a0 c9bd069f3e894dc29e 645e1c69ea7e4fafbf88804bb8aed9e0e2
block FILLER_332_6141 4000 402ba1f09b802c68 c99e11f91579771c84 647143d5ff7549a730dfe01d1ff3fdb7bc
block FILLER_335_3275 4000 63e7efbfed2c4a4a c9a11c38d621a18578 64d4e864e57b49270d084875c9bc7f1266
block FILLER_337_6778 4000 59d804ab8ed0bf0e c9b0381e8a96ea7a6a 64cad0c9a1e8ef6dd07574c854aea2f98c
block FILLER_33_3414 4000 47e79741bbf989b7 c9aa5427be6349d5de 6531f57de61b807567d5775d0b47ef70bc
block FILLER_342_2219 4000 2dd9aba462c8915b c983435f9128139be0 62afe7fda0c084d31deb4e011d180dd448
block FILLER_344_7017 4000 11b305f432cde516 c995c82d4cd643a696 644eede4234c66e345da8ab4f262b88a2e
block FILLER_347_7206 4000 1a19d020503d608f c99cfa619f777abe10 656ed6f8ad3995a3554d30a8dbaac5c832
block FILLER_34_6312 4000 2bc882702e64eefb c999168d7acc501766 643588b6c5dc9278cd2b000a9a328a3126
block FILLER_352_4688 4000 a47439955f888759 c9b68fd07764c02c84 64ae9b1d6222ba7418ea07851f23eddd2c
block FILLER_355_2190 4000 18185c63cd24a52a c9d2a41522f6e2cd2a 641dda9637bca47a004dfa7c7496da488a
block FILLER_357_1078 4000 fca456ade0feeaf5 c9d5ca88377f02f60e 65e033195461d469522be4efd9b8905570
block FILLER_358_7059 4000 6ea015e6343e0b52 c9cf35526b084b6026 6519f6fe1c6244c3893edd8ba61afd331e
block FILLER_360_1739 4000 ec9b6ae9f68a897c c9b643c4372d358420 6531cdc652a610f807e43ced7f6bbb064c
block FILLER_361_882 4000 2a83ce3145e88947 c9a9b717223954f148 63ab83d1da66231181ffdaa6bd03ea742c
block FILLER_363_6426 4000 9e38bd143a945b18 c98bd8573701720fd0 6471d0e9935feb19f3a528a2cc3705aa5e
block FILLER_365_5182 4000 688f41978ae1ddf0 c9b57d2385c38fc30e 651e85df1580ecc4bf8ac6f61bdf773c38
block FILLER_367_3667 4000 d1147535afb0e8bd c97c784c3dedaab9fc 62fa33489305cfdb6d02d9468632b4d006
block FILLER_369_1166 4000 69f8e787ff9fa6c6 c9a357e8bb367059f8 62de7aee141a38dc4d4b2af73d5567e42a
block FILLER_370_2305 4000 eef8f2020b47e967 c97c1d83dd49d8f6be 65f5d015ae85c653d8d31468f2b3a01bfc
block FILLER_371_5602 4000 18828f1d1e252150 c97060fdcd1ff1e9ee 6437d6fc803b3a23ac333b1758ac99bd1e
block FILLER_373_2732 4000 e0a27e55046bce1f c9993d454b000bace4 644566994c4215301e39ce3290013451ce
block FILLER_374_6602 4000 e3e7ea5eea571b0f c9a988ec3d1c274314 654382dab95e4901b696d0ab64315ce3ce
block FILLER_376_3979 4000 186e7b1f6472b821 c992f3c3dd7e3eea0a 65ba01879aa5ab4c187e5a7d8b820b1650
block FILLER_377_957 4000 9c616573f5cfa15e c9390e08f51c5a8580 64cc2e767f5dc7109da95c734dafadfbb8
block FILLER_379_3738 4000 95f881498d39677d c999615cd7b8ce2f88 64f78a21e45aa62223b3472a0a64d1f57a
block FILLER_380_3710 4000 bc28c74604ebc56c c9850f77d4788155b6 651dd26e1e72aa1062238a0fa615bfd40e
block FILLER_382_1148 4000 b168a3936eff0de4 c93dd6ea11b29c0e6a 64c601c790b875b03d73a8686407dedd4a
block FILLER_383_318 4000 653267c1a3599d7a c9c48e7edac2940c26 64f3d22669dce389f67df044ea63dae1ca
block FILLER_39_7569 4000 15d25340a942d788 c9968220147f2b6fbe 6536a0d4d7e0c25d5ca01bbfb0cbaeb46e
block FILLER_41_2401 4000 32634f43a4b0be1d c97ae8cc685eb4bc6e 65bc6397b80c274631a6c90496e34b4a66
block FILLER_43_88 4000 80b672e636c985ae c9745188ceece47918 63784dce84229ce5da5e28497cccb8e298
block FILLER_46_74 4000 e1925120a0881269 c97b6b92705d14c640 64efd90b17397e097cbdd07cf9c3c9c7f6
block FILLER_49_6869 4000 75bb4522d0f9555f c96082d76c8166bbdc 6520184645c7eac1dcd77a5864167c0404
block FILLER_50_796 4000 9b00d00841d73ff3 c9a6b5d41e3158377c 6599b4f28383b988f62182ab126fb9010c
block FILLER_53_7566 4000 4c421af9be722555 c9839b21b70589740e 64ecbde34eb94184ad9aa23b3b5adb0b18
block FILLER_56_7186 4000 c447aa1758fc1124 c98578efc5d9b9c898 63a775172f2fb4560fbf39b95eb4e54c6c
block FILLER_59_7188 4000 56ee1e2f17cd372e c986ba156ceb9a254e 656d4f2e4e24ee17ec003142879f1cc3bc
block FILLER_60_785 4000 04a2796e7aca2fd8 c98c8262d8c9fd5fcc 64bdb9868dd24755f7b9389e02b644bc40
block FILLER_63_7644 4000 90b6089b0cf0715c c973e376e2f62f3330 646298e017b042a3e4a68575015cc92c0e
block FILLER_67_112 4000 bcf188a60307166e c9ab855d0ac634b008 65c168631f777f7a08bb06c9e81e5dd0ee
block FILLER_6_1525 4000 1f64856246684aa4 c971aac54b14342586 651e4c021186bf454490b978231e4ad056
block FILLER_71_4669 4000 d9ee887de5482b7c c9ab27ed6db2ab6194 63ed2aa3783659195a77fea21afa0edcde
block FILLER_74_6219 4000 45c5d8522b14f41a c9ad0558d76ee04aee 65839c4dcee6f68ccee219268394a9fb3a
block FILLER_77_7438 4000 1dc2cc5bfaeb057c c9d99f7c583153ae46 62f6ed48f89f25f1cbab6cf9a85f798ad6
block FILLER_7_5168 4000 fb97aff9bcdcae4c c9c6b2965acc25ef32 645ed39ae48518c25ebbd205ea306544f4
block FILLER_82_501 4000 fede54c1cda6a17d c9d36161aaf562b72c 65fcb96abf0dea2fbc490c06148f39163a
block FILLER_85_7092 4000 d60d716bf70dd227 c9c204189df39ae5f2 6553120e215dc3c1371d2ce47671648d6c
block FILLER_89_2926 4000 ca0b6200b792e1c7 c94d188675946d6468 6457bf89d7b8b2bccaddfe22ac6f0c0188
block FILLER_90_4571 4000 bc2f5926cf5627e2 c9c3e8b842abe4d77a 65f34e983153e2fb687a193124e902cde8
block FILLER_93_6578 4000 e44172450d0d9563 c9a23a4fd9dc1a293e 651c814f22d59b86b6c0ec16c1c353672e
block FILLER_96_7179 4000 cc5f0434a4c4a163 c9b25abf1b864dd84c 6483d14bed43696282478986b2f1e63154
block FILLER_9_101 4000 544fff147bd4c92d 112f61f403c7a4a8c34 87bb01653d05fe7886829369bf0540b0ee
block PHY_EDGE_ROW_266_1_Left_649 4000 aae585800274c4ed 181479475a2c47295fa bd9749b1b3c5d36557545a1e481d74e1f8
block _088974_ 4000 60ab487eccfdd7c4 e79a5826fbe69add50 734d753cc04637bc9a6d335cbca15c0d42
block _093009_ 4000 5f6a018404bc1af7 c249ca29326243480e 62bf702b59841c3eff1d8e2c528a9ccd6a
block _097047_ 4000 774a94c2329de6ac c69fbd4e5073b278d8 642c12d9f6bc600e3497002440792669f8
block _101078_ 4000 d87c091978e208bb cfdf044197b5f26d1a 66f96e315aff28db962d2937eea1d375f4
block _105103_ 4000 aeb6bfa40172f375 e6cc6ae32e109ddd20 7343fff1f1a2b6b1ddb550018a56d68e2e
block _109107_ 4000 071958932047f117 14e207b00a0e88fbbea a81e72552ed6a6687d0c14ef437bd2c78c
block _113107_ 4000 791b0c78bb38721c ceb316dcc4d20586a2 68773d88b4de9a525028ab1beb70a395fe
block _117134_ 4000 993e9f92ce7cba6a ebe4b5ed036c5e8116 767665542aff418eea7627b91519ffa740
block _121158_ 4000 d1f8abeec207d9e5 e6838dd1545bfe9d3c 728250941b90f653d8581f0377cb978e6a
block _125227_ 4000 842e85e583045d85 c9ab374765e96a478e 643f591b5bb55645ebffeb3b3dfd82e906
block _129520_ 4000 c12dc2e801fd9d20 bc29eb2c33f07cde7a 5d2290408cf2e0d83bfa0aee6d1e50ce16
block _133768_ 4000 bcd74c8e313df9ba d195db17614b0930ca 67a74d705e59c59d37defbcdda65c268a8
block _137906_ 4000 e8f8d5b8e80a13c7 b00709f8646cf6ac50 5702f6f41cd1394546adf646ecdce5b03e
block _142021_ 4000 00bfc17a97c0e349 db228d91cad71ba896 6e1890a2a901047251dc65b01967394a48
block _146063_ 4000 93b2fc6b1e3974ad b02c8e89a20e0cdfda 583f2eff6400e87053efa6c73099a2bc90
block _150105_ 4000 e44b7afb78cb5d2e 9ffc4519272d3218c8 50cf8d83f644b074d2863b2c59ee8bcc56
block _154113_ 4000 3b65b5b95e1788a9 a566723f11885eab9e 52623f0b05a67564babdff0b05ff4d052c
block _158137_ 4000 3f8c5afbdcdcb298 a689dd12a8be00ff88 532db0cc8f16363670a51fb30a8ba3f5e6
block hold13541 4000 1659d5250a200c1d f31c31770d77fb7c04 77d8680721cb95670862bb09c848c9683c
block rebuffer1430 4000 61adfb045d021144 cdca1436787cd78250 683281bfef721fb84f044782346162263c
block rebuffer5805 4000 76bdfd12da53e083 d9e4c31cb3644876da 6c2995f260f080cb9a2d140efba0fc93b0
block spare_g040_nor2_0 4000 25ee2c25fe9d6b1f 17a4ca3522a535e7ff6 bf9d211aaf5c024e43edaaedf0ee1c2258
block u_context/u_hkey1/rdata[12]$_DFFE_PP_ 4000 d7e43cf213d46ba8 18ccd85b8cee356a30a cae078765f205854ffd4a9fb9e13a62bd8
block u_framer/u_hash/tag[36]$_DFFE_PP_ 4000 d2ebeafb74a6303b 18cf3e2701e81185738 c5822011d5cdd4868fd83ca6212f662b40
block u_keysched/u_sha/chain[100]$_DFFE_PP_ 1942 8ffdd7ee0d7b6104 c09883ae0d158224ac 5e950a38f1c46f7c13cd58ea8dd81fc636
layer V0 3242076 52c89c08759f0b7dd157facb4ae0ab2a5ae887fe6d1b3fb56764b1964d46fa80
layer M1 2514858 9836e8d4645f239b3d55d86a9e0801827a44c029eb2b431e9f7a496ef316dbd0
layer V1 3695667 62d7a0d802c31385fc628cd12b6dc616e630f99e3aa51a4473d73d4b4c991df8
layer M2 497098 b099b89d069a0e3f45d51331c419be1ed98965cb85dd819b97d947777f9a4b9d
layer V2 485756 7f0630d6ba609d6e410744f64e45baeab07f410c1cc3fa7359fd8caf20a8da0d
layer M3 256205 776928f7554459d9321b1cc4f26b522b957f4bbaf4e9c59b13639845d2e93b1d
layer V3 178010 494403a8ec46bacc1e23f6c13db98880507345a3a3749464073ef81d527e57ce
layer M4 118888 bfecdf889ddf9aecfd8f6c3e1b413fcdeaa00acb90d69c930c86a03b989ffe6e
layer V4 121872 fd4717fd1240346f33dd5469b73d382ff539796c0c3c2c58a36fc15e3585b503
layer M5 40680 1bdfeeb4d91438df9ade236058db1d911a1e0b384d4d1b0eb642f9465b41b573
layer V5 33962 18d215f3774cc92ef42ced75c01293e06be315040a6d32b16f563450b5f52403
layer M6 17432 6ef99875386e15273604cc36ae4e37fe6e4f569bd6a4d0ea44ddc234fd81c2aa
layer V6 55669 b7d77b2e926ab30264230d3f9950646a4c8fa7e390a0f3ac1de3d4f240fdbfa9
layer M7 5409 c8ee67753410021e7f87bce5202f640e18750441fc7d67f1635cbec707295f9c
layer V7 97461 92d60db6bc81066245b4f822e61e0adb962f7080189d9dddd5603738427ed3b1
layer M8 53 6df514af2b7666a1cb09b443f7846ad1fb3d3223b7322b8dad622299b5f68afc
layer V8 26656 bdd6114a7b09fb6c755ea2bd1c3adc588454e9ee133a3a959d39fe9f5e7188fc
layer M9 34 31fb3a3ab1809596ca4f2e0005c1eb3434b111a9c5bf4566de91f3db24104cef
layer V9 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Pad 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
