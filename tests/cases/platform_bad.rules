Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 7 UNDER
WIDTH Table 1 entries:  0.032

Metal 7 UNDER 8
DIST count 1 width 0.032
0.024 0.000137339 1.96967e-05 0.00625473
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.04

Metal 8 OVER 7
DIST count 1 width 0.04
0.04 0 0 0
END DIST
END DensityModel 0
