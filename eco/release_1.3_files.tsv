# Written by eco/scripts/release_files.py --write from release 1.3's release run (make signoff at 12ddf7c, run s4)
file	sha256
handoff/prd_corr/prd_corr.gds	0c791051fbd4ba27a2d0d8c4747c46744d33945fb52b72e5c65488df2284b188
handoff/prd_corr/prd_corr.lef	f447fd2421e6b4b1aeeb633772ca17633a0a1fac0737c0d768bdcb8438580e8f
handoff/prd_corr/prd_corr.pg.v	d6dc034af595354c73f9e6ba38d7640f4436127da350b7bafad73773c0063afc
handoff/prd_corr/prd_corr.spef	091275636d3dc6fa9175d4410b48c285901d9bd088a42eba44d427d4dfb93987
handoff/prd_corr/prd_corr.v	001f42d4525e35535e534f11d0b8a8d9989fbfa909eb331c9b698557c1164731
handoff/prd_corr/prd_corr_ff.lib	08777c1ba11c898f601e09074195610cd60a48bec04c96e1a85af58c45d6ece0
handoff/prd_corr/prd_corr_func_ff.sdc	d76406792b28564402e61ea54a3b66fb2c11877ad7d9b926cf85eb97dce57828
handoff/prd_corr/prd_corr_func_ss.sdc	a5aeb73aaae48066ca79619cf878a9046367a5e54c965eedd6560d7c1592fd5b
handoff/prd_corr/prd_corr_func_tt.sdc	efb9133afe4672842da91c9666a28c5475c0bc0a148499a16a2ddc2f6bfa991c
handoff/prd_corr/prd_corr_shift_ff.sdc	bf0a5ba7aa4c299ae3262aec6c202645e9ab046e85a42bfba47774f8f06257af
handoff/prd_corr/prd_corr_shift_ss.sdc	183a55ccd4ddf40fa599b68730548e47030f197d5a2b391af4fbc3583437ec1c
handoff/prd_corr/prd_corr_shift_tt.sdc	919c68dd1d846b5d5b95b6096b20ab16ea4eafd4f977932b3b086327466270df
handoff/prd_corr/prd_corr_ss.lib	11743c86a2ff2de40a669a4cfad16001e6f8db7dd6430e2bf0f4df2f7f4518f1
handoff/prd_corr/prd_corr_tt.lib	67f8e6af15057dc0c016f5373cf9a8685f17339bae6355fbfa7af4ca7e7b19a7
handoff/pins/prd_corr_pins.tsv	c15f8b7a8c239f2ac08b2c8273d81a3e937620d2417ba628ae6d3c9ad3ba0a2f
handoff/pins/prd_corr_placed.tsv	f5f95c154eff291ff0427f25179ee16fca0f906332ad49f849b6a64805e58406
handoff/budget/prd_corr_budget.tsv	a510d839671bbccabddbd3c7fda008561c689c2a14c7f9cb03b2e77677ad8814
build/prd_corr/synth.v	2a7d334e88898ec51317264472c1f8ad4c62fd2ecdb7cda03253b1f7acf1ac85
build/prd_corr/final.def	a17a146743fc64b818f095db73691f3b99ed1b73e039344578537ae457eef759
build/prd_corr/final.gds	0c791051fbd4ba27a2d0d8c4747c46744d33945fb52b72e5c65488df2284b188
build/prd_corr/views/prd_corr.lef	f447fd2421e6b4b1aeeb633772ca17633a0a1fac0737c0d768bdcb8438580e8f
build/prd_corr/views/prd_corr_ss.lib	11743c86a2ff2de40a669a4cfad16001e6f8db7dd6430e2bf0f4df2f7f4518f1
build/prd_corr/views/prd_corr_tt.lib	67f8e6af15057dc0c016f5373cf9a8685f17339bae6355fbfa7af4ca7e7b19a7
build/prd_corr/views/prd_corr_ff.lib	08777c1ba11c898f601e09074195610cd60a48bec04c96e1a85af58c45d6ece0
build/corinna_prd/synth.v	1ee864c4e2c4b65e5b01de44d5d9866c37f69c04813670f419d9a6c628386c57
build/corinna_prd/final.def	55f1f504acc62d03f0b3a053403ab8962bd56e9394aa6a48bbcdac83de13e31d
build/corinna_prd/final.gds	845701edc6b975c79105aeaf67b588afd9a19426a0cd85524718c793e629d882
