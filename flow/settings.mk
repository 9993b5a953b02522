# synthesis settings that the equivalence jobs of the top Makefile share
SYNTH_RESETS := core_rst_n ring_rst_n
SYNTH_VT ?= LVT RVT SLVT
