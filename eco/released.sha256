# released layout of each level (release 2.0), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
# by make signoff's thread counts (8 for the slice, 4 for the top)
2ffee2359b277b91d8a771d541a8aeb2f9deae69b8e8f2f8cdf151090d52e2e4  build/epc_slice/final.gds
db9691a4a3e855a06e16a35a4f8f800733e115337ccbd50e376da5a39d5d5c2a  build/epc_slice/final.v
2c8cf39d5245956b158f78d0f585f7889f95c218e85ab0976273f4ac4824c619  build/epc_top/final.gds
eea27138d3b47113b8851ec8ff8d473fad2a5e83c9fe387d670ecf08c49d79c6  build/epc_top/final.v
