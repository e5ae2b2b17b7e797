# released layout of each level (release 2.0), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
# by make signoff's thread counts (8 for the slice, 4 for the top)
3ee9d2fd63e9b7e6063125f004e533d7d49e3074c39ae9c2cd2ffce775ab8d41  build/epc_slice/final.gds
e40fae03602f1a23b02ed613cc18a7146eafeabb79125b0d726b6693698fafbd  build/epc_slice/final.v
023f468df2300afebbafecdfda05edf9e4ba7ab30609e457bc00a56df76e94b7  build/epc_top/final.gds
42871748922334f917d0fbf45cf1c8b19177ff12b442f06ba358c429d5966840  build/epc_top/final.v
