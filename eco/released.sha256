# released layout of each level (release 2.0), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
# by make signoff's thread counts (8 for the slice, 4 for the top)
3ee9d2fd63e9b7e6063125f004e533d7d49e3074c39ae9c2cd2ffce775ab8d41  build/epc_slice/final.gds
e40fae03602f1a23b02ed613cc18a7146eafeabb79125b0d726b6693698fafbd  build/epc_slice/final.v
41b7cedf847b8e80a15bfe3094843ad9961302c08a83619cb0a67fc2b62dadf2  build/epc_top/final.gds
1d3806ccd3f9566a285c9da6509a031273f7ab3fea8df63da639f0db739b83ee  build/epc_top/final.v
