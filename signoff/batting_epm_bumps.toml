# ==============================================================================
# batting_epm_bumps.toml   Bump feed points, written by flow/bumps.tcl
# ==============================================================================

# 15 VDD and 15 VSS pads of 20 um at a 38.4 um checkerboard pitch on a 399.168 x 126.900 um die
[power]
sources.VDD = [
    ["M9", 26.400, 17.050],
    ["M9", 26.400, 21.050],
    ["M9", 26.400, 25.050],
    ["M9", 26.400, 29.050],
    ["M9", 26.400, 33.050],
    ["M9", 36.000, 17.050],
    ["M9", 36.000, 21.050],
    ["M9", 36.000, 25.050],
    ["M9", 36.000, 29.050],
    ["M9", 36.000, 33.050],
    ["M9", 103.200, 17.050],
    ["M9", 103.200, 21.050],
    ["M9", 103.200, 25.050],
    ["M9", 103.200, 29.050],
    ["M9", 103.200, 33.050],
    ["M9", 112.800, 17.050],
    ["M9", 112.800, 21.050],
    ["M9", 112.800, 25.050],
    ["M9", 112.800, 29.050],
    ["M9", 112.800, 33.050],
    ["M9", 180.000, 17.050],
    ["M9", 180.000, 21.050],
    ["M9", 180.000, 25.050],
    ["M9", 180.000, 29.050],
    ["M9", 180.000, 33.050],
    ["M9", 189.600, 17.050],
    ["M9", 189.600, 21.050],
    ["M9", 189.600, 25.050],
    ["M9", 189.600, 29.050],
    ["M9", 189.600, 33.050],
    ["M9", 256.800, 17.050],
    ["M9", 256.800, 21.050],
    ["M9", 256.800, 25.050],
    ["M9", 256.800, 29.050],
    ["M9", 256.800, 33.050],
    ["M9", 266.400, 17.050],
    ["M9", 266.400, 21.050],
    ["M9", 266.400, 25.050],
    ["M9", 266.400, 29.050],
    ["M9", 266.400, 33.050],
    ["M9", 333.600, 17.050],
    ["M9", 333.600, 21.050],
    ["M9", 333.600, 25.050],
    ["M9", 333.600, 29.050],
    ["M9", 333.600, 33.050],
    ["M9", 343.200, 17.050],
    ["M9", 343.200, 21.050],
    ["M9", 343.200, 25.050],
    ["M9", 343.200, 29.050],
    ["M9", 343.200, 33.050],
    ["M9", 64.800, 55.450],
    ["M9", 64.800, 59.450],
    ["M9", 64.800, 63.450],
    ["M9", 64.800, 67.450],
    ["M9", 64.800, 71.450],
    ["M9", 74.400, 55.450],
    ["M9", 74.400, 59.450],
    ["M9", 74.400, 63.450],
    ["M9", 74.400, 67.450],
    ["M9", 74.400, 71.450],
    ["M9", 141.600, 55.450],
    ["M9", 141.600, 59.450],
    ["M9", 141.600, 63.450],
    ["M9", 141.600, 67.450],
    ["M9", 141.600, 71.450],
    ["M9", 151.200, 55.450],
    ["M9", 151.200, 59.450],
    ["M9", 151.200, 63.450],
    ["M9", 151.200, 67.450],
    ["M9", 151.200, 71.450],
    ["M9", 218.400, 55.450],
    ["M9", 218.400, 59.450],
    ["M9", 218.400, 63.450],
    ["M9", 218.400, 67.450],
    ["M9", 218.400, 71.450],
    ["M9", 228.000, 55.450],
    ["M9", 228.000, 59.450],
    ["M9", 228.000, 63.450],
    ["M9", 228.000, 67.450],
    ["M9", 228.000, 71.450],
    ["M9", 295.200, 55.450],
    ["M9", 295.200, 59.450],
    ["M9", 295.200, 63.450],
    ["M9", 295.200, 67.450],
    ["M9", 295.200, 71.450],
    ["M9", 304.800, 55.450],
    ["M9", 304.800, 59.450],
    ["M9", 304.800, 63.450],
    ["M9", 304.800, 67.450],
    ["M9", 304.800, 71.450],
    ["M9", 372.000, 55.450],
    ["M9", 372.000, 59.450],
    ["M9", 372.000, 63.450],
    ["M9", 372.000, 67.450],
    ["M9", 372.000, 71.450],
    ["M9", 381.600, 55.450],
    ["M9", 381.600, 59.450],
    ["M9", 381.600, 63.450],
    ["M9", 381.600, 67.450],
    ["M9", 381.600, 71.450],
    ["M9", 26.400, 93.850],
    ["M9", 26.400, 97.850],
    ["M9", 26.400, 101.850],
    ["M9", 26.400, 105.850],
    ["M9", 26.400, 109.850],
    ["M9", 36.000, 93.850],
    ["M9", 36.000, 97.850],
    ["M9", 36.000, 101.850],
    ["M9", 36.000, 105.850],
    ["M9", 36.000, 109.850],
    ["M9", 103.200, 93.850],
    ["M9", 103.200, 97.850],
    ["M9", 103.200, 101.850],
    ["M9", 103.200, 105.850],
    ["M9", 103.200, 109.850],
    ["M9", 112.800, 93.850],
    ["M9", 112.800, 97.850],
    ["M9", 112.800, 101.850],
    ["M9", 112.800, 105.850],
    ["M9", 112.800, 109.850],
    ["M9", 180.000, 93.850],
    ["M9", 180.000, 97.850],
    ["M9", 180.000, 101.850],
    ["M9", 180.000, 105.850],
    ["M9", 180.000, 109.850],
    ["M9", 189.600, 93.850],
    ["M9", 189.600, 97.850],
    ["M9", 189.600, 101.850],
    ["M9", 189.600, 105.850],
    ["M9", 189.600, 109.850],
    ["M9", 256.800, 93.850],
    ["M9", 256.800, 97.850],
    ["M9", 256.800, 101.850],
    ["M9", 256.800, 105.850],
    ["M9", 256.800, 109.850],
    ["M9", 266.400, 93.850],
    ["M9", 266.400, 97.850],
    ["M9", 266.400, 101.850],
    ["M9", 266.400, 105.850],
    ["M9", 266.400, 109.850],
    ["M9", 333.600, 93.850],
    ["M9", 333.600, 97.850],
    ["M9", 333.600, 101.850],
    ["M9", 333.600, 105.850],
    ["M9", 333.600, 109.850],
    ["M9", 343.200, 93.850],
    ["M9", 343.200, 97.850],
    ["M9", 343.200, 101.850],
    ["M9", 343.200, 105.850],
    ["M9", 343.200, 109.850],
]
sources.VSS = [
    ["M9", 61.600, 17.050],
    ["M9", 61.600, 21.050],
    ["M9", 61.600, 25.050],
    ["M9", 61.600, 29.050],
    ["M9", 61.600, 33.050],
    ["M9", 71.200, 17.050],
    ["M9", 71.200, 21.050],
    ["M9", 71.200, 25.050],
    ["M9", 71.200, 29.050],
    ["M9", 71.200, 33.050],
    ["M9", 138.400, 17.050],
    ["M9", 138.400, 21.050],
    ["M9", 138.400, 25.050],
    ["M9", 138.400, 29.050],
    ["M9", 138.400, 33.050],
    ["M9", 148.000, 17.050],
    ["M9", 148.000, 21.050],
    ["M9", 148.000, 25.050],
    ["M9", 148.000, 29.050],
    ["M9", 148.000, 33.050],
    ["M9", 215.200, 17.050],
    ["M9", 215.200, 21.050],
    ["M9", 215.200, 25.050],
    ["M9", 215.200, 29.050],
    ["M9", 215.200, 33.050],
    ["M9", 224.800, 17.050],
    ["M9", 224.800, 21.050],
    ["M9", 224.800, 25.050],
    ["M9", 224.800, 29.050],
    ["M9", 224.800, 33.050],
    ["M9", 292.000, 17.050],
    ["M9", 292.000, 21.050],
    ["M9", 292.000, 25.050],
    ["M9", 292.000, 29.050],
    ["M9", 292.000, 33.050],
    ["M9", 301.600, 17.050],
    ["M9", 301.600, 21.050],
    ["M9", 301.600, 25.050],
    ["M9", 301.600, 29.050],
    ["M9", 301.600, 33.050],
    ["M9", 368.800, 17.050],
    ["M9", 368.800, 21.050],
    ["M9", 368.800, 25.050],
    ["M9", 368.800, 29.050],
    ["M9", 368.800, 33.050],
    ["M9", 378.400, 17.050],
    ["M9", 378.400, 21.050],
    ["M9", 378.400, 25.050],
    ["M9", 378.400, 29.050],
    ["M9", 378.400, 33.050],
    ["M9", 23.200, 55.450],
    ["M9", 23.200, 59.450],
    ["M9", 23.200, 63.450],
    ["M9", 23.200, 67.450],
    ["M9", 23.200, 71.450],
    ["M9", 32.800, 55.450],
    ["M9", 32.800, 59.450],
    ["M9", 32.800, 63.450],
    ["M9", 32.800, 67.450],
    ["M9", 32.800, 71.450],
    ["M9", 100.000, 55.450],
    ["M9", 100.000, 59.450],
    ["M9", 100.000, 63.450],
    ["M9", 100.000, 67.450],
    ["M9", 100.000, 71.450],
    ["M9", 109.600, 55.450],
    ["M9", 109.600, 59.450],
    ["M9", 109.600, 63.450],
    ["M9", 109.600, 67.450],
    ["M9", 109.600, 71.450],
    ["M9", 176.800, 55.450],
    ["M9", 176.800, 59.450],
    ["M9", 176.800, 63.450],
    ["M9", 176.800, 67.450],
    ["M9", 176.800, 71.450],
    ["M9", 186.400, 55.450],
    ["M9", 186.400, 59.450],
    ["M9", 186.400, 63.450],
    ["M9", 186.400, 67.450],
    ["M9", 186.400, 71.450],
    ["M9", 253.600, 55.450],
    ["M9", 253.600, 59.450],
    ["M9", 253.600, 63.450],
    ["M9", 253.600, 67.450],
    ["M9", 253.600, 71.450],
    ["M9", 263.200, 55.450],
    ["M9", 263.200, 59.450],
    ["M9", 263.200, 63.450],
    ["M9", 263.200, 67.450],
    ["M9", 263.200, 71.450],
    ["M9", 330.400, 55.450],
    ["M9", 330.400, 59.450],
    ["M9", 330.400, 63.450],
    ["M9", 330.400, 67.450],
    ["M9", 330.400, 71.450],
    ["M9", 340.000, 55.450],
    ["M9", 340.000, 59.450],
    ["M9", 340.000, 63.450],
    ["M9", 340.000, 67.450],
    ["M9", 340.000, 71.450],
    ["M9", 61.600, 93.850],
    ["M9", 61.600, 97.850],
    ["M9", 61.600, 101.850],
    ["M9", 61.600, 105.850],
    ["M9", 61.600, 109.850],
    ["M9", 71.200, 93.850],
    ["M9", 71.200, 97.850],
    ["M9", 71.200, 101.850],
    ["M9", 71.200, 105.850],
    ["M9", 71.200, 109.850],
    ["M9", 138.400, 93.850],
    ["M9", 138.400, 97.850],
    ["M9", 138.400, 101.850],
    ["M9", 138.400, 105.850],
    ["M9", 138.400, 109.850],
    ["M9", 148.000, 93.850],
    ["M9", 148.000, 97.850],
    ["M9", 148.000, 101.850],
    ["M9", 148.000, 105.850],
    ["M9", 148.000, 109.850],
    ["M9", 215.200, 93.850],
    ["M9", 215.200, 97.850],
    ["M9", 215.200, 101.850],
    ["M9", 215.200, 105.850],
    ["M9", 215.200, 109.850],
    ["M9", 224.800, 93.850],
    ["M9", 224.800, 97.850],
    ["M9", 224.800, 101.850],
    ["M9", 224.800, 105.850],
    ["M9", 224.800, 109.850],
    ["M9", 292.000, 93.850],
    ["M9", 292.000, 97.850],
    ["M9", 292.000, 101.850],
    ["M9", 292.000, 105.850],
    ["M9", 292.000, 109.850],
    ["M9", 301.600, 93.850],
    ["M9", 301.600, 97.850],
    ["M9", 301.600, 101.850],
    ["M9", 301.600, 105.850],
    ["M9", 301.600, 109.850],
    ["M9", 368.800, 93.850],
    ["M9", 368.800, 97.850],
    ["M9", 368.800, 101.850],
    ["M9", 368.800, 105.850],
    ["M9", 368.800, 109.850],
    ["M9", 378.400, 93.850],
    ["M9", 378.400, 97.850],
    ["M9", 378.400, 101.850],
    ["M9", 378.400, 105.850],
    ["M9", 378.400, 109.850],
]
