# ===========================================================================
# bumps.toml : supply bumps as IR sources, written by scripts/bumps.py
# ===========================================================================

# Die side 232.74 um, bump pitch 50 um, checkerboard VDD/VSS.
# Do not edit: run scripts/bumps.py again after the outline changes.

[power]
sources.VDD = [["M9", 12.370, 8.370], ["M9", 12.370, 12.370], ["M9", 12.370, 16.370], ["M9", 12.370, 20.370], ["M9", 12.370, 24.370], ["M9", 12.370, 108.370], ["M9", 12.370, 112.370], ["M9", 12.370, 116.370], ["M9", 12.370, 120.370], ["M9", 12.370, 124.370], ["M9", 12.370, 208.370], ["M9", 12.370, 212.370], ["M9", 12.370, 216.370], ["M9", 12.370, 220.370], ["M9", 12.370, 224.370], ["M9", 62.370, 58.370], ["M9", 62.370, 62.370], ["M9", 62.370, 66.370], ["M9", 62.370, 70.370], ["M9", 62.370, 74.370], ["M9", 62.370, 158.370], ["M9", 62.370, 162.370], ["M9", 62.370, 166.370], ["M9", 62.370, 170.370], ["M9", 62.370, 174.370], ["M9", 112.370, 8.370], ["M9", 112.370, 12.370], ["M9", 112.370, 16.370], ["M9", 112.370, 20.370], ["M9", 112.370, 24.370], ["M9", 162.370, 58.370], ["M9", 162.370, 62.370], ["M9", 162.370, 66.370], ["M9", 162.370, 70.370], ["M9", 162.370, 74.370], ["M9", 212.370, 8.370], ["M9", 212.370, 12.370], ["M9", 212.370, 16.370], ["M9", 212.370, 20.370], ["M9", 212.370, 24.370]]
sources.VSS = [["M9", 20.370, 58.370], ["M9", 20.370, 62.370], ["M9", 20.370, 66.370], ["M9", 20.370, 70.370], ["M9", 20.370, 74.370], ["M9", 20.370, 158.370], ["M9", 20.370, 162.370], ["M9", 20.370, 166.370], ["M9", 20.370, 170.370], ["M9", 20.370, 174.370], ["M9", 70.370, 8.370], ["M9", 70.370, 12.370], ["M9", 70.370, 16.370], ["M9", 70.370, 20.370], ["M9", 70.370, 24.370], ["M9", 70.370, 108.370], ["M9", 70.370, 112.370], ["M9", 70.370, 116.370], ["M9", 70.370, 120.370], ["M9", 70.370, 124.370], ["M9", 70.370, 208.370], ["M9", 70.370, 212.370], ["M9", 70.370, 216.370], ["M9", 70.370, 220.370], ["M9", 70.370, 224.370], ["M9", 120.370, 58.370], ["M9", 120.370, 62.370], ["M9", 120.370, 66.370], ["M9", 120.370, 70.370], ["M9", 120.370, 74.370], ["M9", 170.370, 8.370], ["M9", 170.370, 12.370], ["M9", 170.370, 16.370], ["M9", 170.370, 20.370], ["M9", 170.370, 24.370], ["M9", 220.370, 58.370], ["M9", 220.370, 62.370], ["M9", 220.370, 66.370], ["M9", 220.370, 70.370], ["M9", 220.370, 74.370]]
