# released layout of each level (release 2.0), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
# by make signoff's thread counts (8 for the slice, 4 for the top)
3ee9d2fd63e9b7e6063125f004e533d7d49e3074c39ae9c2cd2ffce775ab8d41  build/epc_slice/final.gds
e40fae03602f1a23b02ed613cc18a7146eafeabb79125b0d726b6693698fafbd  build/epc_slice/final.v
244112fae551a7486ab85f0cd29d8a5a84e31ad6ba312e2696d152b8c82e9cf4  build/epc_top/final.gds
e4ba6cf09979a4807c62435718bbdba56ded30c6e3b19716c36adfddc8128e62  build/epc_top/final.v
