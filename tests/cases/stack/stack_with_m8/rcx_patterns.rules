LayerCount 7
Metal 1 RESOVER
WIDTH Table 1 entries:  0.018
Metal 2 RESOVER
WIDTH Table 1 entries:  0.018
Metal 3 RESOVER
WIDTH Table 1 entries:  0.018
Metal 4 RESOVER
WIDTH Table 1 entries:  0.018
Metal 5 RESOVER
WIDTH Table 1 entries:  0.018
Metal 6 RESOVER
WIDTH Table 1 entries:  0.018
Metal 7 RESOVER
WIDTH Table 1 entries:  0.018
END DensityModel 0
