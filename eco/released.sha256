# released layout of each level (release 2.0), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
# by make signoff's thread counts (8 for the slice, 4 for the top)
2ffee2359b277b91d8a771d541a8aeb2f9deae69b8e8f2f8cdf151090d52e2e4  build/epc_slice/final.gds
db9691a4a3e855a06e16a35a4f8f800733e115337ccbd50e376da5a39d5d5c2a  build/epc_slice/final.v
1a291811843c1714e05e710ac521c3037e234849ea69a91d81eb1ea17ab73553  build/epc_top/final.gds
fe870deeab2ea87c043c8eae464962bf9212179b6567fae6d819a97753a63625  build/epc_top/final.v
