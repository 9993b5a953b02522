# routed netlist and DEF of release 2.0 (commit 1ed9160), built at four threads by make full on a clean clone (run signoff-7); written by
# eco/base_digest.py --write
7eeabee40316bde6d27a07dd2eff8eeb04f9bd6169308fc9024cea71466e9865  build/release_2.0/src/build/pnr/final.v
024eed8aa25fc77f014101186814f39e6cd7db5ebd9329557728ec2fd17e8ed4  build/release_2.0/src/build/pnr/final.def
