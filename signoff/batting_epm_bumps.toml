# ==============================================================================
# batting_epm_bumps.toml   Bump feed points, written by flow/bumps.tcl
# ==============================================================================

# 15 VDD and 15 VSS pads of 20 um at a 38.4 um checkerboard pitch on a 399.168 x 138.240 um die
[power]
sources.VDD = [
    ["M9", 26.400, 22.720],
    ["M9", 26.400, 26.720],
    ["M9", 26.400, 30.720],
    ["M9", 26.400, 34.720],
    ["M9", 26.400, 38.720],
    ["M9", 36.000, 22.720],
    ["M9", 36.000, 26.720],
    ["M9", 36.000, 30.720],
    ["M9", 36.000, 34.720],
    ["M9", 36.000, 38.720],
    ["M9", 103.200, 22.720],
    ["M9", 103.200, 26.720],
    ["M9", 103.200, 30.720],
    ["M9", 103.200, 34.720],
    ["M9", 103.200, 38.720],
    ["M9", 112.800, 22.720],
    ["M9", 112.800, 26.720],
    ["M9", 112.800, 30.720],
    ["M9", 112.800, 34.720],
    ["M9", 112.800, 38.720],
    ["M9", 180.000, 22.720],
    ["M9", 180.000, 26.720],
    ["M9", 180.000, 30.720],
    ["M9", 180.000, 34.720],
    ["M9", 180.000, 38.720],
    ["M9", 189.600, 22.720],
    ["M9", 189.600, 26.720],
    ["M9", 189.600, 30.720],
    ["M9", 189.600, 34.720],
    ["M9", 189.600, 38.720],
    ["M9", 256.800, 22.720],
    ["M9", 256.800, 26.720],
    ["M9", 256.800, 30.720],
    ["M9", 256.800, 34.720],
    ["M9", 256.800, 38.720],
    ["M9", 266.400, 22.720],
    ["M9", 266.400, 26.720],
    ["M9", 266.400, 30.720],
    ["M9", 266.400, 34.720],
    ["M9", 266.400, 38.720],
    ["M9", 333.600, 22.720],
    ["M9", 333.600, 26.720],
    ["M9", 333.600, 30.720],
    ["M9", 333.600, 34.720],
    ["M9", 333.600, 38.720],
    ["M9", 343.200, 22.720],
    ["M9", 343.200, 26.720],
    ["M9", 343.200, 30.720],
    ["M9", 343.200, 34.720],
    ["M9", 343.200, 38.720],
    ["M9", 64.800, 61.120],
    ["M9", 64.800, 65.120],
    ["M9", 64.800, 69.120],
    ["M9", 64.800, 73.120],
    ["M9", 64.800, 77.120],
    ["M9", 74.400, 61.120],
    ["M9", 74.400, 65.120],
    ["M9", 74.400, 69.120],
    ["M9", 74.400, 73.120],
    ["M9", 74.400, 77.120],
    ["M9", 141.600, 61.120],
    ["M9", 141.600, 65.120],
    ["M9", 141.600, 69.120],
    ["M9", 141.600, 73.120],
    ["M9", 141.600, 77.120],
    ["M9", 151.200, 61.120],
    ["M9", 151.200, 65.120],
    ["M9", 151.200, 69.120],
    ["M9", 151.200, 73.120],
    ["M9", 151.200, 77.120],
    ["M9", 218.400, 61.120],
    ["M9", 218.400, 65.120],
    ["M9", 218.400, 69.120],
    ["M9", 218.400, 73.120],
    ["M9", 218.400, 77.120],
    ["M9", 228.000, 61.120],
    ["M9", 228.000, 65.120],
    ["M9", 228.000, 69.120],
    ["M9", 228.000, 73.120],
    ["M9", 228.000, 77.120],
    ["M9", 295.200, 61.120],
    ["M9", 295.200, 65.120],
    ["M9", 295.200, 69.120],
    ["M9", 295.200, 73.120],
    ["M9", 295.200, 77.120],
    ["M9", 304.800, 61.120],
    ["M9", 304.800, 65.120],
    ["M9", 304.800, 69.120],
    ["M9", 304.800, 73.120],
    ["M9", 304.800, 77.120],
    ["M9", 372.000, 61.120],
    ["M9", 372.000, 65.120],
    ["M9", 372.000, 69.120],
    ["M9", 372.000, 73.120],
    ["M9", 372.000, 77.120],
    ["M9", 381.600, 61.120],
    ["M9", 381.600, 65.120],
    ["M9", 381.600, 69.120],
    ["M9", 381.600, 73.120],
    ["M9", 381.600, 77.120],
    ["M9", 26.400, 99.520],
    ["M9", 26.400, 103.520],
    ["M9", 26.400, 107.520],
    ["M9", 26.400, 111.520],
    ["M9", 26.400, 115.520],
    ["M9", 36.000, 99.520],
    ["M9", 36.000, 103.520],
    ["M9", 36.000, 107.520],
    ["M9", 36.000, 111.520],
    ["M9", 36.000, 115.520],
    ["M9", 103.200, 99.520],
    ["M9", 103.200, 103.520],
    ["M9", 103.200, 107.520],
    ["M9", 103.200, 111.520],
    ["M9", 103.200, 115.520],
    ["M9", 112.800, 99.520],
    ["M9", 112.800, 103.520],
    ["M9", 112.800, 107.520],
    ["M9", 112.800, 111.520],
    ["M9", 112.800, 115.520],
    ["M9", 180.000, 99.520],
    ["M9", 180.000, 103.520],
    ["M9", 180.000, 107.520],
    ["M9", 180.000, 111.520],
    ["M9", 180.000, 115.520],
    ["M9", 189.600, 99.520],
    ["M9", 189.600, 103.520],
    ["M9", 189.600, 107.520],
    ["M9", 189.600, 111.520],
    ["M9", 189.600, 115.520],
    ["M9", 256.800, 99.520],
    ["M9", 256.800, 103.520],
    ["M9", 256.800, 107.520],
    ["M9", 256.800, 111.520],
    ["M9", 256.800, 115.520],
    ["M9", 266.400, 99.520],
    ["M9", 266.400, 103.520],
    ["M9", 266.400, 107.520],
    ["M9", 266.400, 111.520],
    ["M9", 266.400, 115.520],
    ["M9", 333.600, 99.520],
    ["M9", 333.600, 103.520],
    ["M9", 333.600, 107.520],
    ["M9", 333.600, 111.520],
    ["M9", 333.600, 115.520],
    ["M9", 343.200, 99.520],
    ["M9", 343.200, 103.520],
    ["M9", 343.200, 107.520],
    ["M9", 343.200, 111.520],
    ["M9", 343.200, 115.520],
]
sources.VSS = [
    ["M9", 61.600, 22.720],
    ["M9", 61.600, 26.720],
    ["M9", 61.600, 30.720],
    ["M9", 61.600, 34.720],
    ["M9", 61.600, 38.720],
    ["M9", 71.200, 22.720],
    ["M9", 71.200, 26.720],
    ["M9", 71.200, 30.720],
    ["M9", 71.200, 34.720],
    ["M9", 71.200, 38.720],
    ["M9", 138.400, 22.720],
    ["M9", 138.400, 26.720],
    ["M9", 138.400, 30.720],
    ["M9", 138.400, 34.720],
    ["M9", 138.400, 38.720],
    ["M9", 148.000, 22.720],
    ["M9", 148.000, 26.720],
    ["M9", 148.000, 30.720],
    ["M9", 148.000, 34.720],
    ["M9", 148.000, 38.720],
    ["M9", 215.200, 22.720],
    ["M9", 215.200, 26.720],
    ["M9", 215.200, 30.720],
    ["M9", 215.200, 34.720],
    ["M9", 215.200, 38.720],
    ["M9", 224.800, 22.720],
    ["M9", 224.800, 26.720],
    ["M9", 224.800, 30.720],
    ["M9", 224.800, 34.720],
    ["M9", 224.800, 38.720],
    ["M9", 292.000, 22.720],
    ["M9", 292.000, 26.720],
    ["M9", 292.000, 30.720],
    ["M9", 292.000, 34.720],
    ["M9", 292.000, 38.720],
    ["M9", 301.600, 22.720],
    ["M9", 301.600, 26.720],
    ["M9", 301.600, 30.720],
    ["M9", 301.600, 34.720],
    ["M9", 301.600, 38.720],
    ["M9", 368.800, 22.720],
    ["M9", 368.800, 26.720],
    ["M9", 368.800, 30.720],
    ["M9", 368.800, 34.720],
    ["M9", 368.800, 38.720],
    ["M9", 378.400, 22.720],
    ["M9", 378.400, 26.720],
    ["M9", 378.400, 30.720],
    ["M9", 378.400, 34.720],
    ["M9", 378.400, 38.720],
    ["M9", 23.200, 61.120],
    ["M9", 23.200, 65.120],
    ["M9", 23.200, 69.120],
    ["M9", 23.200, 73.120],
    ["M9", 23.200, 77.120],
    ["M9", 32.800, 61.120],
    ["M9", 32.800, 65.120],
    ["M9", 32.800, 69.120],
    ["M9", 32.800, 73.120],
    ["M9", 32.800, 77.120],
    ["M9", 100.000, 61.120],
    ["M9", 100.000, 65.120],
    ["M9", 100.000, 69.120],
    ["M9", 100.000, 73.120],
    ["M9", 100.000, 77.120],
    ["M9", 109.600, 61.120],
    ["M9", 109.600, 65.120],
    ["M9", 109.600, 69.120],
    ["M9", 109.600, 73.120],
    ["M9", 109.600, 77.120],
    ["M9", 176.800, 61.120],
    ["M9", 176.800, 65.120],
    ["M9", 176.800, 69.120],
    ["M9", 176.800, 73.120],
    ["M9", 176.800, 77.120],
    ["M9", 186.400, 61.120],
    ["M9", 186.400, 65.120],
    ["M9", 186.400, 69.120],
    ["M9", 186.400, 73.120],
    ["M9", 186.400, 77.120],
    ["M9", 253.600, 61.120],
    ["M9", 253.600, 65.120],
    ["M9", 253.600, 69.120],
    ["M9", 253.600, 73.120],
    ["M9", 253.600, 77.120],
    ["M9", 263.200, 61.120],
    ["M9", 263.200, 65.120],
    ["M9", 263.200, 69.120],
    ["M9", 263.200, 73.120],
    ["M9", 263.200, 77.120],
    ["M9", 330.400, 61.120],
    ["M9", 330.400, 65.120],
    ["M9", 330.400, 69.120],
    ["M9", 330.400, 73.120],
    ["M9", 330.400, 77.120],
    ["M9", 340.000, 61.120],
    ["M9", 340.000, 65.120],
    ["M9", 340.000, 69.120],
    ["M9", 340.000, 73.120],
    ["M9", 340.000, 77.120],
    ["M9", 61.600, 99.520],
    ["M9", 61.600, 103.520],
    ["M9", 61.600, 107.520],
    ["M9", 61.600, 111.520],
    ["M9", 61.600, 115.520],
    ["M9", 71.200, 99.520],
    ["M9", 71.200, 103.520],
    ["M9", 71.200, 107.520],
    ["M9", 71.200, 111.520],
    ["M9", 71.200, 115.520],
    ["M9", 138.400, 99.520],
    ["M9", 138.400, 103.520],
    ["M9", 138.400, 107.520],
    ["M9", 138.400, 111.520],
    ["M9", 138.400, 115.520],
    ["M9", 148.000, 99.520],
    ["M9", 148.000, 103.520],
    ["M9", 148.000, 107.520],
    ["M9", 148.000, 111.520],
    ["M9", 148.000, 115.520],
    ["M9", 215.200, 99.520],
    ["M9", 215.200, 103.520],
    ["M9", 215.200, 107.520],
    ["M9", 215.200, 111.520],
    ["M9", 215.200, 115.520],
    ["M9", 224.800, 99.520],
    ["M9", 224.800, 103.520],
    ["M9", 224.800, 107.520],
    ["M9", 224.800, 111.520],
    ["M9", 224.800, 115.520],
    ["M9", 292.000, 99.520],
    ["M9", 292.000, 103.520],
    ["M9", 292.000, 107.520],
    ["M9", 292.000, 111.520],
    ["M9", 292.000, 115.520],
    ["M9", 301.600, 99.520],
    ["M9", 301.600, 103.520],
    ["M9", 301.600, 107.520],
    ["M9", 301.600, 111.520],
    ["M9", 301.600, 115.520],
    ["M9", 368.800, 99.520],
    ["M9", 368.800, 103.520],
    ["M9", 368.800, 107.520],
    ["M9", 368.800, 111.520],
    ["M9", 368.800, 115.520],
    ["M9", 378.400, 99.520],
    ["M9", 378.400, 103.520],
    ["M9", 378.400, 107.520],
    ["M9", 378.400, 111.520],
    ["M9", 378.400, 115.520],
]
