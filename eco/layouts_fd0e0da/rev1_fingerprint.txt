# written by scripts/fingerprint.py write from ktx.def and its GDS; regenerate it only from the delivered layout
die ( 0 0 ) ( 414720 103680 )
pins 458 cca1f7b54880316609f1b067008d50f2f105fc87f2cef399dd61acae3cc85987
instances 671664 4f68905898c71036e8ae253f488ff96e2dde768bf99627a51f8615fd622b6480
master 0 AND2x2_ASAP7_75t_L
master 1 AND2x2_ASAP7_75t_R
master 2 AND2x2_ASAP7_75t_SL
master 3 AND2x4_ASAP7_75t_R
master 4 AND2x4_ASAP7_75t_SL
master 5 AND2x6_ASAP7_75t_R
master 6 AND3x1_ASAP7_75t_L
master 7 AND3x1_ASAP7_75t_R
master 8 AND3x1_ASAP7_75t_SL
master 9 AND3x2_ASAP7_75t_L
master 10 AND3x2_ASAP7_75t_R
master 11 AND3x2_ASAP7_75t_SL
master 12 AND3x4_ASAP7_75t_L
master 13 AND3x4_ASAP7_75t_R
master 14 AND4x1_ASAP7_75t_L
master 15 AND4x1_ASAP7_75t_R
master 16 AND4x1_ASAP7_75t_SL
master 17 AND4x2_ASAP7_75t_R
master 18 AND4x2_ASAP7_75t_SL
master 19 AND5x1_ASAP7_75t_L
master 20 AND5x1_ASAP7_75t_R
master 21 AND5x1_ASAP7_75t_SL
master 22 AND5x2_ASAP7_75t_R
master 23 AO21x1_ASAP7_75t_L
master 24 AO21x1_ASAP7_75t_R
master 25 AO21x1_ASAP7_75t_SL
master 26 AO21x2_ASAP7_75t_L
master 27 AO21x2_ASAP7_75t_R
master 28 AO21x2_ASAP7_75t_SL
master 29 AO221x1_ASAP7_75t_L
master 30 AO221x1_ASAP7_75t_R
master 31 AO221x1_ASAP7_75t_SL
master 32 AO221x2_ASAP7_75t_L
master 33 AO221x2_ASAP7_75t_R
master 34 AO221x2_ASAP7_75t_SL
master 35 AO222x2_ASAP7_75t_L
master 36 AO222x2_ASAP7_75t_R
master 37 AO222x2_ASAP7_75t_SL
master 38 AO22x1_ASAP7_75t_L
master 39 AO22x1_ASAP7_75t_R
master 40 AO22x1_ASAP7_75t_SL
master 41 AO22x2_ASAP7_75t_R
master 42 AO22x2_ASAP7_75t_SL
master 43 AO32x1_ASAP7_75t_L
master 44 AO32x1_ASAP7_75t_R
master 45 AO32x1_ASAP7_75t_SL
master 46 AO32x2_ASAP7_75t_L
master 47 AO32x2_ASAP7_75t_R
master 48 AO32x2_ASAP7_75t_SL
master 49 AO331x1_ASAP7_75t_L
master 50 AO331x1_ASAP7_75t_R
master 51 AO331x1_ASAP7_75t_SL
master 52 AO331x2_ASAP7_75t_R
master 53 AO331x2_ASAP7_75t_SL
master 54 AO332x1_ASAP7_75t_L
master 55 AO332x1_ASAP7_75t_R
master 56 AO332x1_ASAP7_75t_SL
master 57 AO332x2_ASAP7_75t_L
master 58 AO332x2_ASAP7_75t_R
master 59 AO33x2_ASAP7_75t_L
master 60 AO33x2_ASAP7_75t_R
master 61 AO33x2_ASAP7_75t_SL
master 62 AOI211x1_ASAP7_75t_R
master 63 AOI21x1_ASAP7_75t_L
master 64 AOI21x1_ASAP7_75t_R
master 65 AOI21x1_ASAP7_75t_SL
master 66 AOI221x1_ASAP7_75t_L
master 67 AOI221x1_ASAP7_75t_SL
master 68 AOI22x1_ASAP7_75t_L
master 69 AOI22x1_ASAP7_75t_R
master 70 BUFx10_ASAP7_75t_R
master 71 BUFx10_ASAP7_75t_SL
master 72 BUFx12_ASAP7_75t_L
master 73 BUFx12_ASAP7_75t_R
master 74 BUFx12f_ASAP7_75t_L
master 75 BUFx12f_ASAP7_75t_R
master 76 BUFx12f_ASAP7_75t_SL
master 77 BUFx16f_ASAP7_75t_L
master 78 BUFx16f_ASAP7_75t_R
master 79 BUFx24_ASAP7_75t_R
master 80 BUFx2_ASAP7_75t_L
master 81 BUFx2_ASAP7_75t_R
master 82 BUFx2_ASAP7_75t_SL
master 83 BUFx3_ASAP7_75t_L
master 84 BUFx3_ASAP7_75t_R
master 85 BUFx3_ASAP7_75t_SL
master 86 BUFx4_ASAP7_75t_R
master 87 BUFx4_ASAP7_75t_SL
master 88 BUFx4f_ASAP7_75t_R
master 89 BUFx5_ASAP7_75t_R
master 90 BUFx6f_ASAP7_75t_L
master 91 BUFx6f_ASAP7_75t_R
master 92 BUFx6f_ASAP7_75t_SL
master 93 BUFx8_ASAP7_75t_L
master 94 BUFx8_ASAP7_75t_R
master 95 CKINVDCx16_ASAP7_75t_L
master 96 CKINVDCx16_ASAP7_75t_R
master 97 CKINVDCx20_ASAP7_75t_L
master 98 CKINVDCx20_ASAP7_75t_R
master 99 DFFASRHQNx1_ASAP7_75t_R
master 100 FAx1_ASAP7_75t_L
master 101 FAx1_ASAP7_75t_R
master 102 FAx1_ASAP7_75t_SL
master 103 FILLER_ASAP7_75t_L
master 104 FILLER_ASAP7_75t_R
master 105 FILLER_ASAP7_75t_SL
master 106 FILLERxp5_ASAP7_75t_L
master 107 FILLERxp5_ASAP7_75t_R
master 108 FILLERxp5_ASAP7_75t_SL
master 109 ICGx3_ASAP7_75t_SL
master 110 ICGx4_ASAP7_75t_R
master 111 ICGx5_ASAP7_75t_SL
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
master 127 INVx5_ASAP7_75t_L
master 128 INVx5_ASAP7_75t_R
master 129 INVx5_ASAP7_75t_SL
master 130 INVx6_ASAP7_75t_L
master 131 INVx6_ASAP7_75t_R
master 132 INVx6_ASAP7_75t_SL
master 133 INVx8_ASAP7_75t_L
master 134 INVx8_ASAP7_75t_R
master 135 MAJx2_ASAP7_75t_L
master 136 MAJx2_ASAP7_75t_R
master 137 MAJx2_ASAP7_75t_SL
master 138 NAND2x1_ASAP7_75t_L
master 139 NAND2x1_ASAP7_75t_R
master 140 NAND2x1_ASAP7_75t_SL
master 141 NAND2x2_ASAP7_75t_R
master 142 NOR2x1_ASAP7_75t_L
master 143 NOR2x1_ASAP7_75t_R
master 144 NOR2x1_ASAP7_75t_SL
master 145 NOR2x2_ASAP7_75t_R
master 146 NOR3x1_ASAP7_75t_R
master 147 OA211x2_ASAP7_75t_L
master 148 OA211x2_ASAP7_75t_R
master 149 OA211x2_ASAP7_75t_SL
master 150 OA21x2_ASAP7_75t_L
master 151 OA21x2_ASAP7_75t_R
master 152 OA21x2_ASAP7_75t_SL
master 153 OA222x2_ASAP7_75t_L
master 154 OA222x2_ASAP7_75t_R
master 155 OA222x2_ASAP7_75t_SL
master 156 OA22x2_ASAP7_75t_L
master 157 OA22x2_ASAP7_75t_R
master 158 OA331x1_ASAP7_75t_L
master 159 OA331x1_ASAP7_75t_R
master 160 OA331x1_ASAP7_75t_SL
master 161 OA331x2_ASAP7_75t_L
master 162 OA331x2_ASAP7_75t_R
master 163 OA331x2_ASAP7_75t_SL
master 164 OA332x1_ASAP7_75t_L
master 165 OA332x1_ASAP7_75t_R
master 166 OA332x1_ASAP7_75t_SL
master 167 OA332x2_ASAP7_75t_L
master 168 OA332x2_ASAP7_75t_R
master 169 OA33x2_ASAP7_75t_L
master 170 OA33x2_ASAP7_75t_R
master 171 OA33x2_ASAP7_75t_SL
master 172 OAI21x1_ASAP7_75t_L
master 173 OAI21x1_ASAP7_75t_R
master 174 OAI21x1_ASAP7_75t_SL
master 175 OAI22x1_ASAP7_75t_L
master 176 OAI22x1_ASAP7_75t_R
master 177 OAI22x1_ASAP7_75t_SL
master 178 OR2x2_ASAP7_75t_L
master 179 OR2x2_ASAP7_75t_R
master 180 OR2x2_ASAP7_75t_SL
master 181 OR2x4_ASAP7_75t_L
master 182 OR2x4_ASAP7_75t_R
master 183 OR2x6_ASAP7_75t_R
master 184 OR2x6_ASAP7_75t_SL
master 185 OR3x1_ASAP7_75t_L
master 186 OR3x1_ASAP7_75t_R
master 187 OR3x1_ASAP7_75t_SL
master 188 OR3x2_ASAP7_75t_R
master 189 OR3x2_ASAP7_75t_SL
master 190 OR3x4_ASAP7_75t_R
master 191 OR4x1_ASAP7_75t_L
master 192 OR4x1_ASAP7_75t_R
master 193 OR4x1_ASAP7_75t_SL
master 194 OR4x2_ASAP7_75t_R
master 195 OR4x2_ASAP7_75t_SL
master 196 OR5x1_ASAP7_75t_L
master 197 OR5x1_ASAP7_75t_R
master 198 OR5x1_ASAP7_75t_SL
master 199 SDFHx1_ASAP7_75t_L
master 200 SDFHx1_ASAP7_75t_R
master 201 SDFHx1_ASAP7_75t_SL
master 202 SDFHx2_ASAP7_75t_L
master 203 SDFHx2_ASAP7_75t_R
master 204 SDFHx2_ASAP7_75t_SL
master 205 SDFHx3_ASAP7_75t_R
master 206 SDFHx4_ASAP7_75t_L
master 207 SDFHx4_ASAP7_75t_R
master 208 SDFHx4_ASAP7_75t_SL
master 209 TAPCELL_ASAP7_75t_R
master 210 TIEHIx1_ASAP7_75t_R
master 211 TIELOx1_ASAP7_75t_R
master 212 XNOR2x1_ASAP7_75t_L
master 213 XNOR2x1_ASAP7_75t_R
master 214 XNOR2x1_ASAP7_75t_SL
master 215 XNOR2x2_ASAP7_75t_L
master 216 XNOR2x2_ASAP7_75t_R
master 217 XNOR2x2_ASAP7_75t_SL
master 218 XOR2x1_ASAP7_75t_L
master 219 XOR2x1_ASAP7_75t_R
master 220 XOR2x1_ASAP7_75t_SL
master 221 XOR2x2_ASAP7_75t_L
master 222 XOR2x2_ASAP7_75t_R
master 223 XOR2x2_ASAP7_75t_SL
master 224 fakeram7_256x256
master 225 fakeram_256x128
block FILLER_0_10 4000 e982d6812a7e9c2b cb46ed12c6255a11c0 658df36eb17a261dae487614abc97de860
block FILLER_100_6455 4000 a2934e224d7ce2cf cbaf650f2c668f1870 67f1fc147a0b7afc4d7a9a378031127a20
block FILLER_104_2753 4000 b6d4b56d7bafeda5 cb95bbd33b68c7bb3a 65b93d322438e0f26c6d961fe14009e67c
block FILLER_107_4502 4000 bfccd2f369d7411c cb94ba048cef84e3ce 654c95f501c9a4eae832186aa1bb06e4ae
block FILLER_10_3097 4000 610118e040de45bb cb5f152cabe0a1d4d0 656ee47a5690006ade467b3ca84c2a6ba0
block FILLER_112_2184 4000 9892ef9fc1c6a30a cb84d3bd5a2d499b32 6578a67584c41e44d45ef7debfda98205c
block FILLER_115_3421 4000 f77ffe5cc80da6fc cba060d3a5a583d734 65dadeafa875ce85a675ab8eb0b8103054
block FILLER_118_7522 4000 542f1c608ad58ac0 cb8c12fa3320e1a378 6574191e68fa2d76d949f4528e3e8f542a
block FILLER_11_96 4000 fc9c194c9cb98c2b cb96cb7b25cfcad9cc 672733e24267323c565779b1457308c1aa
block FILLER_123_4285 4000 a6b410a033a086be cb9086b5a9760444fa 64b1e436799357da9aff39775645dca306
block FILLER_126_6147 4000 e6bcf7cdb9c12494 cba86adb18a83a2520 676c08e53f68edb3badedb5aada8cd7ac0
block FILLER_129_7640 4000 17d7dceeda9a35d0 cb45e7d61ce942b2da 64b5b24e4dd075b6697eac50fa408bd1a6
block FILLER_131_2309 4000 494323dfe2f3505d cb822825ab14820426 65bbce350b22fb6f1d0233121af3988b72
block FILLER_134_317 4000 7c809c94eb4ac83c cba02a833ce4b7f964 63fb2654841f4e7fc61785b280c1502c62
block FILLER_137_6274 4000 d57e666903aa5d50 cb83f0d946d46eceda 66b1572c8a260d00190e469f73230356e0
block FILLER_13_4103 4000 737ce726278acd7b cb9ad01835a1fc8f50 65e351bd6a223ccb4a072c1a60fe4e6434
block FILLER_142_270 4000 6d4422f29f32e900 cba1da96c1d53aba02 663de99785a212e8480ef8279522615784
block FILLER_145_5155 4000 be72b9560e841ac8 cba6a4b7ad4d718230 6597324ad846c39cc392ae06cb76c961c8
block FILLER_148_7110 4000 6ac8e99133ce25c2 cb704c85202bc5461e 640d57aa5d0342ac5fea0cbaa4d4fc7580
block FILLER_150_118 4000 f5e807dce0b3055a cb9d74a4bfe1bcb23c 663a2f693ca33af908fc84b415f6f9ccac
block FILLER_153_4429 4000 84c47ff9b4243742 cb9f23b88b13f237ae 64ff1d31c4e56f5f376a48ee2c364fa538
block FILLER_156_6126 4000 5126004a34adef23 cbb4f84c829028139c 65b6705b7fe2e96019ceb4311426a44bc6
block FILLER_159_780 4000 7787cf00465dbc86 cb8265342590401eca 65b64e3a4c7ffd0fd6e0fcf17234a71d76
block FILLER_161_2471 4000 70441503913d2a44 cba0883fc49c726956 67be350f740d5c82ae99ddbc5641ac7112
block FILLER_164_4269 4000 421364c2ff22be41 cbbdc559d4caa9df8a 6557ff5599af400a874d417f785322d892
block FILLER_167_7350 4000 382b13720d8e8910 cb6f090af009308a7a 65de413d214a60ae0e223787f08db16ecc
block FILLER_16_4989 4000 7fbfcd07bd8f9718 cb8bc1156b101bd192 6553d5d186a535359e3ce8fbbbb9340f16
block FILLER_172_4560 4000 c447bb52e7ca4dd4 cba24974ed4d2d57ac 64fafb8746d9e94c9e9cf07dbf8bb8d342
block FILLER_175_7070 4000 1ef1112d3e38dcfd cb93b207ceb7657376 65dd1f425adc5fe20c7f7701d9ea56a434
block FILLER_179_3368 4000 8275358236a3ecf3 cba44309a342da9c84 6647b240c9f915783b49f4f8a4b31277de
block FILLER_180_4409 4000 c08624043a16c1e1 cb9cec921e2fb0b67e 683cf3db68588f9b3d076069fa8e819ac8
block FILLER_183_6993 4000 ae1fae1a8d465b03 cb8f4d216b1dea6202 659691314eeb3d71d7b1dd575b3bc6fec0
block FILLER_187_3376 4000 262e9b86ec085c66 cb948ab424d3c409b0 66e74c7a8c980e11af39e52a85d1fff9c6
block FILLER_18_3099 4000 cd12ecd6ba768ebe cb8320ac424c0032f2 667298cf34d17763ff582a014de09b07b2
block FILLER_192_2702 4000 cc250b59eb218824 cb85cc77a1ee74dd38 6681e49550aa4ffc12a2310c2d830e7a7e
block FILLER_195_6567 4000 401159320953e028 cb8e325c6252ade97a 64bed212a1bfcf69bf6ddf123e7f91264a
block FILLER_199_2694 4000 c657f2c0d655058a cb9a1117a948107300 65176e4e8029585df8c95a3aa25db58abe
block FILLER_1_2317 4000 116f4538f059c3aa cb8739a0ab0522dace 66740b87c1aeff235af3d053e4aa2a8bf6
block FILLER_202_116 4000 a6a2d12b0dc9c5d5 cb7d355cd021155876 65568e24e5dcbd78206057809037eea32e
block FILLER_205_4605 4000 a399bac9692627d2 cb9d2499e7214bd3a6 672de95bd4d4a6bef0950789a969c81ec8
block FILLER_208_642 4000 842d138bec6a4cce cb73eeaad17a1633b0 65e7e9cdec1cbc852ac2e6ea0388d25eb8
block FILLER_20_86 4000 78abd052fcfdede0 cb747122769776c17e 65454e3e15f9de9d566cd9597f343a8970
block FILLER_213_403 4000 fa645005a7aa9473 cb8ef30eb6e5cf61ee 65abc96463048d2eb70cf69e711431ae88
block FILLER_216_679 4000 c1d26c3328facb9b cbad85598970ecac96 6544dcc8f3cea6da3d7eb927ec80d2d156
block FILLER_21_2114 4000 279c7c4dad76a173 cb9cb174517ba23008 65ae8510176bf64dbaa8925982c44ca8a6
block FILLER_221_6306 4000 311ca6a508b95a04 cba064f9c8745a939a 65daec587c0ce01f4d7bcd498fa85cbe1a
block FILLER_225_2823 4000 9ddf93e7024e0d8d cbaa2e9ec2dc94b430 65b1b0a2226566818aefd5f90c8e101376
block FILLER_228_6536 4000 9d1650c96e805bd1 cb8edd794536e0508c 65e369e36968704fd648b1a637eeb5e53c
block FILLER_230_2613 4000 294c461081a6bc1a cba36ad273d0e5087c 666f15825c3d5a6b24fedb33abbe98831a
block FILLER_233_5248 4000 47a24ad7b23a8c68 cb99fc8100f31bc1e6 652a47f37ce2ad700978db50447b190eb2
block FILLER_236_7244 4000 3ea48abacb8e0b64 cbbb8aea1852583b7c 66493aea9c4fcb8f53f919572553ea1544
block FILLER_23_1984 4000 c98a99320de9c4b1 cb96bf64ced5ebac7e 65ef83649b013291478a2f1fd26737b38c
block FILLER_241_5258 4000 02abb659af1f7daa cb9bfe7f7a55a09e84 666eafc1bb543024f5850e829aa472d75e
block FILLER_245_2292 4000 ac5b1b1486ccb834 cbb500098061db2568 665f80b5735d7de1d289fb7f5eef35e086
block FILLER_248_5175 4000 21fc61cd3660e7ea cb82eb31714bc2d998 6670f2be4e89274cb0ef1e0597a3190e32
block FILLER_250_2162 4000 a17377529cc0a8a2 cba79b1b2d6a2d70ca 652e3922db55ebe987354c1bf84aae53ec
block FILLER_253_5043 4000 22f3f9e4dfcf3934 cba7381d9a4c652eb6 648f3eff45a8f7bc74ea1a8edc8876f9e8
block FILLER_256_7267 4000 8ad9fb639ac3ccdd cbae041194a946988a 6602f1ea0aec98f8bed2fd69d921ae0a64
block FILLER_25_2008 4000 e47121d4b9b314b5 cb91dfe64f6dc83724 66e8829b20947c4287d6be39384f4bd8f4
block FILLER_261_6996 4000 1f99ca401d6de381 cba782eb8748edde14 64a88600445a9eed21a70a08b3cbe88c96
block FILLER_265_2881 4000 d156dd2bba8305e0 cbd1106c7c7b2632d2 66cfbc25da705e94649bbd3f43a365e57c
block FILLER_268_5281 4000 1d0f56ab74bba1fc cb760bcb97d08525b6 66864445401e70fd8656b803323425927a
block FILLER_270_3232 4000 c47a6f3880e5f591 cb97afc95a3b7971d6 6642931c1ba8048aa28eceb6e6da537020
block FILLER_273_6277 4000 8b3496904af5be8b cb8c9441e5adaf9036 6537cfe1033ade2231a7028f8f84d298d0
block FILLER_276_7318 4000 100df81c78768e12 cbb4ad5d70f9e3b564 634739a9704f12d2cb2324adc87d316e84
block FILLER_279_7595 4000 f12122b8ee879926 cb9d6f07d63f1942c8 661938181476a3b2294cd97eadbd8b4576
block FILLER_281_4365 4000 e4ee3d6ac3ae7c41 cb93c1222b302d2424 657ca2ee79aef9d4b6812423b3612d27f0
block FILLER_284_4469 4000 2dbe5c49a23cf8aa cb973ac6ba5c5f5bba 66b18c4380a5e66f40681a294f2f1eb1c8
block FILLER_287_4782 4000 875b335743b3da03 cb8ab02f0acf2168ee 66fc27a0b2fb4b919f00d6f8ed3e5e92b2
block FILLER_28_2786 4000 4f8029b163e1e347 cb9e52a8cdb7b19c6a 662fb950cef441715505486527aa9377fe
block FILLER_291_7091 4000 1e4179c969e6b36e cb955aedc7bed952b2 671b0eee38cbd5cea91f5408a31af2f0f8
block FILLER_294_7240 4000 beba4a0f9d28bcc3 cba17a8cd0a90b099c 669b19964b7fd6fc4c3b0c0bd12e415e34
block FILLER_297_663 4000 54b084a3dea39801 cba2e07b8fdd9c8736 628548d07a85784867dccb3f9e6cbb860c
block FILLER_29_5072 4000 a1e8d3758e2d2778 cb646dc053104b570c 6581a17ff81074f5caed7ffd19b5518dee
block FILLER_300_7454 4000 fa56b3c57cf8930d cb8b6582d9696de1ac 63e5d8f41c22857a3b7e7fe0f487f5c948
block FILLER_303_652 4000 f259f0a35eff7fae cb7c6247d3a19b0d44 664c2fada5bc185462114cf280050f289a
block FILLER_306_4350 4000 3f94f98084d366dc cb754098380dc5da6a 64ea2af5217d8fa280f56f16ffd63506ac
block FILLER_309_2173 4000 7f19930837f0f6a2 cb6fac3d19b2d0f9ec 651bf657e5f5d6b86b5e5b59da23d75ca6
block FILLER_310_5243 4000 6de27ebd8e5997da cb60d0ea2444099ef8 66aa7fa802100c2b425cfe9762f6f8fefa
block FILLER_313_2175 4000 fd1cb617f8eb9514 cb64916a90a032b342 6629da845a41fdc50cf4d1a202a675fea0
block FILLER_315_490 4000 19c76940e2c61e4b cb812c9b37325a0a78 6512599d891ef8dfb0a45e633b95306e4c
block FILLER_317_7502 4000 81cbbac1fe6b6053 cb804bf19406f82ce8 670efd811e6e8463395c9d1ab33128dd0e
block FILLER_31_500 4000 bb05ae8c6c13eeaf cb79b379e6a3420a66 663aa8527bab23a381db5345530254feb8
block FILLER_322_2427 4000 d9610d077332ddcd cb4c94553732c91576 67ae8f55c7f9528b9d95d4a8b9bfbb2fe8
block FILLER_324_6343 4000 59a9b3e821a24ea2 cb7b8e0d6074f219ee 65a3d63baceaac45ee53d0879f03d3bb68
block FILLER_327_2668 4000 c9de7c5cb1e200ed cb7748d04f1d1bf8b8 63eff2435f4efc0cf24f716e567a527462
block FILLER_329_6378 4000 dd62c2ed554a3fd1 cb613e557d2a4f6eac 66653e483b0eef3d59e01a7393a564fec6
block FILLER_331_3188 4000 e3b10784e0d13847 cb7d952a74195ed430 662951d2a8af8ac2b2677e0fac04c29dfe
block FILLER_333_6568 4000 15c4ae2bc03e0cf9 cb7bb8e95c3f883578 677468d0aafdd8f33d7d4c1d9839fb5e2c
block FILLER_336_3318 4000 eab402b83bafdc17 cb6a9b4c7185b10a7a 64377768c5e56adaeb53dbe557f5e636be
block FILLER_338_6499 4000 2f3f0a581b9a04d9 cb64997937aa5e71f4 6522310ae56ffd1a60c601b8f26862e1e6
block FILLER_340_3067 4000 2f20c8f9dda0dde1 cb6922b7286bf33d32 653ad298b54b725e223fb6af93fb7f12d2
block FILLER_342_6748 4000 84269e3eee0c1e07 cb66bd7517aa1b0650 647cc4b09082e26269a4f60e8ac7806c5c
block FILLER_345_2603 4000 a41edcf74640acc0 cb9c185622fe469478 66656c5c33d96e11a818f9208eb7f3860e
block FILLER_347_7203 4000 3f8270755df314ad cb814b94ea5ade5044 66de21657f6deab313ecd8e26231f2b9d2
block FILLER_34_2619 4000 fe36cd6b71923c2d cb7a9351fb14ea0e7e 66bed089b3bd0d7a8800286bf24ea3184e
block FILLER_351_6353 4000 b34d455d25ef9236 cb8d0e3fcd3eae2da4 663411fc61dee78dd336a214bcc4a29812
block FILLER_354_242 4000 eaa1dbd42234ea3c cb7c656d19a6d3fb74 65fb23715b2eabc449ef5f55d6bdab5404
block FILLER_355_7562 4000 7f01e093138e62d6 cb96abe15462f01cdc 66f9150b5144554efc95b8f50d6b13230e
block FILLER_357_5286 4000 fc8eab01f73d77c8 cb7270437a87089c08 66755949da6e0f2feb7eb008cdcfa0daba
block FILLER_359_2405 4000 cb1b6de8deae7094 cb9366168057c36630 6497649dbb23bbf6aefadc17a79679da36
block FILLER_360_2106 4000 a9322d2ee29b2c51 cb6f9d33563533d2a6 66a8b50c2325af8168114decb3ed78be8a
block FILLER_361_5718 4000 8c6f8780c48ae091 cb7336c1e5f14c128a 64dfdc4f64383cc8146ad8104c6eb99bfa
block FILLER_363_2559 4000 ed5fa0034aeac2f4 cb82388daa3166119e 655e9958a38cd51b3501df70458abbd23a
block FILLER_364_5971 4000 664d13837db49390 cb828b64db0d7dcc9e 6586d825877717b8f510c22fa7531d84d4
block FILLER_366_2578 4000 897d7c4a380a3094 cb684fd0bbe996df72 6608f8c6b9e92a6a5d3fc9dc308397aebc
block FILLER_367_5663 4000 e4b4739dea74a1e4 cb52187bb7efae05bc 677404e8a4b36911b9b7e88df852131364
block FILLER_369_1728 4000 566ad5eccb71fc61 cb7892d893b8916ae4 65fc9765fc29ceea2c4c0e1aad942bff7a
block FILLER_370_120 4000 bd6825328e9344c0 cb51f3d6d921d6e004 66497beab4f01f7fe2ad66deb5cec93a70
block FILLER_371_4530 4000 d999ffa864070bcb cb52d19cd715ecbc30 663ec1438cb5d693b6c9dca742d2f6ad12
block FILLER_372_95 4000 18ff00204dff5c02 cb7cd167ed3007ce8a 65755537fd483f973f4264639cb32c657a
block FILLER_374_3982 4000 a8e29698f1a1f011 cb62ff84a00a1cc092 667adcd7e991cf26fa45c0b0ea05685166
block FILLER_375_5891 4000 b5e9d87d0cb68a67 cb4caaeaa886316272 6553872d7b522637f637eabff619bf3b3a
block FILLER_377_1318 4000 daab096386dd912f cb72972f435c498f5a 661a5a69b0bdca904d82b001b34ee9fca8
block FILLER_378_3821 4000 62e6d46f2cd41511 cb5543c652565e03e0 65f5310ef16ecb9bf1269824c083038956
block FILLER_379_5598 4000 0dd9d0dedf0ea9e7 cb469f4b0f5cd1ee3e 6609d496c9425646c6da1372210d8dbb12
block FILLER_380_3856 4000 8844b3fddaaed04e cb4cb15278e87e7bde 6513b7b2aedb5374a9695987aa538d6dd6
block FILLER_381_5282 4000 746f6947d9bd35d6 cb4182f1280491c6f8 6579d1b56a4c2501d18dab85fd523175fa
block FILLER_382_6410 4000 bd3974b2c4a0c646 cb81bd71c234a4b326 652864d7d58c40bb662fb1af38f3a526b0
block FILLER_383_996 4000 91dde05ef0bc5d2f cb823cfe0177991640 649ffb71dc5245374da96e91ceb0b06060
block FILLER_3_4914 4000 99fb78e4ef0b2ad2 cb76f0b3a33424ab10 65ab376c5e8d2c64ac56d5ca5598a405bc
block FILLER_42_4584 4000 2b2a3802eef4d101 cb6c0bf24f08cb82be 66286c6ea8c6d36c379cffd8a713ce66c8
block FILLER_45_4194 4000 59e78e067c9854fd cb8ca3759eeafc5092 66f6d587673fb706b31505e8b8ba8dd0d0
block FILLER_48_3377 4000 767b1afc3aa7fe5a cb6128ff7c27d01ca8 65fa19006a9ac93eba5a6ae91a9d37bc78
block FILLER_4_602 4000 5c9766a4d8798db0 cb7371f73d88de0bc8 6599c619cad600b359a128753cb307ad2a
block FILLER_52_5262 4000 d5ca3d6d04fd8e66 cb709e2f7855746154 64c9e3f8107db1773d24cba26fb6a3e81a
block FILLER_55_6390 4000 d8f30df3b85569e6 cb846e6951dfa5d8f6 659e3bacd598d0c768b1e43d6e1e01812a
block FILLER_58_6420 4000 92cc7afe71f0e55b cb9151a9746fd9ac96 672ee83a0bd84f95d14ff73a2be875c43a
block FILLER_5_7583 4000 20c873f4f55ab215 cb948d5daf0dd369ce 65ef29929e6c54be5807b65a43f1e1641a
block FILLER_63_2443 4000 a0e6abf4cc62191a cb93e9bcacf2210f80 656be0dfc4226c06e4f4e6872d3d117052
block FILLER_66_3229 4000 304eb4e80074fd35 cb79204190bc56111c 65f4d60b6bebcd8e69f9a1a6f89a166bfa
block FILLER_69_5056 4000 517f220ffd0481b6 cb58be9b010e09beae 664d55585887f0a431eead74e07bdc8a1e
block FILLER_70_6918 4000 d490de8c744261fa cb884dbc1e72a079d2 6543f5ddd9494d0aee0d3bd3d916998a54
block FILLER_73_7597 4000 5fe78132b940d479 cb8df0e25a50d5e5f4 65a3574e14fa5f1458f1fd7aaa2f225d14
block FILLER_77_3109 4000 22bcaaf3b9a6a29d cb9d45f321b643270a 644d64a9cf83579ac47fdabe38cf0e4f82
block FILLER_7_2644 4000 a217cb98df08379d cb7ba65aeaaef919ea 64a6b2f0633912cd63eaf2c0202ddfd40a
block FILLER_81_6745 4000 c056a5a41577c906 cb884f9e6263560068 65ebbd61a333f188e91f7bd8e76588ffd2
block FILLER_85_2287 4000 418f4870e2c6166e cbb32f74f1678df41e 6539aeee198ae07836fec9a815b991627e
block FILLER_88_4666 4000 6f692df00b82b17f cb865136da3d0570b4 667ad803dceb000eeae75feeadfa557458
block FILLER_8_6646 4000 7ec8bc4a6a8b91f4 cb8e5f38f53558cea6 64d472e4ad3e5702411b29f51abb37bf4e
block FILLER_92_7536 4000 b348c50680428ec8 cba7ef95a2c60fb03a 670d591737a71f2ba54a56f177dc189258
block FILLER_96_3178 4000 91c93bc42e607ec1 cb8e265a9fd0456522 661d1a17601151bfbc2fd8aa63640f61a8
block FILLER_99_52 4000 8fc0ad061b2c8c4c f5f135b7941f2fc59e 79e70fb5ae9738e81961996e3f5015030c
block PHY_EDGE_ROW_200_3_Right_1917 4000 b6865cae9a64cad1 18b0b3a166c332763fe c2a67ada3a9d6c27844c8fbedb756db73c
block _087125_ 4000 eedc07209c3fc27f c6cb0c217841f5733e 63ab9d7a4a4e957616ec5af651f2ca4dda
block _091173_ 4000 6bbf72032ed2def9 c51bdf9684329010fa 63869926a38595db539ee797b914e846ce
block _095182_ 4000 7e8cba2a0715fa21 da9bbe5b20f23b8a4c 6f2841e97208ba49c008fb99e15c66b07a
block _099253_ 4000 6e3219507e95dfae af9e944239081a633a 58831dd8edb76191d1246c3a81da5957ba
block _103271_ 4000 3ac8cb3111aff302 d36b17dd466dd9f5ae 6ab5cce74fe27461e7b721afb394269f56
block _107298_ 4000 00fbe399212b6882 c99eda0cf6e16d0b40 64af7f9e55b6864ba34d22218533def7d2
block _111368_ 4000 c68de360ab41c99d 133d524d86afb2d09a0 9b1ddd8f1a754554a55fc483997c8f2c5a
block _115369_ 4000 ca128154e1d15b4b d37380713df23fc9ae 67865cedbe6982ed670a2174495424ec1c
block _119423_ 4000 258571208061693f e96184d7732e67c026 74ea6c1a037159fb8d6413ec907e25db34
block _123777_ 4000 d7a6e8fd309a4e1a baa5bb4fcf48e8d762 5e1d5bef158652cbf1d15a203d738e0904
block _128040_ 4000 8df1cbcf7c9bea2e e2318fba8e3335048e 6fccc3e782408344fa0389e300354edf08
block _132110_ 4000 407681893ce54b22 c884e03c399c8388f6 624878922b435deba03a3d37127aab7be0
block _136139_ 4000 94900e567f79e75e eb503c76bbb6c6a3b6 736f283ae9e9349282c0ae0a7d8da784be
block _140303_ 4000 ab3776184f63d042 c5a257b0368de3021e 61ec6bd0d20e30e8d49198025e3cefd5f4
block _144342_ 4000 8c80e834d47ab4b6 b6bebb6eb6e986c78a 5c24960298115100783c83cd2c2026d646
block _148374_ 4000 8d39f858c4e78815 9d261e9310ed6c1474 4ea71e7e7bfa27f1850cfb6f1f04642df8
block _152395_ 4000 de96802f44e72148 9dbd10f345793d62a0 4e2f7c9130b1c0a5b9f68102951ad8cd1c
block _156426_ 4000 bb71f00ba65ed0b7 a4b9e3ee89e4239494 51287de8e43778743927214ca3d9cecda8
block lane[0]/u_aes/mix_key[51]$_DFF_P_ 4000 ac2817c5ab393715 108d14159c455caacca 8365f9b7a89aa6f9efed8b2885c6031386
block rebuffer3724 4000 6efef6cdfb0d9769 ce04cfb75afd2f9eea 66f633f1723fb7319b8490673f38d70d6c
block rebuffer8139 4000 98ff07ebc6c3e61c 132b1d78a34468d1e2a 9b6a91014b2f4554369d1a300bd367bd8a
block u_context/flag_bank[3]/bank_flags[4]$_SDFFE_PP0P_ 4000 cb71da69b284ca74 186c2d6f3ecd261468a c4e2edfe433419454e1c406545d7b853f2
block u_framer/ret_block[46]$_DFF_P_ 4000 3871c73f7cd25cd8 1871c666117fdaf8c5c c6ce8264ff628525b24b520d01062b07f6
block u_ghash/active$_SDFFE_PP0P_ 3664 61feebe7afb76c1e 16623194569046a7f48 b076a581e067760caf7f1c3961799219ee
layer V0 3224594 d8be35131ee4b0a8cbc7364026fee1f42cb16731c2dbdbdfbe4a9cccc37af882
layer M1 2509228 dd2b7e5414890425540e79941a8bbb8cdda2bfd0bc1baf20d45002b2b508f664
layer V1 3693277 7a562882e70829f0ea4b767ee22fcf4a69964e101620b1bb15ea084010dec460
layer M2 493740 5bb54486c518f3d76dfdc96c972117be27e935df0be0120f1d35fdefb1b8021a
layer V2 481836 5df815592700e6599b6312ada2cf61b1a192f6de150d7c32011c24700da808b3
layer M3 254522 10eacd9105d1be28bda676f65b8b51e2f3282f3f9d87de65f504209c413a1f88
layer V3 179488 b7015c045dd53cc1c0f7a7f631d1a294a2800f0940b58c09c784282959aa751e
layer M4 119348 c4808e8f89d29caf43641e51dc0219e7a52e12ca5596207241c529d8d2d67ba3
layer V4 121677 02233d41dc60ca7a381616a281b48122d9ad14715058d51c5c1dd249f8ae3e7f
layer M5 41090 05ae9a76debfc331b92b5e118d6fe0e8c6f0b457a11b7c0ede7c7071605a5e65
layer V5 34858 81ccc8d5b23f09157721f1575c553032d1c1112aeb54558dfc7e7e8a82c7ae05
layer M6 18523 9e78f72c5ffef8feb36c1570504ce004b7d7c895c8b8c7ba25c0e6d78bbbd0f1
layer V6 56933 43912ccba6d132c96516655e8d9717f057c31dc99dbd37e19f7cb1b08948818f
layer M7 5977 03f714e87ffa8c7fef354deb11d543455706f975ac8e4a82ed1d061be528321e
layer V7 97461 92d60db6bc81066245b4f822e61e0adb962f7080189d9dddd5603738427ed3b1
layer M8 53 6df514af2b7666a1cb09b443f7846ad1fb3d3223b7322b8dad622299b5f68afc
layer V8 26656 bdd6114a7b09fb6c755ea2bd1c3adc588454e9ee133a3a959d39fe9f5e7188fc
layer M9 34 31fb3a3ab1809596ca4f2e0005c1eb3434b111a9c5bf4566de91f3db24104cef
layer V9 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Pad 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
