# released layout of each level (release 1.1), the start of every ECO, in sha256sum's format
# from sha256sum build/LEVEL/final.gds build/LEVEL/final.v of a build of the release's commit
4ef34669228e3a665ce7db115d31360ed76fb8ce0bbf22483f7825da8e9d217d  build/epc_slice/final.gds
63763a4370abd0b5fb40fd8e0e6cd85a171e3566388671e706a81230e5ea90ce  build/epc_slice/final.v
51a632dc25f9147a1c0c095fff4e635176c82c6073efbb7ff669a2c0951fe2fb  build/epc_top/final.gds
b03f7668d4cdc36b1e60625a7a324bfb229628ab908b35ad6a879acb23332f87  build/epc_top/final.v
