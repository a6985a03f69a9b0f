ad7e7bdc680af3d7892bc2e75772a5dc8b95f9b22190484f0a1306639c282e22  rtl/clock_gate.sv
7324a520b77c7d54808d0b942a65bd573277e1ab8b5522fe102f13526fe09490  rtl/clock_loss.sv
3cbbc167bc056418f502db52e72a0f268a1a4fd7e55ecc800171a2b8e58f336e  rtl/desc_fifo.sv
c657f86ccf52c34f9fe8a9d24077aacb84047d70b1d51a28ff5677e3d4827bc3  rtl/es_read.sv
946f07a12464913a2b66ecaef5ae822b5ca61a5919469b41398ff7667f13bf6c  rtl/es_write.sv
8b70a4ab0195c52cb33dec63a8f719f2db57ec8f1ee30a637bfbf703fb60fcd7  rtl/fcs_check.sv
3fd62e500fdc412d2840253f35d1d730c0d79b03d51aeb5267c733df9b062516  rtl/frm_align.sv
ed45b5efebe2eadeedfa43e013427679d368d3b0ffa072b58e986dac854b1a5d  rtl/frm_bip.sv
782d471414c898f10681cfccfa6876d7b18e368f8f0e7a5474b376ffafd32ec0  rtl/frm_descramble.sv
60cd231c63edeeb9c898f66943dc4d99d479a82377e9bc4121fdfb845df04b72  rtl/hdlc_delin.sv
586c6e031f9fe6b8501e1e0aa02db342e11daf8c74d7ca8fc70473ca59774c54  rtl/jtag_tap.sv
626acad680f2c2afa51b9dc203dcea954a33a8f8d556d03325590d18fa2bdf58  rtl/line_core.sv
70b0e5249ff265f3422166f42c202d21b5d3e4ca5446801b728440616e489bdd  rtl/line_counter.sv
b288d774c3ac98e470d5b03640a51423998a37649e1d28059d4442a5bc31547f  rtl/line_in.sv
e3d27975bdeef577c74197ab9d18d74557f3de6c41cda39453afbb89ba4fea58  rtl/mbist_line.sv
16a63c1ac47eaa844d1be9c6c402d1c3b862a57e05701f1431c4c8d227f27ac8  rtl/mbist_march.sv
ec785255cef381decda75cfdb1dbd81a320a49da99d3d803e0a197a461895319  rtl/mbist_sys.sv
b67a8ac5acf1192d4837d4a58523c9d978d3141eb30e160d2a430a92f044b741  rtl/pad_in.sv
c3b0a043b762f35d771bafc50468c0f525902a442eda03123b03c84736ae01fd  rtl/pad_out.sv
99efee8cf3616b1904956f0a8404580090c256eb793548cc021bcb90d2083493  rtl/pad_tri.sv
948a81f5b9ac687d510fc0101099b8c704a4316f74bfc583cc7bd3d158ea6e63  rtl/pb_arbiter.sv
ce14bba60a04df814b1a96964c2aa8c351ba4ba2e6033359140617e363d55eb9  rtl/pkt_core.sv
e223cd8c821b7b28b60530053250c28b259da39b44584d3db893dc58eab9c418  rtl/pkt_read.sv
4c56f2c69b415945ecb05cd1fa4db2018b0ec33b88a6f06aa876c91a756e03e2  rtl/pkt_write.sv
1854b46e3a01fe41e8429c6f44cbb6d7e14df70f5bc10dfd025f7c27a09cf8cc  rtl/pl3_out.sv
fbe8c6c26efb886eed70fc9555d7ede99bfdb286a7500190fa26990f5ccca208  rtl/pos_core.sv
e5c321cb8e068b846a4eca91396a2fe83befc7b4834cdd5cf3deb6e360fde492  rtl/pos_descramble.sv
51421f47b4c88b22b68367c215fe1cae377bc4062e95108c41f6bb6658b0e5a0  rtl/pos_event_pacer.sv
cf34ea99d8123d584884f60c3ced7455746576c69ebc2348a23d03c711f77cb9  rtl/ptr_interp.sv
be3ccde4c370e420fdf57c56d10c6fdcdb9d9d44030d55b236eacfbd32a82aae  rtl/rapla_frm.sv
905975db9b827eb202c0131ef94295b9fd122c562106c7ac77f56e4b8ae2bf07  rtl/reg_target.sv
cb102ca1949cc5b015643fd19b8b2e142780bce9e7675481f5c77231b695d451  rtl/regs_line.sv
634ae96285798702184c61e0dfba7a9bb1a901d83ba54cbcbb3a6669f7556f9c  rtl/regs_sys.sv
7950b6f06f8ba1673d920742e5ea52127da683d14484168ee5ec086ac4f5eb61  rtl/reset_sync.sv
f3c52d14a78767973cf487afee52136cabd595aea2a8948b98fdc4abf6339c0f  rtl/ring_channel.sv
1738833761c342e931db6ccfef950bade50f346ba927fc92bae7f432d2cd4fc1  rtl/ring_if.sv
7daa6d1556e6d6baecd513d695376397ff412f98d5eb0315e6c547d5bd3b433a  rtl/spe_extract.sv
2b0ea10cc034ec7fb96482d0ea403a146b315f86d0232d27c4395a6a3db02c67  rtl/sram_1p_1024x32.sv
cb6bde13f437e16ee18baf5809446056601e9b9df216b72120a5f9db3e7ed937  rtl/sram_2p_256x32.sv
2f60d91593872559f8d7a36452444397094781196d03e9f614e152fcfeb63f98  rtl/stat_counter.sv
d6ab01c7a4014f607d16edb7a2cac5a04096981cb604a5459152241e947907f0  rtl/stats.sv
b9ae3e23f80ea3f316f34caa9627b6343c1f3ed0cd3b126c96bd011d6baf2343  rtl/sync_bit.sv
e320cec98b5286ee9c63d49234ed53624fe955549244406311930eeaa586c17c  tb/rapla_frm_bench.svh
8d5817fd07c07d84e1243cebcc0ac531ea5e841d4de457e50ca7b95a5784751a  tb/rapla_frm_tb.sv
7991ce45ab9abbc914b5ab14f3f1db1e98893b33718550ebf65f46ce05aa7932  tb/rapla_frm_tests.svh
bc5ecbc5ea7987a4e10294fd085d97f79262f6cf48c1daabcb3043559e6f4869  model/rapla_model_pkg.sv
