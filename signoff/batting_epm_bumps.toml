# ==============================================================================
# batting_epm_bumps.toml   Bump feed points, written by flow/bumps.tcl
# ==============================================================================

# 15 VDD and 15 VSS pads of 20 um at a 38.4 um checkerboard pitch on a 399.168 x 136.620 um die
[power]
sources.VDD = [
    ["M9", 26.400, 21.910],
    ["M9", 26.400, 25.910],
    ["M9", 26.400, 29.910],
    ["M9", 26.400, 33.910],
    ["M9", 26.400, 37.910],
    ["M9", 36.000, 21.910],
    ["M9", 36.000, 25.910],
    ["M9", 36.000, 29.910],
    ["M9", 36.000, 33.910],
    ["M9", 36.000, 37.910],
    ["M9", 103.200, 21.910],
    ["M9", 103.200, 25.910],
    ["M9", 103.200, 29.910],
    ["M9", 103.200, 33.910],
    ["M9", 103.200, 37.910],
    ["M9", 112.800, 21.910],
    ["M9", 112.800, 25.910],
    ["M9", 112.800, 29.910],
    ["M9", 112.800, 33.910],
    ["M9", 112.800, 37.910],
    ["M9", 180.000, 21.910],
    ["M9", 180.000, 25.910],
    ["M9", 180.000, 29.910],
    ["M9", 180.000, 33.910],
    ["M9", 180.000, 37.910],
    ["M9", 189.600, 21.910],
    ["M9", 189.600, 25.910],
    ["M9", 189.600, 29.910],
    ["M9", 189.600, 33.910],
    ["M9", 189.600, 37.910],
    ["M9", 256.800, 21.910],
    ["M9", 256.800, 25.910],
    ["M9", 256.800, 29.910],
    ["M9", 256.800, 33.910],
    ["M9", 256.800, 37.910],
    ["M9", 266.400, 21.910],
    ["M9", 266.400, 25.910],
    ["M9", 266.400, 29.910],
    ["M9", 266.400, 33.910],
    ["M9", 266.400, 37.910],
    ["M9", 333.600, 21.910],
    ["M9", 333.600, 25.910],
    ["M9", 333.600, 29.910],
    ["M9", 333.600, 33.910],
    ["M9", 333.600, 37.910],
    ["M9", 343.200, 21.910],
    ["M9", 343.200, 25.910],
    ["M9", 343.200, 29.910],
    ["M9", 343.200, 33.910],
    ["M9", 343.200, 37.910],
    ["M9", 64.800, 60.310],
    ["M9", 64.800, 64.310],
    ["M9", 64.800, 68.310],
    ["M9", 64.800, 72.310],
    ["M9", 64.800, 76.310],
    ["M9", 74.400, 60.310],
    ["M9", 74.400, 64.310],
    ["M9", 74.400, 68.310],
    ["M9", 74.400, 72.310],
    ["M9", 74.400, 76.310],
    ["M9", 141.600, 60.310],
    ["M9", 141.600, 64.310],
    ["M9", 141.600, 68.310],
    ["M9", 141.600, 72.310],
    ["M9", 141.600, 76.310],
    ["M9", 151.200, 60.310],
    ["M9", 151.200, 64.310],
    ["M9", 151.200, 68.310],
    ["M9", 151.200, 72.310],
    ["M9", 151.200, 76.310],
    ["M9", 218.400, 60.310],
    ["M9", 218.400, 64.310],
    ["M9", 218.400, 68.310],
    ["M9", 218.400, 72.310],
    ["M9", 218.400, 76.310],
    ["M9", 228.000, 60.310],
    ["M9", 228.000, 64.310],
    ["M9", 228.000, 68.310],
    ["M9", 228.000, 72.310],
    ["M9", 228.000, 76.310],
    ["M9", 295.200, 60.310],
    ["M9", 295.200, 64.310],
    ["M9", 295.200, 68.310],
    ["M9", 295.200, 72.310],
    ["M9", 295.200, 76.310],
    ["M9", 304.800, 60.310],
    ["M9", 304.800, 64.310],
    ["M9", 304.800, 68.310],
    ["M9", 304.800, 72.310],
    ["M9", 304.800, 76.310],
    ["M9", 372.000, 60.310],
    ["M9", 372.000, 64.310],
    ["M9", 372.000, 68.310],
    ["M9", 372.000, 72.310],
    ["M9", 372.000, 76.310],
    ["M9", 381.600, 60.310],
    ["M9", 381.600, 64.310],
    ["M9", 381.600, 68.310],
    ["M9", 381.600, 72.310],
    ["M9", 381.600, 76.310],
    ["M9", 26.400, 98.710],
    ["M9", 26.400, 102.710],
    ["M9", 26.400, 106.710],
    ["M9", 26.400, 110.710],
    ["M9", 26.400, 114.710],
    ["M9", 36.000, 98.710],
    ["M9", 36.000, 102.710],
    ["M9", 36.000, 106.710],
    ["M9", 36.000, 110.710],
    ["M9", 36.000, 114.710],
    ["M9", 103.200, 98.710],
    ["M9", 103.200, 102.710],
    ["M9", 103.200, 106.710],
    ["M9", 103.200, 110.710],
    ["M9", 103.200, 114.710],
    ["M9", 112.800, 98.710],
    ["M9", 112.800, 102.710],
    ["M9", 112.800, 106.710],
    ["M9", 112.800, 110.710],
    ["M9", 112.800, 114.710],
    ["M9", 180.000, 98.710],
    ["M9", 180.000, 102.710],
    ["M9", 180.000, 106.710],
    ["M9", 180.000, 110.710],
    ["M9", 180.000, 114.710],
    ["M9", 189.600, 98.710],
    ["M9", 189.600, 102.710],
    ["M9", 189.600, 106.710],
    ["M9", 189.600, 110.710],
    ["M9", 189.600, 114.710],
    ["M9", 256.800, 98.710],
    ["M9", 256.800, 102.710],
    ["M9", 256.800, 106.710],
    ["M9", 256.800, 110.710],
    ["M9", 256.800, 114.710],
    ["M9", 266.400, 98.710],
    ["M9", 266.400, 102.710],
    ["M9", 266.400, 106.710],
    ["M9", 266.400, 110.710],
    ["M9", 266.400, 114.710],
    ["M9", 333.600, 98.710],
    ["M9", 333.600, 102.710],
    ["M9", 333.600, 106.710],
    ["M9", 333.600, 110.710],
    ["M9", 333.600, 114.710],
    ["M9", 343.200, 98.710],
    ["M9", 343.200, 102.710],
    ["M9", 343.200, 106.710],
    ["M9", 343.200, 110.710],
    ["M9", 343.200, 114.710],
]
sources.VSS = [
    ["M9", 61.600, 21.910],
    ["M9", 61.600, 25.910],
    ["M9", 61.600, 29.910],
    ["M9", 61.600, 33.910],
    ["M9", 61.600, 37.910],
    ["M9", 71.200, 21.910],
    ["M9", 71.200, 25.910],
    ["M9", 71.200, 29.910],
    ["M9", 71.200, 33.910],
    ["M9", 71.200, 37.910],
    ["M9", 138.400, 21.910],
    ["M9", 138.400, 25.910],
    ["M9", 138.400, 29.910],
    ["M9", 138.400, 33.910],
    ["M9", 138.400, 37.910],
    ["M9", 148.000, 21.910],
    ["M9", 148.000, 25.910],
    ["M9", 148.000, 29.910],
    ["M9", 148.000, 33.910],
    ["M9", 148.000, 37.910],
    ["M9", 215.200, 21.910],
    ["M9", 215.200, 25.910],
    ["M9", 215.200, 29.910],
    ["M9", 215.200, 33.910],
    ["M9", 215.200, 37.910],
    ["M9", 224.800, 21.910],
    ["M9", 224.800, 25.910],
    ["M9", 224.800, 29.910],
    ["M9", 224.800, 33.910],
    ["M9", 224.800, 37.910],
    ["M9", 292.000, 21.910],
    ["M9", 292.000, 25.910],
    ["M9", 292.000, 29.910],
    ["M9", 292.000, 33.910],
    ["M9", 292.000, 37.910],
    ["M9", 301.600, 21.910],
    ["M9", 301.600, 25.910],
    ["M9", 301.600, 29.910],
    ["M9", 301.600, 33.910],
    ["M9", 301.600, 37.910],
    ["M9", 368.800, 21.910],
    ["M9", 368.800, 25.910],
    ["M9", 368.800, 29.910],
    ["M9", 368.800, 33.910],
    ["M9", 368.800, 37.910],
    ["M9", 378.400, 21.910],
    ["M9", 378.400, 25.910],
    ["M9", 378.400, 29.910],
    ["M9", 378.400, 33.910],
    ["M9", 378.400, 37.910],
    ["M9", 23.200, 60.310],
    ["M9", 23.200, 64.310],
    ["M9", 23.200, 68.310],
    ["M9", 23.200, 72.310],
    ["M9", 23.200, 76.310],
    ["M9", 32.800, 60.310],
    ["M9", 32.800, 64.310],
    ["M9", 32.800, 68.310],
    ["M9", 32.800, 72.310],
    ["M9", 32.800, 76.310],
    ["M9", 100.000, 60.310],
    ["M9", 100.000, 64.310],
    ["M9", 100.000, 68.310],
    ["M9", 100.000, 72.310],
    ["M9", 100.000, 76.310],
    ["M9", 109.600, 60.310],
    ["M9", 109.600, 64.310],
    ["M9", 109.600, 68.310],
    ["M9", 109.600, 72.310],
    ["M9", 109.600, 76.310],
    ["M9", 176.800, 60.310],
    ["M9", 176.800, 64.310],
    ["M9", 176.800, 68.310],
    ["M9", 176.800, 72.310],
    ["M9", 176.800, 76.310],
    ["M9", 186.400, 60.310],
    ["M9", 186.400, 64.310],
    ["M9", 186.400, 68.310],
    ["M9", 186.400, 72.310],
    ["M9", 186.400, 76.310],
    ["M9", 253.600, 60.310],
    ["M9", 253.600, 64.310],
    ["M9", 253.600, 68.310],
    ["M9", 253.600, 72.310],
    ["M9", 253.600, 76.310],
    ["M9", 263.200, 60.310],
    ["M9", 263.200, 64.310],
    ["M9", 263.200, 68.310],
    ["M9", 263.200, 72.310],
    ["M9", 263.200, 76.310],
    ["M9", 330.400, 60.310],
    ["M9", 330.400, 64.310],
    ["M9", 330.400, 68.310],
    ["M9", 330.400, 72.310],
    ["M9", 330.400, 76.310],
    ["M9", 340.000, 60.310],
    ["M9", 340.000, 64.310],
    ["M9", 340.000, 68.310],
    ["M9", 340.000, 72.310],
    ["M9", 340.000, 76.310],
    ["M9", 61.600, 98.710],
    ["M9", 61.600, 102.710],
    ["M9", 61.600, 106.710],
    ["M9", 61.600, 110.710],
    ["M9", 61.600, 114.710],
    ["M9", 71.200, 98.710],
    ["M9", 71.200, 102.710],
    ["M9", 71.200, 106.710],
    ["M9", 71.200, 110.710],
    ["M9", 71.200, 114.710],
    ["M9", 138.400, 98.710],
    ["M9", 138.400, 102.710],
    ["M9", 138.400, 106.710],
    ["M9", 138.400, 110.710],
    ["M9", 138.400, 114.710],
    ["M9", 148.000, 98.710],
    ["M9", 148.000, 102.710],
    ["M9", 148.000, 106.710],
    ["M9", 148.000, 110.710],
    ["M9", 148.000, 114.710],
    ["M9", 215.200, 98.710],
    ["M9", 215.200, 102.710],
    ["M9", 215.200, 106.710],
    ["M9", 215.200, 110.710],
    ["M9", 215.200, 114.710],
    ["M9", 224.800, 98.710],
    ["M9", 224.800, 102.710],
    ["M9", 224.800, 106.710],
    ["M9", 224.800, 110.710],
    ["M9", 224.800, 114.710],
    ["M9", 292.000, 98.710],
    ["M9", 292.000, 102.710],
    ["M9", 292.000, 106.710],
    ["M9", 292.000, 110.710],
    ["M9", 292.000, 114.710],
    ["M9", 301.600, 98.710],
    ["M9", 301.600, 102.710],
    ["M9", 301.600, 106.710],
    ["M9", 301.600, 110.710],
    ["M9", 301.600, 114.710],
    ["M9", 368.800, 98.710],
    ["M9", 368.800, 102.710],
    ["M9", 368.800, 106.710],
    ["M9", 368.800, 110.710],
    ["M9", 368.800, 114.710],
    ["M9", 378.400, 98.710],
    ["M9", 378.400, 102.710],
    ["M9", 378.400, 106.710],
    ["M9", 378.400, 110.710],
    ["M9", 378.400, 114.710],
]
