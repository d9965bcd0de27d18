# ===========================================================================
# bumps.toml : supply bumps as IR sources, written by scripts/bumps.py
# ===========================================================================

# Die side 235.44 um, bump pitch 50 um, checkerboard VDD/VSS.
# Do not edit: run scripts/bumps.py again after the outline changes.

[power]
sources.VDD = [["M9", 13.720, 9.720], ["M9", 13.720, 13.720], ["M9", 13.720, 17.720], ["M9", 13.720, 21.720], ["M9", 13.720, 25.720], ["M9", 13.720, 109.720], ["M9", 13.720, 113.720], ["M9", 13.720, 117.720], ["M9", 13.720, 121.720], ["M9", 13.720, 125.720], ["M9", 13.720, 209.720], ["M9", 13.720, 213.720], ["M9", 13.720, 217.720], ["M9", 13.720, 221.720], ["M9", 13.720, 225.720], ["M9", 63.720, 59.720], ["M9", 63.720, 63.720], ["M9", 63.720, 67.720], ["M9", 63.720, 71.720], ["M9", 63.720, 75.720], ["M9", 63.720, 159.720], ["M9", 63.720, 163.720], ["M9", 63.720, 167.720], ["M9", 63.720, 171.720], ["M9", 63.720, 175.720], ["M9", 113.720, 9.720], ["M9", 113.720, 13.720], ["M9", 113.720, 17.720], ["M9", 113.720, 21.720], ["M9", 113.720, 25.720], ["M9", 163.720, 59.720], ["M9", 163.720, 63.720], ["M9", 163.720, 67.720], ["M9", 163.720, 71.720], ["M9", 163.720, 75.720], ["M9", 213.720, 9.720], ["M9", 213.720, 13.720], ["M9", 213.720, 17.720], ["M9", 213.720, 21.720], ["M9", 213.720, 25.720]]
sources.VSS = [["M9", 21.720, 59.720], ["M9", 21.720, 63.720], ["M9", 21.720, 67.720], ["M9", 21.720, 71.720], ["M9", 21.720, 75.720], ["M9", 21.720, 159.720], ["M9", 21.720, 163.720], ["M9", 21.720, 167.720], ["M9", 21.720, 171.720], ["M9", 21.720, 175.720], ["M9", 71.720, 9.720], ["M9", 71.720, 13.720], ["M9", 71.720, 17.720], ["M9", 71.720, 21.720], ["M9", 71.720, 25.720], ["M9", 71.720, 109.720], ["M9", 71.720, 113.720], ["M9", 71.720, 117.720], ["M9", 71.720, 121.720], ["M9", 71.720, 125.720], ["M9", 71.720, 209.720], ["M9", 71.720, 213.720], ["M9", 71.720, 217.720], ["M9", 71.720, 221.720], ["M9", 71.720, 225.720], ["M9", 121.720, 59.720], ["M9", 121.720, 63.720], ["M9", 121.720, 67.720], ["M9", 121.720, 71.720], ["M9", 121.720, 75.720], ["M9", 171.720, 9.720], ["M9", 171.720, 13.720], ["M9", 171.720, 17.720], ["M9", 171.720, 21.720], ["M9", 171.720, 25.720], ["M9", 221.720, 59.720], ["M9", 221.720, 63.720], ["M9", 221.720, 67.720], ["M9", 221.720, 71.720], ["M9", 221.720, 75.720]]
