# ==============================================================================
# batting_epm_bumps.toml   Bump feed points, written by flow/bumps.tcl
# ==============================================================================

# 15 VDD and 15 VSS pads of 20 um at a 38.4 um checkerboard pitch on a 384.384 x 138.240 um die
[power]
sources.VDD = [
    ["M9", 16.800, 22.720],
    ["M9", 16.800, 26.720],
    ["M9", 16.800, 30.720],
    ["M9", 16.800, 34.720],
    ["M9", 16.800, 38.720],
    ["M9", 26.400, 22.720],
    ["M9", 26.400, 26.720],
    ["M9", 26.400, 30.720],
    ["M9", 26.400, 34.720],
    ["M9", 26.400, 38.720],
    ["M9", 93.600, 22.720],
    ["M9", 93.600, 26.720],
    ["M9", 93.600, 30.720],
    ["M9", 93.600, 34.720],
    ["M9", 93.600, 38.720],
    ["M9", 103.200, 22.720],
    ["M9", 103.200, 26.720],
    ["M9", 103.200, 30.720],
    ["M9", 103.200, 34.720],
    ["M9", 103.200, 38.720],
    ["M9", 170.400, 22.720],
    ["M9", 170.400, 26.720],
    ["M9", 170.400, 30.720],
    ["M9", 170.400, 34.720],
    ["M9", 170.400, 38.720],
    ["M9", 180.000, 22.720],
    ["M9", 180.000, 26.720],
    ["M9", 180.000, 30.720],
    ["M9", 180.000, 34.720],
    ["M9", 180.000, 38.720],
    ["M9", 247.200, 22.720],
    ["M9", 247.200, 26.720],
    ["M9", 247.200, 30.720],
    ["M9", 247.200, 34.720],
    ["M9", 247.200, 38.720],
    ["M9", 256.800, 22.720],
    ["M9", 256.800, 26.720],
    ["M9", 256.800, 30.720],
    ["M9", 256.800, 34.720],
    ["M9", 256.800, 38.720],
    ["M9", 324.000, 22.720],
    ["M9", 324.000, 26.720],
    ["M9", 324.000, 30.720],
    ["M9", 324.000, 34.720],
    ["M9", 324.000, 38.720],
    ["M9", 333.600, 22.720],
    ["M9", 333.600, 26.720],
    ["M9", 333.600, 30.720],
    ["M9", 333.600, 34.720],
    ["M9", 333.600, 38.720],
    ["M9", 55.200, 61.120],
    ["M9", 55.200, 65.120],
    ["M9", 55.200, 69.120],
    ["M9", 55.200, 73.120],
    ["M9", 55.200, 77.120],
    ["M9", 64.800, 61.120],
    ["M9", 64.800, 65.120],
    ["M9", 64.800, 69.120],
    ["M9", 64.800, 73.120],
    ["M9", 64.800, 77.120],
    ["M9", 132.000, 61.120],
    ["M9", 132.000, 65.120],
    ["M9", 132.000, 69.120],
    ["M9", 132.000, 73.120],
    ["M9", 132.000, 77.120],
    ["M9", 141.600, 61.120],
    ["M9", 141.600, 65.120],
    ["M9", 141.600, 69.120],
    ["M9", 141.600, 73.120],
    ["M9", 141.600, 77.120],
    ["M9", 208.800, 61.120],
    ["M9", 208.800, 65.120],
    ["M9", 208.800, 69.120],
    ["M9", 208.800, 73.120],
    ["M9", 208.800, 77.120],
    ["M9", 218.400, 61.120],
    ["M9", 218.400, 65.120],
    ["M9", 218.400, 69.120],
    ["M9", 218.400, 73.120],
    ["M9", 218.400, 77.120],
    ["M9", 285.600, 61.120],
    ["M9", 285.600, 65.120],
    ["M9", 285.600, 69.120],
    ["M9", 285.600, 73.120],
    ["M9", 285.600, 77.120],
    ["M9", 295.200, 61.120],
    ["M9", 295.200, 65.120],
    ["M9", 295.200, 69.120],
    ["M9", 295.200, 73.120],
    ["M9", 295.200, 77.120],
    ["M9", 362.400, 61.120],
    ["M9", 362.400, 65.120],
    ["M9", 362.400, 69.120],
    ["M9", 362.400, 73.120],
    ["M9", 362.400, 77.120],
    ["M9", 372.000, 61.120],
    ["M9", 372.000, 65.120],
    ["M9", 372.000, 69.120],
    ["M9", 372.000, 73.120],
    ["M9", 372.000, 77.120],
    ["M9", 16.800, 99.520],
    ["M9", 16.800, 103.520],
    ["M9", 16.800, 107.520],
    ["M9", 16.800, 111.520],
    ["M9", 16.800, 115.520],
    ["M9", 26.400, 99.520],
    ["M9", 26.400, 103.520],
    ["M9", 26.400, 107.520],
    ["M9", 26.400, 111.520],
    ["M9", 26.400, 115.520],
    ["M9", 93.600, 99.520],
    ["M9", 93.600, 103.520],
    ["M9", 93.600, 107.520],
    ["M9", 93.600, 111.520],
    ["M9", 93.600, 115.520],
    ["M9", 103.200, 99.520],
    ["M9", 103.200, 103.520],
    ["M9", 103.200, 107.520],
    ["M9", 103.200, 111.520],
    ["M9", 103.200, 115.520],
    ["M9", 170.400, 99.520],
    ["M9", 170.400, 103.520],
    ["M9", 170.400, 107.520],
    ["M9", 170.400, 111.520],
    ["M9", 170.400, 115.520],
    ["M9", 180.000, 99.520],
    ["M9", 180.000, 103.520],
    ["M9", 180.000, 107.520],
    ["M9", 180.000, 111.520],
    ["M9", 180.000, 115.520],
    ["M9", 247.200, 99.520],
    ["M9", 247.200, 103.520],
    ["M9", 247.200, 107.520],
    ["M9", 247.200, 111.520],
    ["M9", 247.200, 115.520],
    ["M9", 256.800, 99.520],
    ["M9", 256.800, 103.520],
    ["M9", 256.800, 107.520],
    ["M9", 256.800, 111.520],
    ["M9", 256.800, 115.520],
    ["M9", 324.000, 99.520],
    ["M9", 324.000, 103.520],
    ["M9", 324.000, 107.520],
    ["M9", 324.000, 111.520],
    ["M9", 324.000, 115.520],
    ["M9", 333.600, 99.520],
    ["M9", 333.600, 103.520],
    ["M9", 333.600, 107.520],
    ["M9", 333.600, 111.520],
    ["M9", 333.600, 115.520],
]
sources.VSS = [
    ["M9", 61.600, 22.720],
    ["M9", 61.600, 26.720],
    ["M9", 61.600, 30.720],
    ["M9", 61.600, 34.720],
    ["M9", 61.600, 38.720],
    ["M9", 52.000, 22.720],
    ["M9", 52.000, 26.720],
    ["M9", 52.000, 30.720],
    ["M9", 52.000, 34.720],
    ["M9", 52.000, 38.720],
    ["M9", 138.400, 22.720],
    ["M9", 138.400, 26.720],
    ["M9", 138.400, 30.720],
    ["M9", 138.400, 34.720],
    ["M9", 138.400, 38.720],
    ["M9", 128.800, 22.720],
    ["M9", 128.800, 26.720],
    ["M9", 128.800, 30.720],
    ["M9", 128.800, 34.720],
    ["M9", 128.800, 38.720],
    ["M9", 215.200, 22.720],
    ["M9", 215.200, 26.720],
    ["M9", 215.200, 30.720],
    ["M9", 215.200, 34.720],
    ["M9", 215.200, 38.720],
    ["M9", 205.600, 22.720],
    ["M9", 205.600, 26.720],
    ["M9", 205.600, 30.720],
    ["M9", 205.600, 34.720],
    ["M9", 205.600, 38.720],
    ["M9", 292.000, 22.720],
    ["M9", 292.000, 26.720],
    ["M9", 292.000, 30.720],
    ["M9", 292.000, 34.720],
    ["M9", 292.000, 38.720],
    ["M9", 282.400, 22.720],
    ["M9", 282.400, 26.720],
    ["M9", 282.400, 30.720],
    ["M9", 282.400, 34.720],
    ["M9", 282.400, 38.720],
    ["M9", 368.800, 22.720],
    ["M9", 368.800, 26.720],
    ["M9", 368.800, 30.720],
    ["M9", 368.800, 34.720],
    ["M9", 368.800, 38.720],
    ["M9", 359.200, 22.720],
    ["M9", 359.200, 26.720],
    ["M9", 359.200, 30.720],
    ["M9", 359.200, 34.720],
    ["M9", 359.200, 38.720],
    ["M9", 23.200, 61.120],
    ["M9", 23.200, 65.120],
    ["M9", 23.200, 69.120],
    ["M9", 23.200, 73.120],
    ["M9", 23.200, 77.120],
    ["M9", 13.600, 61.120],
    ["M9", 13.600, 65.120],
    ["M9", 13.600, 69.120],
    ["M9", 13.600, 73.120],
    ["M9", 13.600, 77.120],
    ["M9", 100.000, 61.120],
    ["M9", 100.000, 65.120],
    ["M9", 100.000, 69.120],
    ["M9", 100.000, 73.120],
    ["M9", 100.000, 77.120],
    ["M9", 90.400, 61.120],
    ["M9", 90.400, 65.120],
    ["M9", 90.400, 69.120],
    ["M9", 90.400, 73.120],
    ["M9", 90.400, 77.120],
    ["M9", 176.800, 61.120],
    ["M9", 176.800, 65.120],
    ["M9", 176.800, 69.120],
    ["M9", 176.800, 73.120],
    ["M9", 176.800, 77.120],
    ["M9", 167.200, 61.120],
    ["M9", 167.200, 65.120],
    ["M9", 167.200, 69.120],
    ["M9", 167.200, 73.120],
    ["M9", 167.200, 77.120],
    ["M9", 253.600, 61.120],
    ["M9", 253.600, 65.120],
    ["M9", 253.600, 69.120],
    ["M9", 253.600, 73.120],
    ["M9", 253.600, 77.120],
    ["M9", 244.000, 61.120],
    ["M9", 244.000, 65.120],
    ["M9", 244.000, 69.120],
    ["M9", 244.000, 73.120],
    ["M9", 244.000, 77.120],
    ["M9", 330.400, 61.120],
    ["M9", 330.400, 65.120],
    ["M9", 330.400, 69.120],
    ["M9", 330.400, 73.120],
    ["M9", 330.400, 77.120],
    ["M9", 320.800, 61.120],
    ["M9", 320.800, 65.120],
    ["M9", 320.800, 69.120],
    ["M9", 320.800, 73.120],
    ["M9", 320.800, 77.120],
    ["M9", 61.600, 99.520],
    ["M9", 61.600, 103.520],
    ["M9", 61.600, 107.520],
    ["M9", 61.600, 111.520],
    ["M9", 61.600, 115.520],
    ["M9", 52.000, 99.520],
    ["M9", 52.000, 103.520],
    ["M9", 52.000, 107.520],
    ["M9", 52.000, 111.520],
    ["M9", 52.000, 115.520],
    ["M9", 138.400, 99.520],
    ["M9", 138.400, 103.520],
    ["M9", 138.400, 107.520],
    ["M9", 138.400, 111.520],
    ["M9", 138.400, 115.520],
    ["M9", 128.800, 99.520],
    ["M9", 128.800, 103.520],
    ["M9", 128.800, 107.520],
    ["M9", 128.800, 111.520],
    ["M9", 128.800, 115.520],
    ["M9", 215.200, 99.520],
    ["M9", 215.200, 103.520],
    ["M9", 215.200, 107.520],
    ["M9", 215.200, 111.520],
    ["M9", 215.200, 115.520],
    ["M9", 205.600, 99.520],
    ["M9", 205.600, 103.520],
    ["M9", 205.600, 107.520],
    ["M9", 205.600, 111.520],
    ["M9", 205.600, 115.520],
    ["M9", 292.000, 99.520],
    ["M9", 292.000, 103.520],
    ["M9", 292.000, 107.520],
    ["M9", 292.000, 111.520],
    ["M9", 292.000, 115.520],
    ["M9", 282.400, 99.520],
    ["M9", 282.400, 103.520],
    ["M9", 282.400, 107.520],
    ["M9", 282.400, 111.520],
    ["M9", 282.400, 115.520],
    ["M9", 368.800, 99.520],
    ["M9", 368.800, 103.520],
    ["M9", 368.800, 107.520],
    ["M9", 368.800, 111.520],
    ["M9", 368.800, 115.520],
    ["M9", 359.200, 99.520],
    ["M9", 359.200, 103.520],
    ["M9", 359.200, 107.520],
    ["M9", 359.200, 111.520],
    ["M9", 359.200, 115.520],
]
