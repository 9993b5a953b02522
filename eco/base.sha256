# routed netlist and DEF of release 1.1 (commit 61e05e2), built by make base; written by
# eco/base_digest.py --write
5a0533fa1132e05f505f71da0b9e83469834c4d93d73a0f66aadd8ff5a5ad28c  build/pnr/final.v
93cc9e223f2ade6caad865c05e15222154d5270781c9bb401cc490f7c56dbcfe  build/pnr/final.def
