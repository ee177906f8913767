# written by scripts/fingerprint.py write from ktx.def and its GDS; regenerate it only from the delivered layout
die ( 0 0 ) ( 414720 103680 )
pins 458 cca1f7b54880316609f1b067008d50f2f105fc87f2cef399dd61acae3cc85987
instances 677172 8c043d069636ac1a0caf6ad16c2b0bd606a6d0df11eb4bfd3f49ba65914baace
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
master 31 AO221x2_ASAP7_75t_L
master 32 AO221x2_ASAP7_75t_R
master 33 AO221x2_ASAP7_75t_SL
master 34 AO222x2_ASAP7_75t_L
master 35 AO222x2_ASAP7_75t_R
master 36 AO222x2_ASAP7_75t_SL
master 37 AO22x1_ASAP7_75t_L
master 38 AO22x1_ASAP7_75t_R
master 39 AO22x1_ASAP7_75t_SL
master 40 AO22x2_ASAP7_75t_R
master 41 AO32x1_ASAP7_75t_L
master 42 AO32x1_ASAP7_75t_R
master 43 AO32x1_ASAP7_75t_SL
master 44 AO32x2_ASAP7_75t_L
master 45 AO32x2_ASAP7_75t_R
master 46 AO32x2_ASAP7_75t_SL
master 47 AO331x1_ASAP7_75t_L
master 48 AO331x1_ASAP7_75t_R
master 49 AO331x1_ASAP7_75t_SL
master 50 AO331x2_ASAP7_75t_L
master 51 AO331x2_ASAP7_75t_R
master 52 AO331x2_ASAP7_75t_SL
master 53 AO332x1_ASAP7_75t_L
master 54 AO332x1_ASAP7_75t_R
master 55 AO332x1_ASAP7_75t_SL
master 56 AO332x2_ASAP7_75t_L
master 57 AO332x2_ASAP7_75t_R
master 58 AO33x2_ASAP7_75t_L
master 59 AO33x2_ASAP7_75t_R
master 60 AO33x2_ASAP7_75t_SL
master 61 AOI211x1_ASAP7_75t_R
master 62 AOI21x1_ASAP7_75t_L
master 63 AOI21x1_ASAP7_75t_R
master 64 AOI21x1_ASAP7_75t_SL
master 65 AOI221x1_ASAP7_75t_L
master 66 AOI221x1_ASAP7_75t_R
master 67 AOI22x1_ASAP7_75t_L
master 68 AOI22x1_ASAP7_75t_R
master 69 AOI22x1_ASAP7_75t_SL
master 70 BUFx10_ASAP7_75t_R
master 71 BUFx12_ASAP7_75t_L
master 72 BUFx12_ASAP7_75t_R
master 73 BUFx12f_ASAP7_75t_L
master 74 BUFx12f_ASAP7_75t_R
master 75 BUFx12f_ASAP7_75t_SL
master 76 BUFx16f_ASAP7_75t_L
master 77 BUFx16f_ASAP7_75t_R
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
master 89 BUFx4f_ASAP7_75t_SL
master 90 BUFx5_ASAP7_75t_L
master 91 BUFx5_ASAP7_75t_R
master 92 BUFx5_ASAP7_75t_SL
master 93 BUFx6f_ASAP7_75t_L
master 94 BUFx6f_ASAP7_75t_R
master 95 BUFx6f_ASAP7_75t_SL
master 96 BUFx8_ASAP7_75t_L
master 97 BUFx8_ASAP7_75t_R
master 98 CKINVDCx16_ASAP7_75t_R
master 99 CKINVDCx20_ASAP7_75t_L
master 100 CKINVDCx20_ASAP7_75t_R
master 101 DFFASRHQNx1_ASAP7_75t_R
master 102 FAx1_ASAP7_75t_L
master 103 FAx1_ASAP7_75t_R
master 104 FAx1_ASAP7_75t_SL
master 105 FILLER_ASAP7_75t_L
master 106 FILLER_ASAP7_75t_R
master 107 FILLER_ASAP7_75t_SL
master 108 FILLERxp5_ASAP7_75t_L
master 109 FILLERxp5_ASAP7_75t_R
master 110 FILLERxp5_ASAP7_75t_SL
master 111 ICGx3_ASAP7_75t_SL
master 112 ICGx4_ASAP7_75t_R
master 113 ICGx6p67DC_ASAP7_75t_L
master 114 ICGx6p67DC_ASAP7_75t_SL
master 115 ICGx8DC_ASAP7_75t_L
master 116 ICGx8DC_ASAP7_75t_SL
master 117 INVx11_ASAP7_75t_R
master 118 INVx11_ASAP7_75t_SL
master 119 INVx13_ASAP7_75t_R
master 120 INVx1_ASAP7_75t_L
master 121 INVx1_ASAP7_75t_R
master 122 INVx1_ASAP7_75t_SL
master 123 INVx2_ASAP7_75t_L
master 124 INVx2_ASAP7_75t_R
master 125 INVx2_ASAP7_75t_SL
master 126 INVx3_ASAP7_75t_L
master 127 INVx3_ASAP7_75t_R
master 128 INVx3_ASAP7_75t_SL
master 129 INVx4_ASAP7_75t_L
master 130 INVx4_ASAP7_75t_R
master 131 INVx4_ASAP7_75t_SL
master 132 INVx5_ASAP7_75t_R
master 133 INVx5_ASAP7_75t_SL
master 134 INVx6_ASAP7_75t_R
master 135 INVx6_ASAP7_75t_SL
master 136 INVx8_ASAP7_75t_R
master 137 MAJx2_ASAP7_75t_L
master 138 MAJx2_ASAP7_75t_R
master 139 MAJx2_ASAP7_75t_SL
master 140 NAND2x1_ASAP7_75t_L
master 141 NAND2x1_ASAP7_75t_R
master 142 NAND2x1_ASAP7_75t_SL
master 143 NAND2x2_ASAP7_75t_R
master 144 NOR2x1_ASAP7_75t_L
master 145 NOR2x1_ASAP7_75t_R
master 146 NOR2x1_ASAP7_75t_SL
master 147 NOR2x2_ASAP7_75t_R
master 148 NOR3x1_ASAP7_75t_L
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
master 164 OA331x2_ASAP7_75t_L
master 165 OA331x2_ASAP7_75t_R
master 166 OA332x1_ASAP7_75t_L
master 167 OA332x1_ASAP7_75t_R
master 168 OA332x1_ASAP7_75t_SL
master 169 OA332x2_ASAP7_75t_L
master 170 OA332x2_ASAP7_75t_R
master 171 OA33x2_ASAP7_75t_L
master 172 OA33x2_ASAP7_75t_R
master 173 OA33x2_ASAP7_75t_SL
master 174 OAI21x1_ASAP7_75t_L
master 175 OAI21x1_ASAP7_75t_R
master 176 OAI21x1_ASAP7_75t_SL
master 177 OAI22x1_ASAP7_75t_L
master 178 OAI22x1_ASAP7_75t_R
master 179 OAI22x1_ASAP7_75t_SL
master 180 OR2x2_ASAP7_75t_L
master 181 OR2x2_ASAP7_75t_R
master 182 OR2x2_ASAP7_75t_SL
master 183 OR2x4_ASAP7_75t_L
master 184 OR2x4_ASAP7_75t_R
master 185 OR2x4_ASAP7_75t_SL
master 186 OR2x6_ASAP7_75t_L
master 187 OR2x6_ASAP7_75t_R
master 188 OR2x6_ASAP7_75t_SL
master 189 OR3x1_ASAP7_75t_L
master 190 OR3x1_ASAP7_75t_R
master 191 OR3x1_ASAP7_75t_SL
master 192 OR3x2_ASAP7_75t_L
master 193 OR3x2_ASAP7_75t_R
master 194 OR3x2_ASAP7_75t_SL
master 195 OR3x4_ASAP7_75t_R
master 196 OR4x1_ASAP7_75t_L
master 197 OR4x1_ASAP7_75t_R
master 198 OR4x1_ASAP7_75t_SL
master 199 OR4x2_ASAP7_75t_L
master 200 OR4x2_ASAP7_75t_R
master 201 OR5x1_ASAP7_75t_L
master 202 OR5x1_ASAP7_75t_R
master 203 SDFHx1_ASAP7_75t_L
master 204 SDFHx1_ASAP7_75t_R
master 205 SDFHx1_ASAP7_75t_SL
master 206 SDFHx2_ASAP7_75t_L
master 207 SDFHx2_ASAP7_75t_R
master 208 SDFHx2_ASAP7_75t_SL
master 209 SDFHx3_ASAP7_75t_L
master 210 SDFHx3_ASAP7_75t_R
master 211 SDFHx4_ASAP7_75t_L
master 212 SDFHx4_ASAP7_75t_R
master 213 SDFHx4_ASAP7_75t_SL
master 214 TAPCELL_ASAP7_75t_R
master 215 TIEHIx1_ASAP7_75t_R
master 216 TIELOx1_ASAP7_75t_R
master 217 XNOR2x1_ASAP7_75t_L
master 218 XNOR2x1_ASAP7_75t_R
master 219 XNOR2x1_ASAP7_75t_SL
master 220 XNOR2x2_ASAP7_75t_L
master 221 XNOR2x2_ASAP7_75t_R
master 222 XNOR2x2_ASAP7_75t_SL
master 223 XOR2x1_ASAP7_75t_L
master 224 XOR2x1_ASAP7_75t_R
master 225 XOR2x1_ASAP7_75t_SL
master 226 XOR2x2_ASAP7_75t_L
master 227 XOR2x2_ASAP7_75t_R
master 228 fakeram7_256x256
master 229 fakeram_256x128
block FILLER_0_10 4000 6148f28765a90fbf cf384db9478d7f25f0 6793b08e8191cc6ed13e5d3d0093774790
block FILLER_100_6788 4000 dd37bafc067579d4 cf74cc1f3b52905f64 67fda84556f2060021867d47824e891fd6
block FILLER_104_254 4000 928662bec7a3952f cf6662be6fb0c6aa10 670eb97ec340e7d30e03c4f813332d83ee
block FILLER_107_4255 4000 89b9ce4987a8fb60 cf6fd7794b5dc680c2 690279f8436e8e8916cedbeb39c7112634
block FILLER_10_2840 4000 e8ec323164619555 cf58f33e845be51124 6939174b732685a01a686ed099a575cf10
block FILLER_111_6575 4000 27b7e08419e8c2dc cf5c52993bbf42cabe 65c3c4c2e86b801ad5425169b521d9a89c
block FILLER_114_797 4000 16dda48689c2a81d cf8e5d3330997e378e 682d50055d5984ae97be1794b333e12d9a
block FILLER_118_5141 4000 52a22409967155c3 cf73c0b77cebb1ec40 67e4dc81f9b9d9dcbcb8b2e157df2d25ec
block FILLER_11_6771 4000 e89924846a1ac958 cf5801c260510140c6 677142babc4f7553500312843b5b514566
block FILLER_122_7053 4000 16f21db5619dd125 cf886ab56d0dfb23ca 68a75955c01de0a00e4c699e5c5158fd9e
block FILLER_126_2607 4000 d871e6b94a4d3ba2 cf5f8ba2ec883211f0 68cca5c062f1cbcd73cf805ae2d4e4b7fe
block FILLER_129_4634 4000 32f428959f161b24 cf1fa2f9932944796c 67b6a1a2134a8086998d99bd300b656d46
block FILLER_130_4707 4000 2d23042206c2881c cf850838d212770da0 68041320ec627c92cece860a575298659e
block FILLER_133_5236 4000 7509456a7204d115 cf53ccd6184ea988b6 67b0b9b22f0fa1b899341e7b4edbde9e5e
block FILLER_136_6221 4000 aa78b7efadc04a79 cf7bb12fddf2dd4bce 67deab0dde367b78cdba4e58c727393efc
block FILLER_139_661 4000 972b2358718613b9 cf76ba010103458ba4 6815a16f382a3a851f6f463938cf5bd050
block FILLER_140_6253 4000 df03cd4bd8ac7b7f cf8ce9d2d01b20bd0a 68e5761ba0801be7dc5a4ce159c1b75450
block FILLER_143_7516 4000 363d734efe5d06cd cf5b25935f83562d64 678d06fa008748fe11032671f4042503fc
block FILLER_147_2773 4000 0bf5e2a7f7e39649 cf6ed6a9865a918c52 68b34c66c1f0abbad2fd528fb21f35b940
block FILLER_14_2230 4000 fbb8279268953286 cf300ccf7d52ddf2d0 67cfbebd0d3678208b0a7126510556b822
block FILLER_151_4407 4000 301791c7067c0ca2 cf7f65577f33cfd326 660aff16a5c8fad21f64ee41423b2b3810
block FILLER_154_4848 4000 b366791b0b640958 cf7b263e605a02b9d0 677944f67f74dbb38f85af15b293d1343c
block FILLER_157_611 4000 457dca731776eca4 cf87c07bcdb7eb9766 6936410e6dcae860eb1cb14e1061417cc4
block FILLER_15_342 4000 9970fad763006317 cf6b7b9b6ea8d70748 65d21352e888fb16c705e45065dff90762
block FILLER_162_2316 4000 9c2c9b78b0c3d375 cf919fe79dc481761c 6679f3f6c53a756d2d1ead4a9ab2903d8a
block FILLER_165_3382 4000 8f6b723cad85a20b cf7ed25e0c3cb68eec 66ed99f08088d34290801e6670bfc987ee
block FILLER_168_5042 4000 22767bf40d0f882c cf45fe8c2a37852316 66f1b04f05cc8ab2c7dd70c791cc4ada6e
block FILLER_16_7148 4000 40a1f20433cd1cb7 cf65e78f031e3834b6 64e481db35efb500e52e2237b60c854936
block FILLER_173_2327 4000 1e880eebcae250c3 cfa5c37b851736cf58 676fa6b55ff4ee7c6250367751d9528784
block FILLER_176_420 4000 d08771622e234947 cf66e657cb6f6bc44c 67aa01423182fbc0eaa8007f27833f7790
block FILLER_179_568 4000 86b1d05ed6e0b159 cf60ed91014d16d4e2 682b185607f3fff7ba8f99b6e9ae9241ee
block FILLER_180_6824 4000 eec5aab40b931da3 cf76a3db6465b5b6e2 691675a7b4bce117100af97663fa0000b8
block FILLER_184_20 4000 b8bc9f43147a4958 cf6199dc8efdec8bb8 6765c754c6b90bca899e34f4315939f8de
block FILLER_187_4260 4000 e3afd4319c41f56f cf49dfda00684d5b7a 68d5d07d520a3bdc6ab298b74d6cf6069a
block FILLER_18_2690 4000 30bc90a286248151 cf522cd946716528f2 66d2c25dc56d34c072b0f47f0a5e3515d4
block FILLER_191_7550 4000 1bfe4d6a1d472bb3 cf6a606399c0728e98 68e4c56e2bcacb27716045010c869cefbc
block FILLER_195_6215 4000 42fd42b1802bc1ef cf68ebcc21c2aa6d36 685e314abba37bf079263f8b0f643a9e76
block FILLER_198_7617 4000 3ebf9eec9e0b5215 cf739084724ec289fa 66363a6c7a1813cf095339c9e17a939b7c
block FILLER_1_2234 4000 df9d83b28ad0352d cf4f314dbbc6c0a854 686662831de87780612ba70e114885a36c
block FILLER_201_6736 4000 b5eb1f6ac2ae0c4e cf5a6636ee6d0e81ae 680f4bce1bdf50b3b52669d6860677c49e
block FILLER_204_769 4000 a9ee9ca976fff7bc cf7cdd8a3d1345dd84 6997b73064e855faf39220786bafea7a76
block FILLER_208_4414 4000 8eab397dec4204cf cf4d78b8dad74b0a3a 6755a7f3106729954c8ad0ff749bbeeb58
block FILLER_20_7027 4000 5d6be61ba6f6ee7c cf71e8b6e7d6729c4e 66fa2216e03a5bdc97b264f3b203733d0a
block FILLER_213_2655 4000 0888515a5067aa03 cf80e4c7a2cbca353e 6718b1210acbf7fd2caa9c5c36b7a797d2
block FILLER_216_396 4000 063363bb6af852c8 cf79f1a1a329ff3b12 67127138a4d406b098465d1cba54ca05aa
block FILLER_219_522 4000 0e87dbc12a9934ee cf6419f641e659c058 672088788502d3a6e5ea23d5b358859bae
block FILLER_220_6811 4000 58e0d01d8b57b42a cf887b31f9a446b2bc 6798ffc8870a50c4e88ca6988af3f095c6
block FILLER_223_7404 4000 c48aaac6d9e3f7f9 cf6ced6cb0e07c46f2 66f464a4d7c8d8b5976c123ae5019e398c
block FILLER_227_2573 4000 93851b418c39856a cf8f1f2333af3e3e58 6860ceb42ba841e5a38ebee27c054aed60
block FILLER_22_2210 4000 3b05d1bae18935bd cf5eeefe3af05552e6 666ee357eaa516aa7d720a6fa08b82d3e2
block FILLER_231_6099 4000 8868942983176443 cf5a15d25656fa75ea 68988f6584977e41981a78799c583afe64
block FILLER_234_6750 4000 5c9664f39b95ca67 cf8689e15a6d2e011c 68adfe26e155bc05c60a8c797e04af776c
block FILLER_237_7487 4000 a27368a132b7dc4d cf94037756723d9d84 68528939afec7b017706a76cc4648f8c52
block FILLER_23_5513 4000 6782aebe8a6fb20d cf7796fb60bed27cfe 67216e939068fae04f1968105c2220a1b0
block FILLER_242_5191 4000 495b13d39dc1ddad cf8dab11874faf2012 67e20969dbc1920dd255ccc47c63f1b22a
block FILLER_245_6871 4000 05771d28738b11fd cf84e3a8167be35e90 674576f1d8425c1b42099a8784a663006a
block FILLER_248_7608 4000 a369009e831a7b1d cf4e927b91add54b6e 674d39eb240ca9f9d1efbad5748dfe685e
block FILLER_250_4270 4000 b4559b3e6f6c02be cf7cce7312622ddf88 687726f3f839a6ee78160302d82eb7a532
block FILLER_253_4284 4000 f5e4d060e2612998 cf6c0898e0325ef94c 674d6401b257327e7432cf98c2274645f6
block FILLER_256_4246 4000 bd5b13c05e18c43b cf7c5280c136900ed8 67b51165af7d8d5e9dc287aac92441b758
block FILLER_259_3368 4000 3572d828e839c33f cf80909eb5d59f2390 68373aca3908128742550322b5f83c81ba
block FILLER_260_4871 4000 faa07659f6058531 cf6a9d9e9d34d4c708 67d89a95ba68d29828bcf6fa0e86c5a6c6
block FILLER_263_4906 4000 5bee67b8d4b87511 cf6c67b3efcf05dfbe 68c1c0bae0e5a83d4980d552b353b9d572
block FILLER_266_4793 4000 ee5bed4411ec7874 cf92b39bb635398cb0 6731c0313d03282131c00b7a6b14742938
block FILLER_269_7427 4000 8c29ff886b7ef73e cf59ddcaa668b3d028 678b9cc1b2471cae61460654162ae36c1a
block FILLER_271_372 4000 45528119dcdecee3 cf92fecb5e7d8773c6 687091bccd5ec7f36c784618ca5aa486aa
block FILLER_274_329 4000 1c5162f0935aed6d cf5b15c87ec7b8d326 668a0400241e4002c4c1abccf6c695bc30
block FILLER_277_4212 4000 d2a98d20f387a1c2 cf7752e2936849a312 662fe7031018079c7c00e87d933f5ef5e0
block FILLER_27_2275 4000 1b3ecdd3c292092d cf80a1bf36a90adbf0 6793e05043068f1766634e3f46b3dea642
block FILLER_281_6091 4000 083042935a42f05c cf73d302fb563215c4 682e6c91260b702ae8c3a405be9c603424
block FILLER_284_6142 4000 98500bf71200b017 cf7b1ebeaf7e61ad84 686290424363e68530feed9ee0a4db31a2
block FILLER_287_5271 4000 ba3ad1f0b230f3d0 cf7148d256ec25a00c 68113b04f5502382ce72a4c11d989957c8
block FILLER_28_2403 4000 1aa7383861cf7635 cf6e6ab018c2a49ed0 671e8af5c3056a68ca4c4f70bdfd8179fe
block FILLER_291_5175 4000 fe003001504d76de cf78b039a550d3cc5c 6a4eb79a51d4b1504cf9dd70a0e97949ee
block FILLER_294_4472 4000 eab3853bb0fffb6e cf80a98188c503a8aa 68adf583993734db219c0b9ddfa3dd7d74
block FILLER_297_4214 4000 c74233ccfba71f84 cf6f7cc494f6768858 66bb75a61303d7bf8fa8ccde70b8b120c8
block FILLER_29_2379 4000 2c1eae0745835bad cf4467cb0576bac154 684ae0404e75470e0e7cdc64491fc62e20
block FILLER_300_4269 4000 1a8cf9bc4854c99a cf4a376e10b362b124 67959fad6c72f620fc342d703456b15b3c
block FILLER_303_2261 4000 c3f2ddb9ba093be1 cf6988da4b1d902474 68ed2286bea40eed2a025895e9337a9374
block FILLER_305_6123 4000 049a320b7ee449f7 cf54e7f38987ba83ea 66dabc372d3b387c20e85aca55635344e2
block FILLER_308_350 4000 ece95dc551b47624 cf61af7d79547f7fb6 6702075a72873b51e8088825e8c50430c2
block FILLER_30_7015 4000 b5d7db91f19234e7 cf5d27070740bc19cc 680d8b34234bbc7a56bb4cbce0b494c3e4
block FILLER_312_4948 4000 b97ff7651e2a2dfa cf5fdfdc7a9429c296 687bd19882176b42e11f99c38256079ce8
block FILLER_315_170 4000 4de78f156fe8d682 cf6045173278546ad2 66cd37a6a4ff0ae465011833404b26528c
block FILLER_317_4910 4000 1b8eadaaf5626440 cf6198f5f612423fa6 68a7d9bac8af3087a0c0e95af7b3d7de00
block FILLER_31_188 4000 9184288cdd1943b1 cfa1e6c494d5f3827c 683ddfcca8f7915b7f7fae03fd8ca66152
block FILLER_321_598 4000 15592c0359f1f030 cfb9f98c71aac02b1e 67c4f7df3b1a2cadb30100a803892c3566
block FILLER_324_2600 4000 ee5816e48a3c55cf cf888530b864e98c66 694bdf452fa4966ce09ad8968893285ac2
block FILLER_326_4972 4000 bb6b76bd935f47b4 cf595f6515e9104784 663f80b32854f4e4f4bd33df653431e136
block FILLER_328_8 4000 c765902f6a3dae4f cf780d0d257828bf28 6810fae90d65395d4371c80aec24627ab6
block FILLER_330_5206 4000 13760e9becd47d89 cf6142284cbf548dcc 675de23635395d025d125fe8f11be9244c
block FILLER_333_2664 4000 77bda0b25014665d cf85b4c649c57f3a40 68a80a4834f6aa9c48985c6d915c25a5e6
block FILLER_335_6609 4000 3883a75861b2fdc8 cf8d85f3bc47ab1458 66a549bbcc0583f84b37e983e09077067c
block FILLER_338_4578 4000 ee4224106f0e5b43 cf943aab9da837c7b6 67900531eb17cf9a5f5973d490e395b260
block FILLER_340_2495 4000 cbeeb9ec3238c16e cf5703c0dee5f30dbc 6898bf760b59e5a313462b2aeba5b004aa
block FILLER_342_6817 4000 09dd506e89b1796d cf55d4af1b16206f1e 65f74095450e5f362f3b397920e1966c22
block FILLER_345_6612 4000 2af520dd15579d7f cf70b32a4a88522d6a 6843a5b0ef9b52cc58c99973683dd3a3c0
block FILLER_348_6198 4000 a12ba47d9e903ed4 cf67d060241d6171f0 66cda2221acef2a8048aba1dd9b9d4b230
block FILLER_350_5271 4000 142bb0bcf44b6457 cf6908d78096a2e912 678507677b10721ff7462b597af8215732
block FILLER_353_5128 4000 01d84a3882efba0c cf91d4f9c5e6cf8fc6 68947263b51531f00e3129d520d324b084
block FILLER_355_7088 4000 c0f30787139ca9fc cf71e8e1d07eef514e 66d5ee7aeb4c1fab5a504a79241075a12e
block FILLER_357_5084 4000 1ffe31f88869b25f cf6ee3b06a770b9ce6 67cc3a196e0f258295d31075e32cb417a8
block FILLER_359_3632 4000 db26cb2993319abf cf6335232a65d9aefe 67adfb919d0a7eeb62dd80855acaf65fdc
block FILLER_360_4527 4000 7536fa5242b690f1 cf729c6021e73a8cf4 69445c1a91f20507c51a8eef3aef36624c
block FILLER_362_2409 4000 d0af4743f6e1ba14 cf7121afb7395693fe 67e0ad8e651358e3b33d5ee1c08cbe15fa
block FILLER_363_7578 4000 655a6df2e2be300b cf561f25098773c03c 67f7c7605cef123f17b55448bf5c14f6d8
block FILLER_365_4945 4000 f9619b8a82ca9172 cf611b3a2c438dfc7c 674a02429976783485579ed73f5e1a9d60
block FILLER_367_2837 4000 881290e9e03c6fa6 cf4f440a6899a8c3f4 66d885348fe9cd9b21e46240e6db5dc0ee
block FILLER_368_6608 4000 fcd0d8707502c40f cf6e5d537ace4ff54e 6757806af87302d6c12b650901c225cf98
block FILLER_36_6476 4000 e5308f386d14a9a9 cf45c3d2f36db0c4de 699eff60b3b273cc2f0428c9b7821ce2a4
block FILLER_371_3520 4000 c39eb7fb3b1ee9e5 cf53150799d1ec0b00 66a34fd7fd2af6af72cac5addcd79f2246
block FILLER_372_7647 4000 dc54f1725ad739e6 cf60e53a723a08185e 666d550744de74452629e14d607a7b89c4
block FILLER_374_4051 4000 94528fd664617f9e cf6b10fa9c641e95e8 6886a202abe390ff89006a392333dd0010
block FILLER_375_7613 4000 f692c1db41954ba6 cf3f9430a1f638e740 6806f4a7013d88962a0bede291c95d8022
block FILLER_377_3770 4000 ac8b12d2e4667e05 cf4e94fd796c504ffc 67ccf29243001369ba39ab45aa13764eb0
block FILLER_379_1417 4000 cbc972413136ae63 cf6eb03d5d05fe3094 6711b89faf7bd38062c53ea5d7cdac1dca
block FILLER_37_7628 4000 bf6df97b7f474e52 cf3d50a89bd840f0f2 68519c41255e26bd6a5e3601871c3306ea
block FILLER_381_4136 4000 6a5ae0aaeac50dff cf3402c9ff1a93efa0 69b3c6e148322b3e7abf6f85958f9ed738
block FILLER_383_148 4000 4be83047210d9ec2 cf70c6d4bbc3a34b5a 678782a8d4dfc7ce8880fea7a696040554
block FILLER_39_2300 4000 251a9e5dd6a828b2 cf61179a8d19417c6e 6683cd82b1bfa9066a36e0a22fe305cc84
block FILLER_40_46 4000 f4298012c60bcfa1 cf647ba3cbe4aa4acc 684b4def091e41987e609906f35850adfc
block FILLER_43_4173 4000 72708f51d627d0ef cf33e15364e0d72858 67ab0b47a668f84b74a50557c51dec4428
block FILLER_45_7662 4000 03ecda616cd00147 cf3a08abe4af04df28 6848509112a4e5fcf52962bfe50c17132c
block FILLER_48_653 4000 5407b130726db056 cf2158192773a60814 68078ad43cf3a949db3df43ef1a6b3d2ce
block FILLER_4_6800 4000 22440bc6c983c992 cf378763167514cda2 682bba39fe928ebead121f0eb468fac576
block FILLER_52_5123 4000 9f26dae4874334bf cf566197c3ff700578 67728f9fd0c06de22c092063c4f41f6e18
block FILLER_55_3046 4000 bea2ed4df92708a2 cf6a4c950cb59cf1c8 672c9a2f48ed0f3312d5897768bb73fb7c
block FILLER_58_194 4000 05c8a653c76a9992 cf7072675c26b63a3a 69392f77027c4561501de9977ac7f0da78
block FILLER_5_398 4000 a9c021b12606a30c cf590eb7e2e4e199fa 67ee43ca738f45472cbc90f0196c7f1b46
block FILLER_61_78 4000 95e29b70804cca3d cf69ac44b6000cd3ee 67ae1afaf92b1e86a092af8eb2215f2260
block FILLER_64_6903 4000 8af1cfa159e60141 cf687676e1bc3b0a5c 692042f0063abf177a76b90934c9c3ead6
block FILLER_67_6219 4000 9198817ee1d7afc2 cf5008db9c499e1d50 687d5ab4008a0859c8736587bc1de24cca
block FILLER_6_286 4000 3ceb912d87057256 cf42697f252eb0fdb8 688f2e19e1df9063d8e723f00ac22cb0f8
block FILLER_71_6535 4000 1b5e962d591b9049 cf66d915500caf5722 67418d6f416039842039f00973a6180c0c
block FILLER_74_7506 4000 ac8c7b876d36aa7a cf914221c1eae54828 66da37341331d92ae191819b1628133104
block FILLER_78_2944 4000 593747addcd32aaa cf8a96307e21088164 67c6760053eb1ec106b57c8b89e794889a
block FILLER_7_5432 4000 f23fba72e4df7e54 cf7f24f420ec02a7e8 64c499b9a0133c9d6f9a2abf3c4398ceae
block FILLER_82_4488 4000 0843b068bec2dd0a cf67af8b0aab602836 66c58920f2c3e8cefd601c834948a09b42
block FILLER_85_6399 4000 5122f668614ae89d cf856438a46196b662 67bab1b61ecd3db26090d29a9c198076ac
block FILLER_88_7610 4000 dc5d863c12ebdbef cf59d7569aec3756e8 676b0fa6ef9c21df63a37aaa902da3836c
block FILLER_90_2555 4000 6983bdd0692a8163 cf68eb7e6f1de00dee 6878b964da043a1538ab83c4285d27c5ca
block FILLER_93_4505 4000 177d299a25266e85 cf7fec8ce6c2167b68 677f74e1c9fe4adb534bc756f22d63dd28
block FILLER_96_6261 4000 588fe6386bfb64ea cf7e8a4635424aff82 681095dddb60167b4f33eb9b40908111c2
block FILLER_99_7204 4000 002cc07adeba9b5f 105306604a8f13ed69c 8175bf1550f92c22db295a4ce978b83452
block PHY_EDGE_ROW_223_5_Left_1614 4000 77dd431e42a50555 18511d7272d887d8410 bfb310506a4a633199c42c0f7e8e1023fc
block _088818_ 4000 ca47eb7028151df7 b80561d82e33655d50 5cb6ccbb1d2dc1b5ba929d505d8900729c
block _092824_ 4000 b22deebc325b48de c93d8e11313323cf20 666620c08b08cf72251e8f3cbb1cfad700
block _096885_ 4000 2a1938d20c5a1c03 dc334225e1ecf3fae4 6fa63e6fc8873bd16b07ac3687037453ae
block _100930_ 4000 fac0089c9583d7a9 f293f136cab59dc50a 787693c90d3e1df6eedf205056bbbd8dde
block _104976_ 4000 09a8dfdabfde2092 cd79ca62ab12f2c420 66e0c9e5e2e852a7b4cd0325e69b213dc2
block _109027_ 4000 4ccb6552df817bc2 c46f33060e1e61cd2e 62c120aafb68bd195ef46e79cc4602a43c
block _113052_ 4000 fb42aa8d4a4dfd94 14d817be98d8788af84 a8369892e22c528c2699bafd3927515a7c
block _117052_ 4000 764e6ed398d2758b fbe7efe476a9dc2dd0 7de61953270f1e2a281fafc919f586939c
block _121058_ 4000 8151a09e81218f60 d3460681bf41899d82 68b709194dfd00a0600dcf561463599aa8
block _125091_ 4000 390cbe90b517272a eeda7e64703412041a 7833c2226d82e911e5452ada150ef81514
block _129150_ 4000 cdfe1183532e7a47 d2646d7566c5f71fd0 671d7424e4c8881895deb67201e71ad60e
block _133172_ 4000 61b97eac3e481cf0 c1315ca071dd515d26 6034e46d67e12c43d7a99234aae5a7aebe
block _137352_ 4000 1bfa7730e9860099 a7b75ec11015856bd6 52582990c7b8b091f09d958bacf004957c
block _141532_ 4000 0df126937397d438 aef7cfa2799f6937ca 57b4c96ddac65fc5194bddfc860c1ea666
block _145600_ 4000 addbb22d925a2b68 a0f5d1bde1f0a29408 5017db78eeed53524c570160c36e8a7dc2
block _149671_ 4000 f56eb5cc8ed6c5d5 aa6d3953fa6e0f9e9e 561710ee891ce1d2a13cf3a9219a86eb16
block _153685_ 4000 bcbf90cfb7debe61 b46d47d758e517ce1c 590eff0c16c1fa072c640102e69096b812
block _157731_ 4000 7f9b57f2eec619e0 a15b3db6b4a5f3fb10 505d6da785a94e2db0ae1f36b5fc4084a8
block hold11852 4000 fb54461d5c5cd533 ee87b4952bb2813510 752760ba36f8b03c39c51cc9f5d78a6c40
block load_slew12935 4000 1a8c569605c95a22 d1c6e7940a562f1e12 69869438f708be5b2e919463b37cbba86a
block rebuffer5173 4000 8fde0d81fca73b2a e67ab7f8904e41e6bc 738388bb94b807de8c1f0cce0b7deee542
block spare_g064_buf_0 4000 9a87daf6b94390fc 1862610c822a9b61de2 c4293c95b7e72bce94df0f7a1a235bdf2c
block u_context/u_key0/rdata[4]$_DFFE_PP_ 4000 752003e15e3de01c 18eb07d4033e6c71c4c cc61c9017fb974716697d815d57558ec7a
block u_framer/u_in/u_beats/entry[1][60]$_DFFE_PP_ 4000 bfd7249e7d661b1a 18ee0001361b26bcfba c4c9ba7db1de0d8739274e17a32332b1fc
block u_keysched/u_sha/schedule[387]$_DFFE_PP_ 1172 c27bc46f67a448c9 74a104b31df5cf4630 39b8f692ba9e22d5c7448e0697239b1d32
layer V0 3194214 64e4ae395961c2f72b236e0c5d319315b0e4d81838d766a299aa65dab276ffde
layer M1 2514417 926ce8028b61ba112594ed961f6e92c511e520c8c8a624e4e65d6f3d6e841f03
layer V1 3687606 da9c93a9359ed6a57ddf29958ae8cefa93ec2796e32a6ebb76c35dd209dd85c4
layer M2 488775 13a256384db66948a8434b85581b596aa706029af0feb56e52970284d4bea4d4
layer V2 477599 0696055f1c44e09c5d25215b2304aa04be4d4c80f19651d75db21d1b39d4103e
layer M3 250277 1d2de5556bcdb8fcd32b9e82eafafc7f6376610afa18845a4403e0064343da19
layer V3 173503 0c3e3d2e1bf0a34e763cb4d7069699a395b931106c1b78d2a632dba77919061a
layer M4 115622 0d4d6897f606ec1f85b467b3dcaf011fd9a3516538cce7aabebbb8f86d76a3e8
layer V4 118225 7b2c6c7eaccb31b4554c26bc6c7c861e7bb8134d695d016b6b2acd31c7dd6ba4
layer M5 39125 09bd74f281afc46bf5cc1ba97a54e5e41c6545a052e952909ad8de8b5b5afa53
layer V5 33578 1b534749b0cbf98bed8320137de963d26f3a55d4620a0fc393e8166929bc6595
layer M6 17295 b29fb350c9045206b2370fcdb3605aee3ea21bc19c25ae841fe5d0d1d8141357
layer V6 56148 b92c1314de5416f230f4c9601da7d44d3097cf36f64a02e5cb2c07574b58f597
layer M7 5591 589d9b90bb2c8b091e0412bdc54d6e470aca4d7770b9c696e7097232a4cff263
layer V7 97461 92d60db6bc81066245b4f822e61e0adb962f7080189d9dddd5603738427ed3b1
layer M8 53 6df514af2b7666a1cb09b443f7846ad1fb3d3223b7322b8dad622299b5f68afc
layer V8 26656 bdd6114a7b09fb6c755ea2bd1c3adc588454e9ee133a3a959d39fe9f5e7188fc
layer M9 34 31fb3a3ab1809596ca4f2e0005c1eb3434b111a9c5bf4566de91f3db24104cef
layer V9 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Pad 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
