file	sha256
handoff/prd_corr/prd_corr.gds	031510837ba3372598ae8a043c8db078f8a6d216f382fe0132fd74e5d16175e2
handoff/prd_corr/prd_corr.lef	f447fd2421e6b4b1aeeb633772ca17633a0a1fac0737c0d768bdcb8438580e8f
handoff/prd_corr/prd_corr.pg.v	e047d47f8e1bf68287043e967194ae7292edb2556c5075894441117958fc06f4
handoff/prd_corr/prd_corr.spef	7014addb09a62b8d2bdd991d140aa731a87b625c9bc9276a9606b7b5aa3b4046
handoff/prd_corr/prd_corr.v	ea04f5c42458837e06babed8eaeda71f236fc1813bb76b52097e359544b70352
handoff/prd_corr/prd_corr_ff.lib	9949db901cc8f620b88069be3b46d24791c92efa6112704757cd61659396a436
handoff/prd_corr/prd_corr_func_ff.sdc	49347bd69d81695140d8b71a6b9384361b9c4e3aa893d75238bf3f52bdaf5ca4
handoff/prd_corr/prd_corr_func_ss.sdc	3ef2ee5a362825ed62a548856db0601fb07731766367eacf5538be71e772bfab
handoff/prd_corr/prd_corr_func_tt.sdc	452bfeb1ae90e63c031e34a09d58c46098452b40efd6f19d2cc090be1c26994b
handoff/prd_corr/prd_corr_shift_ff.sdc	7bdf042073e7d60769c16f4592c4a8cb638157fc1881412b99ffe746557843de
handoff/prd_corr/prd_corr_shift_ss.sdc	1097c813ca6db6f1abbc7661cb7709b691f2d2a57831405794f26fbc18700c99
handoff/prd_corr/prd_corr_shift_tt.sdc	be48c9c0da9274addfe7455b68d58d1d8a5c468dcb9b1a46120fd8a1b2485cd1
handoff/prd_corr/prd_corr_ss.lib	b0c849351cecb142b7330c47343a846dfca1eea7312e627f6ecbfbfeb7e6fe05
handoff/prd_corr/prd_corr_tt.lib	7449960024331ef3b0b0e213f42ba325586a7e954f252dc1015fa69b534f2696
handoff/pins/prd_corr_pins.tsv	c15f8b7a8c239f2ac08b2c8273d81a3e937620d2417ba628ae6d3c9ad3ba0a2f
handoff/pins/prd_corr_placed.tsv	f5f95c154eff291ff0427f25179ee16fca0f906332ad49f849b6a64805e58406
handoff/budget/prd_corr_budget.tsv	a510d839671bbccabddbd3c7fda008561c689c2a14c7f9cb03b2e77677ad8814
build/prd_corr/final.def	8203bcde82e87dc6e6b3994adde589f63824f0f4b6cc9ebef2088ed259c194ea
build/prd_corr/final.gds	031510837ba3372598ae8a043c8db078f8a6d216f382fe0132fd74e5d16175e2
build/prd_corr/views/prd_corr.lef	f447fd2421e6b4b1aeeb633772ca17633a0a1fac0737c0d768bdcb8438580e8f
build/prd_corr/views/prd_corr_ss.lib	b0c849351cecb142b7330c47343a846dfca1eea7312e627f6ecbfbfeb7e6fe05
build/prd_corr/views/prd_corr_tt.lib	7449960024331ef3b0b0e213f42ba325586a7e954f252dc1015fa69b534f2696
build/prd_corr/views/prd_corr_ff.lib	9949db901cc8f620b88069be3b46d24791c92efa6112704757cd61659396a436
build/corinna_prd/final.def	165e700c8874a69ab93edf6e875dc9e4ca30b31ef3e53778bb53e1e9ee9413ab
build/corinna_prd/final.gds	8388d76afd2d9168ea8f978829509b23cb08af7026f44dc8ed6e9476af86f71f
