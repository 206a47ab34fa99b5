# POWER
# Flip-chip bumps of 16 um, each rail on a 50 um grid and the two rails 25 um apart in x, in three rows. Each bump
# feeds the two M9 straps of its rail that lie under it.
[power]
sources.VDD = [
    ["M9", 18.58, 20.0], ["M9", 28.58, 20.0], ["M9", 68.58, 20.0], ["M9", 78.58, 20.0], ["M9", 118.58, 20.0],
    ["M9", 128.58, 20.0], ["M9", 168.58, 20.0], ["M9", 178.58, 20.0], ["M9", 218.58, 20.0], ["M9", 228.58, 20.0],
    ["M9", 268.58, 20.0], ["M9", 278.58, 20.0],
    ["M9", 18.58, 70.0], ["M9", 28.58, 70.0], ["M9", 68.58, 70.0], ["M9", 78.58, 70.0], ["M9", 118.58, 70.0],
    ["M9", 128.58, 70.0], ["M9", 168.58, 70.0], ["M9", 178.58, 70.0], ["M9", 218.58, 70.0], ["M9", 228.58, 70.0],
    ["M9", 268.58, 70.0], ["M9", 278.58, 70.0],
    ["M9", 18.58, 120.0], ["M9", 28.58, 120.0], ["M9", 68.58, 120.0], ["M9", 78.58, 120.0], ["M9", 118.58, 120.0],
    ["M9", 128.58, 120.0], ["M9", 168.58, 120.0], ["M9", 178.58, 120.0], ["M9", 218.58, 120.0], ["M9", 228.58, 120.0],
    ["M9", 268.58, 120.0], ["M9", 278.58, 120.0],
]
sources.VSS = [
    ["M9", 43.58, 20.0], ["M9", 53.58, 20.0], ["M9", 93.58, 20.0], ["M9", 103.58, 20.0], ["M9", 143.58, 20.0],
    ["M9", 153.58, 20.0], ["M9", 193.58, 20.0], ["M9", 203.58, 20.0], ["M9", 243.58, 20.0], ["M9", 253.58, 20.0],
    ["M9", 43.58, 70.0], ["M9", 53.58, 70.0], ["M9", 93.58, 70.0], ["M9", 103.58, 70.0], ["M9", 143.58, 70.0],
    ["M9", 153.58, 70.0], ["M9", 193.58, 70.0], ["M9", 203.58, 70.0], ["M9", 243.58, 70.0], ["M9", 253.58, 70.0],
    ["M9", 43.58, 120.0], ["M9", 53.58, 120.0], ["M9", 93.58, 120.0], ["M9", 103.58, 120.0], ["M9", 143.58, 120.0],
    ["M9", 153.58, 120.0], ["M9", 193.58, 120.0], ["M9", 203.58, 120.0], ["M9", 243.58, 120.0], ["M9", 253.58, 120.0],
]
