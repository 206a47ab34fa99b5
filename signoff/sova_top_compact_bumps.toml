# POWER
# The bump array of the released top on the same 50 um grid of each rail, the rails 25 um apart in x, in three rows,
# centred on the compact die (273.888 x 123.120 um). Each 16 um bump feeds the two M9 straps of its rail under it.
[power]
sources.VDD = [
    ["M9", 8.58, 11.56], ["M9", 18.58, 11.56], ["M9", 58.58, 11.56], ["M9", 68.58, 11.56], ["M9", 108.58, 11.56],
    ["M9", 118.58, 11.56], ["M9", 158.58, 11.56], ["M9", 168.58, 11.56], ["M9", 208.58, 11.56], ["M9", 218.58, 11.56],
    ["M9", 258.58, 11.56], ["M9", 268.58, 11.56],
    ["M9", 8.58, 61.56], ["M9", 18.58, 61.56], ["M9", 58.58, 61.56], ["M9", 68.58, 61.56], ["M9", 108.58, 61.56],
    ["M9", 118.58, 61.56], ["M9", 158.58, 61.56], ["M9", 168.58, 61.56], ["M9", 208.58, 61.56], ["M9", 218.58, 61.56],
    ["M9", 258.58, 61.56], ["M9", 268.58, 61.56],
    ["M9", 8.58, 111.56], ["M9", 18.58, 111.56], ["M9", 58.58, 111.56], ["M9", 68.58, 111.56], ["M9", 108.58, 111.56],
    ["M9", 118.58, 111.56], ["M9", 158.58, 111.56], ["M9", 168.58, 111.56], ["M9", 208.58, 111.56], ["M9", 218.58, 111.56],
    ["M9", 258.58, 111.56], ["M9", 268.58, 111.56],
]
sources.VSS = [
    ["M9", 33.58, 11.56], ["M9", 43.58, 11.56], ["M9", 83.58, 11.56], ["M9", 93.58, 11.56], ["M9", 133.58, 11.56],
    ["M9", 143.58, 11.56], ["M9", 183.58, 11.56], ["M9", 193.58, 11.56], ["M9", 233.58, 11.56], ["M9", 243.58, 11.56],
    ["M9", 33.58, 61.56], ["M9", 43.58, 61.56], ["M9", 83.58, 61.56], ["M9", 93.58, 61.56], ["M9", 133.58, 61.56],
    ["M9", 143.58, 61.56], ["M9", 183.58, 61.56], ["M9", 193.58, 61.56], ["M9", 233.58, 61.56], ["M9", 243.58, 61.56],
    ["M9", 33.58, 111.56], ["M9", 43.58, 111.56], ["M9", 83.58, 111.56], ["M9", 93.58, 111.56], ["M9", 133.58, 111.56],
    ["M9", 143.58, 111.56], ["M9", 183.58, 111.56], ["M9", 193.58, 111.56], ["M9", 233.58, 111.56], ["M9", 243.58, 111.56],
]
