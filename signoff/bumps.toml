# ===========================================================================
# bumps.toml : supply bumps as IR sources, written by scripts/bumps.py
# ===========================================================================

# Die side 236.52 um, bump pitch 50 um, checkerboard VDD/VSS.
# Do not edit: run scripts/bumps.py again after the outline changes.

[power]
sources.VDD = [["M9", 14.260, 10.260], ["M9", 14.260, 14.260], ["M9", 14.260, 18.260], ["M9", 14.260, 22.260], ["M9", 14.260, 26.260], ["M9", 14.260, 110.260], ["M9", 14.260, 114.260], ["M9", 14.260, 118.260], ["M9", 14.260, 122.260], ["M9", 14.260, 126.260], ["M9", 14.260, 210.260], ["M9", 14.260, 214.260], ["M9", 14.260, 218.260], ["M9", 14.260, 222.260], ["M9", 14.260, 226.260], ["M9", 64.260, 60.260], ["M9", 64.260, 64.260], ["M9", 64.260, 68.260], ["M9", 64.260, 72.260], ["M9", 64.260, 76.260], ["M9", 64.260, 160.260], ["M9", 64.260, 164.260], ["M9", 64.260, 168.260], ["M9", 64.260, 172.260], ["M9", 64.260, 176.260], ["M9", 114.260, 10.260], ["M9", 114.260, 14.260], ["M9", 114.260, 18.260], ["M9", 114.260, 22.260], ["M9", 114.260, 26.260], ["M9", 164.260, 60.260], ["M9", 164.260, 64.260], ["M9", 164.260, 68.260], ["M9", 164.260, 72.260], ["M9", 164.260, 76.260], ["M9", 214.260, 10.260], ["M9", 214.260, 14.260], ["M9", 214.260, 18.260], ["M9", 214.260, 22.260], ["M9", 214.260, 26.260]]
sources.VSS = [["M9", 22.260, 60.260], ["M9", 22.260, 64.260], ["M9", 22.260, 68.260], ["M9", 22.260, 72.260], ["M9", 22.260, 76.260], ["M9", 22.260, 160.260], ["M9", 22.260, 164.260], ["M9", 22.260, 168.260], ["M9", 22.260, 172.260], ["M9", 22.260, 176.260], ["M9", 72.260, 10.260], ["M9", 72.260, 14.260], ["M9", 72.260, 18.260], ["M9", 72.260, 22.260], ["M9", 72.260, 26.260], ["M9", 72.260, 110.260], ["M9", 72.260, 114.260], ["M9", 72.260, 118.260], ["M9", 72.260, 122.260], ["M9", 72.260, 126.260], ["M9", 72.260, 210.260], ["M9", 72.260, 214.260], ["M9", 72.260, 218.260], ["M9", 72.260, 222.260], ["M9", 72.260, 226.260], ["M9", 122.260, 60.260], ["M9", 122.260, 64.260], ["M9", 122.260, 68.260], ["M9", 122.260, 72.260], ["M9", 122.260, 76.260], ["M9", 172.260, 10.260], ["M9", 172.260, 14.260], ["M9", 172.260, 18.260], ["M9", 172.260, 22.260], ["M9", 172.260, 26.260], ["M9", 222.260, 60.260], ["M9", 222.260, 64.260], ["M9", 222.260, 68.260], ["M9", 222.260, 72.260], ["M9", 222.260, 76.260]]
