ad7e7bdc680af3d7892bc2e75772a5dc8b95f9b22190484f0a1306639c282e22  rtl/clock_gate.sv
7324a520b77c7d54808d0b942a65bd573277e1ab8b5522fe102f13526fe09490  rtl/clock_loss.sv
01c74f615e83eade2d4d425a2f030cb0affe4d49f4dadc01c686adc3a30d0b81  rtl/desc_fifo.sv
c657f86ccf52c34f9fe8a9d24077aacb84047d70b1d51a28ff5677e3d4827bc3  rtl/es_read.sv
946f07a12464913a2b66ecaef5ae822b5ca61a5919469b41398ff7667f13bf6c  rtl/es_write.sv
8b70a4ab0195c52cb33dec63a8f719f2db57ec8f1ee30a637bfbf703fb60fcd7  rtl/fcs_check.sv
2331f80ad937fd60f741aeb21d9f5a76a50248c17b20be22bb021cfbd145a8c5  rtl/frm_align.sv
ed45b5efebe2eadeedfa43e013427679d368d3b0ffa072b58e986dac854b1a5d  rtl/frm_bip.sv
782d471414c898f10681cfccfa6876d7b18e368f8f0e7a5474b376ffafd32ec0  rtl/frm_descramble.sv
60cd231c63edeeb9c898f66943dc4d99d479a82377e9bc4121fdfb845df04b72  rtl/hdlc_delin.sv
586c6e031f9fe6b8501e1e0aa02db342e11daf8c74d7ca8fc70473ca59774c54  rtl/jtag_tap.sv
343327f7960edb05c68c19a16add152b5ff4b2280ea8743da4cb32f90adfedc8  rtl/line_core.sv
70b0e5249ff265f3422166f42c202d21b5d3e4ca5446801b728440616e489bdd  rtl/line_counter.sv
b288d774c3ac98e470d5b03640a51423998a37649e1d28059d4442a5bc31547f  rtl/line_in.sv
0228b333bb7bc5690a8b4437b85fff47a00e0bd74c3b2e0ae40ced4ccd3248a5  rtl/mbist_line.sv
159e78de0433f19745a40bc38bd915a1d45ae9fe91f8573070d684669fdd77b4  rtl/mbist_march.sv
6f7c4ba7ea05fc15050a509d6701f89d0e547a3fec4ece07f73e830c39492f93  rtl/mbist_sys.sv
b67a8ac5acf1192d4837d4a58523c9d978d3141eb30e160d2a430a92f044b741  rtl/pad_in.sv
ed1645d2baf3657cc8ab29ce48bed60002cbe3fddf560b1763bf99af0173f722  rtl/pad_out.sv
99efee8cf3616b1904956f0a8404580090c256eb793548cc021bcb90d2083493  rtl/pad_tri.sv
948a81f5b9ac687d510fc0101099b8c704a4316f74bfc583cc7bd3d158ea6e63  rtl/pb_arbiter.sv
a7da8b2cb2cfd5216b6e36dfc26ace1c929e2f9df2146fb5a417b3efca042d25  rtl/pkt_core.sv
8f5163df92ac89521cbfe8ead4a8b69afd679fe9a6bf14453e1c570ef0616a57  rtl/pkt_read.sv
c2ca0814d1f3da0244fc78eb700b04e770a106b6d4a1d3806d8651905ff4f96b  rtl/pkt_write.sv
1854b46e3a01fe41e8429c6f44cbb6d7e14df70f5bc10dfd025f7c27a09cf8cc  rtl/pl3_out.sv
395d344c6df6ca06aa7a429cf858cd9a6e119e55aaed8389373d322267eed291  rtl/pos_core.sv
e5c321cb8e068b846a4eca91396a2fe83befc7b4834cdd5cf3deb6e360fde492  rtl/pos_descramble.sv
51421f47b4c88b22b68367c215fe1cae377bc4062e95108c41f6bb6658b0e5a0  rtl/pos_event_pacer.sv
cf34ea99d8123d584884f60c3ced7455746576c69ebc2348a23d03c711f77cb9  rtl/ptr_interp.sv
171888e90b645ec4546be27024a659afb9a2e831381323225ab5d249ad853477  rtl/rapla_frm.sv
5cab77be03500d527485c66981fa42538376e89b6417987d3aa905b62405f611  rtl/reg_target.sv
86d308b44d396b5c29b1d06e720a424589d23355af87a742f6112d1ec56cf77f  rtl/regs_line.sv
5932294ae1b5718d15f98f9b0a500acbf5a222f8e1e4e2e59650ffaa904decb1  rtl/regs_sys.sv
7950b6f06f8ba1673d920742e5ea52127da683d14484168ee5ec086ac4f5eb61  rtl/reset_sync.sv
21c82793e14ae9e0259f0ee30cbddb93e7daaa8d769ba8200a24a8931a5af4d2  rtl/ring_channel.sv
43fcb1fb2767bd9bfd5881cfd55d2f6c83d24e94b19bdd468b46f0751ab7687f  rtl/ring_if.sv
7daa6d1556e6d6baecd513d695376397ff412f98d5eb0315e6c547d5bd3b433a  rtl/spe_extract.sv
2b0ea10cc034ec7fb96482d0ea403a146b315f86d0232d27c4395a6a3db02c67  rtl/sram_1p_1024x32.sv
cb6bde13f437e16ee18baf5809446056601e9b9df216b72120a5f9db3e7ed937  rtl/sram_2p_256x32.sv
2f60d91593872559f8d7a36452444397094781196d03e9f614e152fcfeb63f98  rtl/stat_counter.sv
d6ab01c7a4014f607d16edb7a2cac5a04096981cb604a5459152241e947907f0  rtl/stats.sv
b9ae3e23f80ea3f316f34caa9627b6343c1f3ed0cd3b126c96bd011d6baf2343  rtl/sync_bit.sv
e320cec98b5286ee9c63d49234ed53624fe955549244406311930eeaa586c17c  tb/rapla_frm_bench.svh
8d5817fd07c07d84e1243cebcc0ac531ea5e841d4de457e50ca7b95a5784751a  tb/rapla_frm_tb.sv
7991ce45ab9abbc914b5ab14f3f1db1e98893b33718550ebf65f46ce05aa7932  tb/rapla_frm_tests.svh
