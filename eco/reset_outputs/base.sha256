eebcdac1ab376eeca19cbb6e25ca5257265dc8aa636a0614a2f5926c4f4e6ebc  build/final/amberjack_meq.def
d756f83e9a1571d848f9b402c78a0c7b1d4fec4671493ed704a1d3fa79bf4e16  build/amberjack_meq_t12/final/amberjack_meq_t12.def
