# written by scripts/fingerprint.py write from ktx.def and its GDS; regenerate it only from the delivered layout
die ( 0 0 ) ( 414720 103680 )
pins 458 0e3ed4766347fde9136dee8b31e54f8b35785d5ef816da16af61b68ac9b396f1
instances 676691 53b8ac880e89becf9ca7a0e659ce98d9f17b1f848d3f6758e2549d9811c83db6
master 0 AND2x2_ASAP7_75t_L
master 1 AND2x2_ASAP7_75t_R
master 2 AND2x2_ASAP7_75t_SL
master 3 AND2x4_ASAP7_75t_L
master 4 AND2x4_ASAP7_75t_R
master 5 AND2x4_ASAP7_75t_SL
master 6 AND3x1_ASAP7_75t_L
master 7 AND3x1_ASAP7_75t_R
master 8 AND3x1_ASAP7_75t_SL
master 9 AND3x2_ASAP7_75t_L
master 10 AND3x2_ASAP7_75t_R
master 11 AND3x2_ASAP7_75t_SL
master 12 AND3x4_ASAP7_75t_L
master 13 AND4x1_ASAP7_75t_L
master 14 AND4x1_ASAP7_75t_R
master 15 AND4x1_ASAP7_75t_SL
master 16 AND4x2_ASAP7_75t_R
master 17 AND4x2_ASAP7_75t_SL
master 18 AND5x1_ASAP7_75t_L
master 19 AND5x1_ASAP7_75t_R
master 20 AND5x1_ASAP7_75t_SL
master 21 AO21x1_ASAP7_75t_L
master 22 AO21x1_ASAP7_75t_R
master 23 AO21x1_ASAP7_75t_SL
master 24 AO21x2_ASAP7_75t_L
master 25 AO21x2_ASAP7_75t_R
master 26 AO21x2_ASAP7_75t_SL
master 27 AO221x1_ASAP7_75t_L
master 28 AO221x1_ASAP7_75t_R
master 29 AO221x1_ASAP7_75t_SL
master 30 AO221x2_ASAP7_75t_L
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
master 41 AO31x2_ASAP7_75t_R
master 42 AO32x1_ASAP7_75t_L
master 43 AO32x1_ASAP7_75t_R
master 44 AO32x1_ASAP7_75t_SL
master 45 AO32x2_ASAP7_75t_L
master 46 AO32x2_ASAP7_75t_R
master 47 AO331x1_ASAP7_75t_L
master 48 AO331x1_ASAP7_75t_R
master 49 AO331x1_ASAP7_75t_SL
master 50 AO331x2_ASAP7_75t_R
master 51 AO332x1_ASAP7_75t_L
master 52 AO332x1_ASAP7_75t_R
master 53 AO332x1_ASAP7_75t_SL
master 54 AO332x2_ASAP7_75t_R
master 55 AO33x2_ASAP7_75t_L
master 56 AO33x2_ASAP7_75t_R
master 57 AOI211x1_ASAP7_75t_R
master 58 AOI21x1_ASAP7_75t_L
master 59 AOI21x1_ASAP7_75t_R
master 60 AOI21x1_ASAP7_75t_SL
master 61 AOI221x1_ASAP7_75t_SL
master 62 AOI22x1_ASAP7_75t_R
master 63 BUFx10_ASAP7_75t_R
master 64 BUFx12_ASAP7_75t_L
master 65 BUFx12_ASAP7_75t_R
master 66 BUFx12f_ASAP7_75t_R
master 67 BUFx16f_ASAP7_75t_L
master 68 BUFx16f_ASAP7_75t_R
master 69 BUFx2_ASAP7_75t_L
master 70 BUFx2_ASAP7_75t_R
master 71 BUFx2_ASAP7_75t_SL
master 72 BUFx3_ASAP7_75t_L
master 73 BUFx3_ASAP7_75t_R
master 74 BUFx3_ASAP7_75t_SL
master 75 BUFx4_ASAP7_75t_L
master 76 BUFx4_ASAP7_75t_R
master 77 BUFx4f_ASAP7_75t_L
master 78 BUFx4f_ASAP7_75t_R
master 79 BUFx5_ASAP7_75t_L
master 80 BUFx5_ASAP7_75t_R
master 81 BUFx6f_ASAP7_75t_L
master 82 BUFx6f_ASAP7_75t_R
master 83 BUFx6f_ASAP7_75t_SL
master 84 BUFx8_ASAP7_75t_L
master 85 BUFx8_ASAP7_75t_R
master 86 CKINVDCx16_ASAP7_75t_R
master 87 CKINVDCx20_ASAP7_75t_R
master 88 DFFASRHQNx1_ASAP7_75t_R
master 89 FAx1_ASAP7_75t_L
master 90 FAx1_ASAP7_75t_R
master 91 FAx1_ASAP7_75t_SL
master 92 FILLER_ASAP7_75t_L
master 93 FILLER_ASAP7_75t_R
master 94 FILLER_ASAP7_75t_SL
master 95 FILLERxp5_ASAP7_75t_L
master 96 FILLERxp5_ASAP7_75t_R
master 97 FILLERxp5_ASAP7_75t_SL
master 98 ICGx3_ASAP7_75t_SL
master 99 ICGx4_ASAP7_75t_SL
master 100 ICGx5_ASAP7_75t_SL
master 101 ICGx8DC_ASAP7_75t_SL
master 102 INVx11_ASAP7_75t_R
master 103 INVx13_ASAP7_75t_R
master 104 INVx1_ASAP7_75t_L
master 105 INVx1_ASAP7_75t_R
master 106 INVx1_ASAP7_75t_SL
master 107 INVx2_ASAP7_75t_L
master 108 INVx2_ASAP7_75t_R
master 109 INVx2_ASAP7_75t_SL
master 110 INVx3_ASAP7_75t_L
master 111 INVx3_ASAP7_75t_R
master 112 INVx3_ASAP7_75t_SL
master 113 INVx4_ASAP7_75t_L
master 114 INVx4_ASAP7_75t_R
master 115 INVx4_ASAP7_75t_SL
master 116 INVx5_ASAP7_75t_L
master 117 INVx5_ASAP7_75t_R
master 118 INVx6_ASAP7_75t_R
master 119 INVx8_ASAP7_75t_R
master 120 MAJx2_ASAP7_75t_L
master 121 MAJx2_ASAP7_75t_R
master 122 MAJx2_ASAP7_75t_SL
master 123 NAND2x1_ASAP7_75t_L
master 124 NAND2x1_ASAP7_75t_R
master 125 NAND2x1_ASAP7_75t_SL
master 126 NAND2x2_ASAP7_75t_L
master 127 NAND2x2_ASAP7_75t_R
master 128 NAND3x1_ASAP7_75t_L
master 129 NAND3x1_ASAP7_75t_R
master 130 NOR2x1_ASAP7_75t_L
master 131 NOR2x1_ASAP7_75t_R
master 132 NOR2x1_ASAP7_75t_SL
master 133 NOR2x2_ASAP7_75t_R
master 134 NOR3x1_ASAP7_75t_R
master 135 NOR3x1_ASAP7_75t_SL
master 136 OA211x2_ASAP7_75t_L
master 137 OA211x2_ASAP7_75t_R
master 138 OA211x2_ASAP7_75t_SL
master 139 OA21x2_ASAP7_75t_L
master 140 OA21x2_ASAP7_75t_R
master 141 OA21x2_ASAP7_75t_SL
master 142 OA221x2_ASAP7_75t_R
master 143 OA222x2_ASAP7_75t_L
master 144 OA222x2_ASAP7_75t_R
master 145 OA222x2_ASAP7_75t_SL
master 146 OA22x2_ASAP7_75t_L
master 147 OA22x2_ASAP7_75t_R
master 148 OA22x2_ASAP7_75t_SL
master 149 OA331x1_ASAP7_75t_L
master 150 OA331x1_ASAP7_75t_R
master 151 OA331x1_ASAP7_75t_SL
master 152 OA331x2_ASAP7_75t_R
master 153 OA332x1_ASAP7_75t_L
master 154 OA332x1_ASAP7_75t_R
master 155 OA332x2_ASAP7_75t_R
master 156 OA33x2_ASAP7_75t_L
master 157 OA33x2_ASAP7_75t_R
master 158 OA33x2_ASAP7_75t_SL
master 159 OAI21x1_ASAP7_75t_L
master 160 OAI21x1_ASAP7_75t_R
master 161 OAI21x1_ASAP7_75t_SL
master 162 OAI22x1_ASAP7_75t_L
master 163 OAI22x1_ASAP7_75t_R
master 164 OR2x2_ASAP7_75t_L
master 165 OR2x2_ASAP7_75t_R
master 166 OR2x2_ASAP7_75t_SL
master 167 OR2x4_ASAP7_75t_R
master 168 OR2x6_ASAP7_75t_L
master 169 OR2x6_ASAP7_75t_R
master 170 OR2x6_ASAP7_75t_SL
master 171 OR3x1_ASAP7_75t_L
master 172 OR3x1_ASAP7_75t_R
master 173 OR3x1_ASAP7_75t_SL
master 174 OR3x2_ASAP7_75t_L
master 175 OR3x2_ASAP7_75t_R
master 176 OR3x2_ASAP7_75t_SL
master 177 OR3x4_ASAP7_75t_R
master 178 OR4x1_ASAP7_75t_L
master 179 OR4x1_ASAP7_75t_R
master 180 OR4x1_ASAP7_75t_SL
master 181 OR4x2_ASAP7_75t_L
master 182 OR4x2_ASAP7_75t_R
master 183 OR5x1_ASAP7_75t_L
master 184 OR5x1_ASAP7_75t_R
master 185 OR5x1_ASAP7_75t_SL
master 186 OR5x2_ASAP7_75t_R
master 187 SDFHx1_ASAP7_75t_L
master 188 SDFHx1_ASAP7_75t_R
master 189 SDFHx1_ASAP7_75t_SL
master 190 SDFHx2_ASAP7_75t_L
master 191 SDFHx2_ASAP7_75t_R
master 192 SDFHx2_ASAP7_75t_SL
master 193 SDFHx3_ASAP7_75t_L
master 194 SDFHx3_ASAP7_75t_R
master 195 SDFHx4_ASAP7_75t_L
master 196 SDFHx4_ASAP7_75t_R
master 197 SDFHx4_ASAP7_75t_SL
master 198 TAPCELL_ASAP7_75t_R
master 199 TIEHIx1_ASAP7_75t_R
master 200 TIELOx1_ASAP7_75t_R
master 201 XNOR2x1_ASAP7_75t_L
master 202 XNOR2x1_ASAP7_75t_R
master 203 XNOR2x2_ASAP7_75t_L
master 204 XNOR2x2_ASAP7_75t_R
master 205 XOR2x1_ASAP7_75t_L
master 206 XOR2x1_ASAP7_75t_R
master 207 XOR2x1_ASAP7_75t_SL
master 208 XOR2x2_ASAP7_75t_L
master 209 XOR2x2_ASAP7_75t_R
master 210 fakeram7_256x256
master 211 fakeram_256x128
block FILLER_0_10 4000 aed6610699f924c3 b5cd4ed2a460e92f50 5949e8ddea6f9df6bf0659a5bf36c55da0
block FILLER_100_4944 4000 bc30d23901379435 b643a52b4f2a8b48da 5a73e071e07ae027f6a121f9c118dea712
block FILLER_103_7357 4000 194f6ba5a5da91dc b6257dec7944c352b6 5aeffb93acf495d1136136a2b00c5f35aa
block FILLER_107_3126 4000 67abfed5d3271cd3 b61e27e4a5dbc7fa56 5b140eae456ec07fa33bd3de3caf57552c
block FILLER_10_2572 4000 8fdc03a2fd4a2907 b5dcaa31c54fd6a8e6 5bdd8dbed3985680f8a691af64893bdf68
block FILLER_111_6349 4000 03b806156a59641c b61d829499ef443dfe 5b7ab6798e902425f3e7b36a093d8e268c
block FILLER_115_3148 4000 b65ac321189bd22f b63c47e060d7839d32 5b4b6cadfd9c59cb45e136cf87aef75742
block FILLER_119_2393 4000 521aced937d4bc20 b6237dfa97fefc9958 5aef910e9e54f1ca25b84a2ce8e3d7d082
block FILLER_120_3102 4000 789d2ff3f4d37939 b61354e650d1d154d2 5ab021a406a099998a7c10964eb0c4a97c
block FILLER_123_6329 4000 e95f7e162c2e9bfd b6298d1ae8280976f0 5af2d562f0d01e2ddf8bb0f475396219d2
block FILLER_127_2710 4000 3c588de8a00bde88 b6214bc6a34f38ebb6 5b7e6907674db6ac91717dcebeb0f01b6a
block FILLER_12_2253 4000 e443aec4097216ee b5e8623fc4825b9dc6 5b6a37c2c49f0f8b07ad96b43249e9933a
block FILLER_131_5234 4000 44f617a3aa0afcb2 b6260aa014168b4b4e 597f106ab8c1904ea3638abaf99876abc2
block FILLER_134_7512 4000 42658918adc27184 b63212984f10c3d2ac 5b475bced4938c6010f2eb89b3ce418058
block FILLER_138_3068 4000 b7c56aab7c50c842 b60e402714fb6629f2 5c5d745165a40e354ac0002d48db25e568
block FILLER_13_5121 4000 a502d6911e5c3fb4 b6229cdf0eaae82bd6 5aa586d17fc850cdf37b97e775ff92d780
block FILLER_142_443 4000 866f2a52b7bcf8a8 b634206cd1eb3da190 5a2555318bab0ca937eb9e2cfda0b6237e
block FILLER_145_6371 4000 7babae91b3d2a737 b6123a50b19b753eca 5af0c52814b371aa20038f53a3486b3410
block FILLER_149_2524 4000 30a5e425c27390ec b5f00818cd637d433c 5ae70c2d5aec80969a8f29f524680f8a1e
block FILLER_150_2830 4000 a2af61d3804da12f b60474084c77bd6150 5ba859a4fd35844f4ca0507f334980a568
block FILLER_153_4405 4000 c576732b67c3abf1 b630745bdbb1f359b8 5c4078c561d8a4de4b1c44d2d1bb7162dc
block FILLER_156_666 4000 f09c1b454ef2d881 b63ed24f01db88a550 5b64932478c71cdba1545343142c7c8e7c
block FILLER_15_1768 4000 b3127d63e4d28aa0 b603cf921e1a6c30c8 5a8c327c078685f66472fa1f7db225a9a6
block FILLER_161_2891 4000 8c5874fee2871693 b627f249b4dc74460e 5b1d90510a8b8c2410d2d595d449ce296c
block FILLER_164_4986 4000 2f3c55791afdb6ec b62ac9d83e44aafe6a 5b283f9015f9222ba4a04fc20704fa77ca
block FILLER_167_7305 4000 760dc0de4d9822b8 b6001f1da2897c2728 5b4c562bd136be6815d4508fd02f2851e6
block FILLER_16_438 4000 1f0da4752abedc3e b5fe72eb8bcfd7f7ec 5a7a486a688ea9ee07dbc93ddc825a9b7c
block FILLER_172_3381 4000 deddeeb45dbef785 b62108d3c4b5296002 5ad69771d0ff4e7d90dc95e9b3b82e2012
block FILLER_175_4460 4000 c9e3e820d9b9977f b61cdcdd81bd5db9ec 5aa2257acc5be908565ee7a06a84943bce
block FILLER_178_6617 4000 48ad82aaf9b47bd1 b61050526093349b1c 59fda1d43dcce8f9fc6a686bbf2a4ab864
block FILLER_17_7370 4000 c9dd033e88b855e9 b60ac264c18f1d314c 5bcaec0907e899a9306f37a217576d9fac
block FILLER_183_2332 4000 20781ee4258a19f2 b62021bc0f3bdc6ed6 5b28730b264808e701aabc1e3261f4bfa4
block FILLER_186_3398 4000 023230a7d1dbce5e b61bbfd5b65a1227f6 5a5ac50939590fdd63bd451e81bf216dac
block FILLER_189_6544 4000 4aeb724e183ab9b1 b5ea527ae6e6ffb0b4 5a20cfa4767ac423420a8e0d16a25dbfcc
block FILLER_190_7374 4000 85ca1caa5a0883b9 b612c58f515e5f6a84 5b4ae9a764b1cf0114698e1fc238834000
block FILLER_194_4481 4000 d526b038908d0c84 b61f97e16ada97fa52 5b45b695a620515d96c5de71ffa6484890
block FILLER_197_6680 4000 3c329ead3193cf88 b6189fa7158a8d0eb6 5abb186c2c50a5534f3c70df535c8f6668
block FILLER_19_5134 4000 0972d4bdd208f10c b611a3a1ea70623d5e 5aa57ce80c6255ff31ae4e11bfb6a84ef2
block FILLER_200_5272 4000 9290f8e463792889 b627317e3f24fbbfb0 5b41fe61d401eb3dff628ceffa23ea61d2
block FILLER_203_6829 4000 c361e413ba91e402 b61a5e6d63f132229e 5abafdd936837b2848a803a6850048859e
block FILLER_207_3273 4000 30da7cfa74ecfde6 b60da341a6a4b52746 5ae437b5945557d86afc42291334175f20
block FILLER_20_2947 4000 0d011cb8bba9df63 b5ed6b39d5a94b93ae 5af93aa5fa0b88c93daa5c94c227dc8c24
block FILLER_212_3001 4000 f3d40b7806f04da4 b621c3ecdb4dbe273a 5a04ca51a4932e78653f0bca8c16b5bd18
block FILLER_215_6653 4000 45774c50b87dac68 b6201a09b293f882e0 5ad82ef95e906a8c8d812d3a8222726d22
block FILLER_219_381 4000 4d627dfecff42a46 b6241566ac0b89b5ca 5a572197cbecdd8c861473e3fba3708a3a
block FILLER_220_4724 4000 681eaed99062767d b6272b055e68469b88 5ad95321e7ba9b3b0f809bbfc8d1dc984c
block FILLER_224_2583 4000 7544324f75af9e99 b627da5273f082b118 5cd02bac8ca0d35cdf820d9ebb1f14574e
block FILLER_227_6148 4000 25b463d7b7a9535d b6100c0a3f1248038c 5b5dd54590c317f17139ca92614bdb620c
block FILLER_22_4463 4000 8621d2825faf12e4 b618e59b50348a0296 5b42164bbdfaef5144a63cb8a50f2890e6
block FILLER_232_3128 4000 e31df0fa32729eca b60a60994c990696ea 5b5ed6ab33ee5511c9968f18548f3afc1a
block FILLER_235_5068 4000 12d067d045509241 b61682d06f313f5a66 59ac166a6fb7c1e96d14dc7a8ed70cf8c8
block FILLER_239_3160 4000 8c2eb48f9ed3abf3 b6174f98d7d2919032 59fbb375662187d44abe05cb577bf8f026
block FILLER_240_4616 4000 ae79f188d8b5d204 b632f39623bf8ded66 59cb799baf10a2198408b6898b4018bc56
block FILLER_243_7225 4000 cabdb65bf02e7345 b615d48fe305c6b628 5adaf485d4da2743fea20857b1ad878986
block FILLER_247_3309 4000 fc1c52361e904792 b61509bd0eb9da7a34 5c0a614b3e922e42d142ef79bff4003a96
block FILLER_24_2408 4000 564cbe87dd357aba b6135f752f5146356c 5a618fc55277b52a08dd3957f853712890
block FILLER_251_6740 4000 05f2e5bb6e2eb222 b62bf3f7070c47d956 59dfb44c77485867bb6b5a07a5fe8c684e
block FILLER_255_2330 4000 8080826395a6b217 b633f1d4195080a650 5b6b13050ca2eb4f643e2d695d37b04ad4
block FILLER_258_53 4000 9ffffc494b9ea01d b6447adb07d1b222ba 5b1d7e78bd42fc64964d56f6bbe08137b8
block FILLER_25_938 4000 f7e58829af34b834 b622cf9dba2ec23264 5bd430648abfe940ee18467577c293d74e
block FILLER_263_4739 4000 def87472c86219f0 b6169ca8e8330881b0 5c9cff8bd72cbdb5c6b8742d2330a718ea
block FILLER_266_7235 4000 d788a0f37332a22d b638622bb1fa89bfc6 5a849d125d95bb3d0052f4f62066437272
block FILLER_26_2564 4000 fe44ea618b012c9e b5f6b386b9793be90c 5be9f8ad36b5b5a7d163ab7981120b9cc6
block FILLER_271_7607 4000 c22c4496892db4a7 b613fb58cd6f955e82 5add9c2014c0ec9d14808183b287e0fbce
block FILLER_275_3274 4000 c7d2af6ffa73192f b61c4839b087c9327a 5933f78303d7c11256e3a28eb59c536d6c
block FILLER_278_4203 4000 16d4127b3eed70bb b63463423084409e62 5aec648300061eba75974102de824bbb46
block FILLER_27_6688 4000 a9bd01d5d3247db1 b601d90032d1ffb18a 5a69d6451a5294d7e3552bda21c2179886
block FILLER_282_5257 4000 39a2504a93174ea2 b60479d601863f9e6a 5c7fd4bcb3b9f01a89fe06430dfe7ebe96
block FILLER_285_425 4000 860e6b97f1c38614 b60472f6e2b26bd660 5c42bc867149efa6e410bb78eb893120e6
block FILLER_288_2635 4000 b9fcab0837ec49cc b5f2290f157eecca1e 5a9fbc7d5ee344751546a73f28580a2f54
block FILLER_28_4936 4000 452ddf33e05563b0 b603c41d41dec5e744 5c5463a5dac13a3165a173316841a1b504
block FILLER_292_2869 4000 78e13b28177ec9d3 b60054b0d390dddcf6 5aef52fa8d2507cfae6a7e45b4829729e6
block FILLER_295_2364 4000 62f73ec1a3a1be18 b6239ad412ab0d3ab4 5af2cb5add0bc69ee67816b272effc2c12
block FILLER_297_7277 4000 e46c1b4b28fdcb23 b606cef1e4233886c8 596cd53a9a148fd818a4df18028d37f75e
block FILLER_29_5110 4000 f559d703f2fa5008 b5dbb43afb8c44399a 5a0f297136908653b12d1175627ec16ae2
block FILLER_300_683 4000 d0f4ddea9bf5830b b604e55135b56a57b2 5c16912296613b701edeb0ce67ff852f18
block FILLER_303_4549 4000 0719f4a7ad5564b5 b5f62ac4c44f95566a 5b7ea02b1f7e463563d96bf3e05fec48c4
block FILLER_306_2418 4000 2cb51c6ea564331c b5ef58b43727c1761e 5ad1aa64e894fa966cc960575d236b18fe
block FILLER_308_6324 4000 a3e442eeed43132e b5ea572906af11709e 5b56b04f2f469802c6b4499d8913d06c80
block FILLER_310_3356 4000 cba1a33d47ec49e1 b5f5e0cdc760052594 5ca0e8755193430e5038b4da555659fc9c
block FILLER_312_7121 4000 73fb4637f41982e6 b5f8df8410902fc66e 5b176892d1b222311480bcbf3db6b0be5c
block FILLER_315_4370 4000 043d76d58958d14e b601cb77645c586498 5ada082336dd49e92597bb1d596491e1e6
block FILLER_317_733 4000 f2e27fe0d24f4676 b6103eb986e2ba1d18 5bc2f27a9c7fa363e050de8e3db609b29c
block FILLER_31_4811 4000 a0b93c9febf4e1b9 b5e7e1e50a2b15d6a8 5b74b7dfbfc47d6e33fa794affb1c8f656
block FILLER_322_2663 4000 92a08028b51e8b42 b5ecd885de22c98326 5b7aff9eeb4f3a92988d300b14589fa048
block FILLER_324_6386 4000 0a31d762b35f17c0 b5f82fb7e92cf2bc5a 5baf940848643156b6e193b9422260dde0
block FILLER_327_3094 4000 e13cccf3677949c4 b605f4e52ce51d3fac 599a4c9c7dd4f062fc4fd3c7087e5683d0
block FILLER_329_6994 4000 0969ea9e2d7b33d2 b5f8a55c8e08623d52 5bda639c63ea95e76a5290ca4078a9fde4
block FILLER_331_4494 4000 0d89b60660f4333c b60505d0f0d360946e 5aa7b5dd2e0179b3b6f24345e910648b86
block FILLER_333_7212 4000 1fa47f307043a16a b5f34673043789af0c 5b1ab32367305ad5e59d863aa44a60c472
block FILLER_336_421 4000 7f21e5d5b60cf1ad b5d086ee39c1b2b9d8 5aca7d747e0d801e0d32e5c918e8a57752
block FILLER_338_7434 4000 aed3d2b86bacab5e b611c25f65768de6e6 5cbbd9e8fc9663862724cbf4087baf94a2
block FILLER_340_5074 4000 d05780dc1e8a0042 b5f4b015ce37f8ad62 5a080a20a2663b3f9cfce8f1b3e2a08452
block FILLER_343_284 4000 a0525efa38b68381 b6035593219a24d478 59a652952288e89182879919701153d3d0
block FILLER_345_7557 4000 5271c323d3920684 b6030c0aa0a0551d68 5c18449888dc9afdf2ffcb1e59cbc9664c
block FILLER_348_6849 4000 c388f92fc93d8b9b b5fb91f6734b5cd8e8 5b99ab59f4adb94b519944a59f3f847daa
block FILLER_350_449 4000 0ced549de471cec6 b5f3fb9fda7a9965cc 5b87fc4b2ce27960ba543e7107ec471c66
block FILLER_352_7010 4000 fe82545dc0c9ddab b5f6792443cac08c7e 5a8767533d40a9324de0fb827b4cd31562
block FILLER_355_1682 4000 1be121ef0172b564 b6020eab86c2e085ec 5a4319ce605e9ef68d1deb96b9e7ca9ee8
block FILLER_356_5268 4000 5b4f0ca1dbaaa39a b5e1ac6558b0f76be0 5a7a6dbf187c1325611289533ce5f8c664
block FILLER_358_145 4000 2b78f69bc17a8b40 b5e5e8699f99119c86 5b906251d2f6847fc7aaa5975a2d2f353e
block FILLER_359_5048 4000 18c340100c6516f8 b6072459efc1462378 5a419a1721090e6f0be136a3342e9e8e6a
block FILLER_360_4481 4000 3ef4db7f08b3fb8e b5f6f0a30cbf372190 5bd508263220845ad7bf2d5a070d1320ea
block FILLER_361_7290 4000 8555b6e0a2ebe460 b5da65da734f50205a 5baa8b19c1938b7bda91e8a76ba0bab2be
block FILLER_363_3768 4000 b2b778588cbbac64 b622cedc8221675130 5b644c3a84f8d99c57852f13f8c0ea6670
block FILLER_364_6819 4000 872553010949e8df b6086df2459b809050 5ba90aef6547f059b9287da0a5de8798ec
block FILLER_366_3774 4000 1a2c7c7d24ce17fd b5ee3cd93edb98b3ba 5b2193a97532bf45793fa8321b5d468bb8
block FILLER_367_618 4000 33978d9238c9fe54 b5da675b0747af75d2 5b4b5ace982dab429295c2de11897ad20c
block FILLER_369_2327 4000 d0f4f4f81973ab95 b5fca679b2dc0fa766 59e6262bd9a36904e899a3b5ee9ad11406
block FILLER_370_1494 4000 d720c68a7797fcc8 b5d9516859fdd63d98 5bb6353b524cce400da8455e57ae2196e4
block FILLER_371_3888 4000 863ddbb48c2155c1 b5fd950baf0deacd8a 5b529d971faf28ecde53b487c44dd3f8f4
block FILLER_372_5730 4000 f8690497dfab3f33 b5f46aa9ace5ff7078 5a7b6d35680f5e2858402313b1753ef522
block FILLER_374_1164 4000 5a4e41b38f453f25 b5ee78f04206173712 5b569eeaffd009f00102c9562ff76ba782
block FILLER_375_3424 4000 b97f669d0dcaa29f b5dce102fd082b27c2 58ff41ccd080c9077b91f9694df09a757a
block FILLER_376_5017 4000 f245df2d0e356fc6 b5e2d758b1943eb440 5b0c7f42fcabb35be652c197fe1c71c8fa
block FILLER_377_6318 4000 3db991600b5e6a3a b5c03d69f974520e1e 5b8d41219ac7e5e58f019a6ac8b1aaf62c
block FILLER_378_7662 4000 d370c3324d8b8c78 b5f40446d29b5d1f8c 5ac2105554ed4455e4b1a31560143f5bb2
block FILLER_37_4300 4000 1fddbf5a1d661efa b5c8215a232a23bca2 5ae18bf18616b0ee1b9def1a6d5b356552
block FILLER_380_7360 4000 f3dbdc0ba0ed0c72 b5cd36e5ab52874692 5b70106a7ea16965c26b1b2ac36d071d5e
block FILLER_382_1810 4000 b4dc2f462a056c8e b5a3ea8d7b5a9b53bc 5ba26b5036a4c850d1c7ac05b6e1b637ae
block FILLER_383_2822 4000 fc66bff7145072a8 b623dd5b1cf94108b6 5b06e637d65db5134d61095b0395044bd2
block FILLER_39_4995 4000 4b2ce16d8dcfad61 b61db1fdc802f4ca5e 5951f96f8d28fab53188e04b02ee9b0a5c
block FILLER_40_5148 4000 a5a6c1d3c215cb92 b61e5eed719ead217a 5c9db4f63289b942bdc10f1831f4f59a04
block FILLER_43_50 4000 c70dc8674279d16a b622f9fbeb72de0574 59e8495adb1a36ddaab669e4d8d318bbd2
block FILLER_46_606 4000 791696f90517a9cf b62aa6425e91103aee 5ae62813a1fd459d43b6f76522cbc1b2ec
block FILLER_49_6210 4000 00cbef436c106734 b5d91c7bc6994a55e6 5b8bccf4869d0e6ff8383e1e26ff7cc4b4
block FILLER_50_6804 4000 467f2fa1a5c55d65 b616d8cb8a7755412a 5ca82d6abb40879e3a9392e49eac62788c
block FILLER_53_7085 4000 5e4804f7da424737 b620a69c7493874f9e 5b1638523617cf83713b2a09cdd0e66e36
block FILLER_56_7656 4000 810cb5d96b802a1b b62a463c7daf7e9192 5ad9eed3999931cb7b8c7a63f5b789cd06
block FILLER_5_1686 4000 17b62cfae12a740e b61048440ba1d796ea 5a2581d3d1d78b11ac95a78ed7fc234b26
block FILLER_61_4393 4000 1638b77ce6c57b51 b627e6660e7c062fc6 59e544e0c51a9eeb60e80ec841e43f348a
block FILLER_64_6436 4000 273b6dbc179d302d b628188bb7623c47d2 5a51e66e3edad1772d357940018696d804
block FILLER_67_7357 4000 e69a4758f73891f3 b5fc9c0d9f1523d0ea 59f022faf2e7d914e27799c924c4ba525a
block FILLER_6_3801 4000 e4b8b47fec5c4970 b60750e2649b510f7e 5a0009744b6280af53c24b5a45e6a0daf6
block FILLER_72_2773 4000 1965963bb0d9fe1b b608910e7b74b702f6 5b27790f4958ea2fbb023a285b4e79da2e
block FILLER_75_3363 4000 0a33fd789725c39d b60d1a46a3a6ec6bee 5a0dc7158ccda9f32cc9940c0ec2e6c598
block FILLER_78_6706 4000 0be2e3c616bc8d91 b622281d57c8479f08 5b982819c5749126b1fc13e75a26a77354
block FILLER_7_772 4000 30cd870cff771eb2 b61f4f44bcad2aa2c4 5a5b8848587ff84d9146b2d9ad8c8f5390
block FILLER_83_3142 4000 f09725a7b0259b8a b6169c22a0b56f0bda 5af9d398cb56ceee1d75e640a2a754883e
block FILLER_86_573 4000 d0fee0414a0292d7 b6278bf7f6a19fb5d2 5b27a162e28157c7de426f0da345f8cf08
block FILLER_8_1102 4000 d50b01f5188ce5e1 b5dcae1ff2a226cb48 5bfd322bcbd9161ba4fdf0c67a1d5dcb74
block FILLER_91_180 4000 dcfde8de4b5ecbf3 b63e59ae04cbef059c 5c28f9957df3feaaf7f1f4968ae9debcb6
block FILLER_94_4344 4000 dea90c60f5c36006 b63951c0bc60277d28 5c31f49271a0c7c04e633d33740530f3ac
block FILLER_97_7149 4000 2ce89b769c96c815 b6294f100b3e1f634c 5a2f707dd06542c9ea0487e666b13fd194
block FILLER_9_4676 4000 4367f951cf10d591 151528e090b130b79cc a5926b2ce51d5da41b04c471f007cd4bc8
block TAP_TAPCELL_ROW_15_2857 4000 6aa866d38f7b50e0 fa55c4011ae4c0f388 7bddbf85af2bbccb3fb7ad09483e373b56
block _088250_ 4000 6f6251faf716d990 bfcac198a9402b7094 6051150bb9fdf55ff2f80b5741172755ec
block _092336_ 4000 d491e71d18f9bdb3 aae5c74b9af6be6a8e 573f9d1af538d6c1543574057fc1cba3b0
block _096381_ 4000 d528d85ff968aad4 ba81f5453cf419c01e 5dee6a007e41f1b69787e01afe4cd48252
block _100480_ 4000 3c9c64d768a38868 b88566a4c68cb6eaae 5bf0307638db0a87de345ed39861411fd0
block _104513_ 4000 808af5d6692a53ea b6b14126ff2b2695fc 5bf0c9ae9e06a5d57191793e65a354d620
block _108588_ 4000 dc412dd41a0ba87a cbf1b2ce53f4fcda00 6730490f8439a1f79786d90810702285ca
block _112771_ 4000 bcb20a15eb196a88 107566d4fc609254044 83af6c5fe45cbd6d2773c7c9762b9d4184
block _116827_ 4000 ea8437cdcfc1558f 113285ced3d3d4331bc 893d645daed3250311eacb6dd4122228fa
block _120853_ 4000 79a620d81caa8636 b4316a2b0645d70824 599c755d2db97f3e1bb8c81832b7e2458c
block _125180_ 4000 9c4f9353fab38ca8 b21cb96f29b50e5188 5921f8a991234e7065c690868f9ecb9a3a
block _129539_ 4000 ea333e89c6597818 e274bc5b49e390263e 6facc7c4aa362de76aba1e165f436b20ce
block _133752_ 4000 b75e62dd89ce3b2a 977d9acc23e62e5cb2 4b4e51655165d70ebfb3f205519db2ac38
block _137855_ 4000 aa905e2a9245b09c bfbb0961b5524ebd24 5e855e19fbf9d69e91a419e7079b48ad66
block _141961_ 4000 660d9628c87809f7 a10595c6685a4365ee 5230e68db23f5db32c753cf19942e0b404
block _146053_ 4000 6d2c3587be2e36d9 922a2fa490a769eabe 496e79787a4f45f9e0ec9c50b23352cd96
block _150094_ 4000 49236fa0524e1cdd a8e8cac48b49de5c16 5480b60aaa9e8c886ca09be1d83cbd60fa
block _154168_ 4000 77de3d41c9a2609f 90a2bc5dfa09107162 4723c87fc6a4761adba0ddd09c92adb0a4
block hold13520 4000 f374aae8d6200275 eadf33a0a809ec7eb8 74ef00349e1784d4fe08dbdfe68b56148e
block rebuffer2530 4000 0f7a2d6ad27a5471 b7c3238371d91394b6 5b9d904f1047d04c70f7f57ebf3ad73480
block rebuffer6894 4000 139792763ee44c2b db52e7a837e526a088 6f86402c47dfd77d30be70a6d2e2e2a73e
block u_context/after_last[239]$_SDFFE_PP1P_ 4000 bf39f3328a60956a 16f08f6f955b3e56c28 b873c403039cd68e56971d42202edaa634
block u_framer/cq_flow[1][4]$_DFFE_PP_ 4000 e565cc5ed79aadc8 16faa61f2204cd6a5e2 bbc54033780db595565279ab1a69e01f5a
block u_framer/u_in/u_beats/entry[5][15]$_DFFE_PP_ 4000 e985547aab11cb44 16fae136cf8b0e76530 b57766cd1d43697bd0b586e1c4e514878e
block u_regs/secret[112]$_DFFE_PP_ 691 130eebebdaccda7d 3f4b3b08e5a31b479a 1f946eed19f4e4da8762bef375b9c4431e
layer V0 3183736 868e50b07f4f5c0a6c71d9d8628425f710c709d14e6e1d3ada7b4a7fc81732f1
layer M1 2501722 002a1dc76ba15071ef507b689ed40a9676ec37e34a24e8f833406f8618da6df3
layer V1 3682391 faca6a76f5b626780f41af5d8c9ca052ae3f84bceabaa4c050db86bd503edae3
layer M2 480973 55a0e00c1613a22429f341bcb3ff7ca9153d308a2a5d43114daf570d7f8c028b
layer V2 467620 626eb9da08a94cdfd2ff14422fb1583b4100447fd7c50a480a710dadd051a496
layer M3 249031 a6d59f58a307a5d2ae0ab54e312855134c8c5f6285605680266b89b81a6d6825
layer V3 180843 9d34cdfdb1f1a1c53eb310481d250bd4ebddee945173a910de931e76643ffe7f
layer M4 119862 693409832d40ddc1235deaf2aa5535218cc92ce6a6822c44d57d0ee25e5529ae
layer V4 121248 1837bbf431ef8b1e645e84241e47387ca2ccdbb78a2c8e598f47f8b0bb08058e
layer M5 40092 f3823ae0cd86aa076738150ed37105af0aec08b21488d45e2af1e6535911ece4
layer V5 33364 fe97864bfe483a1f32c00db1e4041f7da1407b9f232aa92e9fd8ade595254dbf
layer M6 17641 b69c0575b82a579cbb2454ed93d55874ca6a8748e0028dbddcd453ab3969b8f6
layer V6 55702 ccc7dd20d4080d1281554cf80d2f4686c163dada245d4aa928ddcff172731e4f
layer M7 5584 9acddd89e85335ccbc1092a14bbc21e0ed2549c3ca4163c4c0fc54f41e68b030
layer V7 97461 92d60db6bc81066245b4f822e61e0adb962f7080189d9dddd5603738427ed3b1
layer M8 53 6df514af2b7666a1cb09b443f7846ad1fb3d3223b7322b8dad622299b5f68afc
layer V8 26656 bdd6114a7b09fb6c755ea2bd1c3adc588454e9ee133a3a959d39fe9f5e7188fc
layer M9 34 31fb3a3ab1809596ca4f2e0005c1eb3434b111a9c5bf4566de91f3db24104cef
layer V9 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Pad 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
