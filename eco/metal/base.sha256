# routed netlist and DEF of release 1.2 (commit 7fdca67), built by make eco-full; written by
# eco/base_digest.py --write
cd27b29caa1e097eac869dccc973b1bba40b57c37cfd3ab3fa6cfaa43086b960  build/eco/layout/final.v
f1ba2e09601d7a0fa08a10a5bd8a6d29a4c9557e5bacdb91890c22751e8eede6  build/eco/layout/final.def
