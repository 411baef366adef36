# RTL before the lane result check (release 1.2), the list of rtl/freeze.sha256 at that release
ed28cd1dc9c03c36a55fe41987fd13da75e57ab3e720e6a2a64583c70dd7355b  rtl/lane_calibrate.sv
e5ae1a7bcce2428b7de080a847677bdaa3ee0064636b34655e88da8d7c780ac5  rtl/lane_cm_median.sv
14249c94631b5aa4e84a25d2d49ecb17470e0bf6cc0b824c39e4a7d4835bcacc  rtl/lane_const_fetch.sv
54d71213e14107ba64c19fbff83d4e53b4f23686a9a646a32f9d6a31b48ee929  rtl/lane_discretize.sv
4586d58d23885218074d47f5397be9cd5039a878faa0cbd51a38968a738f5f71  rtl/lane_err_chain.sv
d21f1c4e3115d4b1f4fdda8a83fb29b20a593e14b0c8f4223357ca63dc62f51b  rtl/lane_isqrt.sv
cb60cae1a7c9852b903bbbbc9738d5b1e32fa37335b4dd663ca9288f8b4b071d  rtl/lane_regs.sv
914ce7f0e1c856f6529fd316d9108c4e3632af81e4e532b21b4f68c387ba6229  rtl/lane_track.sv
f1f44971e96fa034643959597d0a3421a687612d54eac18924a34de01e1c7a3b  rtl/pce_clock_gate.sv
e159c537421604e64d1c39ecc1f91e66b1a98fc39a68889d84afc8112b303ac2  rtl/pce_lane.sv
1158307a8263ee1cb8ee64fbb30180bc3217a8294f8f84d46dfb53ec3ed82854  rtl/pce_reset_sync.sv
081cf1a167039c385e7b016225ee69c64a325bc5366beee98d5d5fcc351c0ed8  rtl/pce_sram_sp.sv
0205bbca4f36d0d4bad6238ca2360a77fba0ddd34d6643249f881f174931dcf3  rtl/pce_sram_tp.sv
cee1d5cdaf46f7dc978b4bd798832470bf4df34130bdd39de86337e60c5d8628  rtl/pce_top.sv
ad11cc880f557dcc77fd92071c27cd6c7b322b894f69091ecb32aca1ac0871f8  rtl/top_align.sv
b7ba880dddd165b9153bfed8bdb1ac86a338f76d54cdcd9ca8200a36986b87b3  rtl/top_cfg_decode.sv
90586fd2334a3c4176f254a3168fb5c4b1155936111d98e9eefbb647f4c56a80  rtl/top_cfg_loader.sv
6edfb41d723243f4db7d8206aec48ff3cf3f863d5ef6f6143fa1e8e4df87f1ca  rtl/top_crc32.sv
2629d8fe6833d1220c2fc2755a0abf404b068d488f4af39d81a6282d4e6a2843  rtl/top_err_ctrl.sv
d343fd16391996a4ff715544b2774bbde10ebe13704a4b8cbd5bea985f7b7162  rtl/top_out_fifo.sv
925b46bd959b37b4f20af7c3906f6298c9c0a269c1f2c69aae9f589fa4d5e4a4  rtl/top_packer.sv
