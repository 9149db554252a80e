# Focsani-SDC sign-off: the base layout, which both grades judge

[files]
synth = "build/flow/synth/focsani.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

# Bumps on M9 of the 277.56 x 138.78 um die: 16 um pads, each rail's on a
# 50 um pitch, the rails staggered by half a pitch (VDD pads centred at
# x = 12.5 + 50i, y = 12.5 + 50j, VSS at x = 37.5 + 50i, y = 37.5 + 50j);
# each pad feeds the strap under it at five points 4 um apart, inside the
# core. scripts/bump_sources.py gives the same 150 points.
[power]
sources.VDD = [
  ["M9", 12.5, 4.5], ["M9", 12.5, 8.5], ["M9", 12.5, 12.5], ["M9", 12.5, 16.5],
  ["M9", 12.5, 20.5], ["M9", 12.5, 54.5], ["M9", 12.5, 58.5], ["M9", 12.5, 62.5],
  ["M9", 12.5, 66.5], ["M9", 12.5, 70.5], ["M9", 12.5, 104.5], ["M9", 12.5, 108.5],
  ["M9", 12.5, 112.5], ["M9", 12.5, 116.5], ["M9", 12.5, 120.5], ["M9", 62.5, 4.5],
  ["M9", 62.5, 8.5], ["M9", 62.5, 12.5], ["M9", 62.5, 16.5], ["M9", 62.5, 20.5],
  ["M9", 62.5, 54.5], ["M9", 62.5, 58.5], ["M9", 62.5, 62.5], ["M9", 62.5, 66.5],
  ["M9", 62.5, 70.5], ["M9", 62.5, 104.5], ["M9", 62.5, 108.5], ["M9", 62.5, 112.5],
  ["M9", 62.5, 116.5], ["M9", 62.5, 120.5], ["M9", 112.5, 4.5], ["M9", 112.5, 8.5],
  ["M9", 112.5, 12.5], ["M9", 112.5, 16.5], ["M9", 112.5, 20.5], ["M9", 112.5, 54.5],
  ["M9", 112.5, 58.5], ["M9", 112.5, 62.5], ["M9", 112.5, 66.5], ["M9", 112.5, 70.5],
  ["M9", 112.5, 104.5], ["M9", 112.5, 108.5], ["M9", 112.5, 112.5], ["M9", 112.5, 116.5],
  ["M9", 112.5, 120.5], ["M9", 162.5, 4.5], ["M9", 162.5, 8.5], ["M9", 162.5, 12.5],
  ["M9", 162.5, 16.5], ["M9", 162.5, 20.5], ["M9", 162.5, 54.5], ["M9", 162.5, 58.5],
  ["M9", 162.5, 62.5], ["M9", 162.5, 66.5], ["M9", 162.5, 70.5], ["M9", 162.5, 104.5],
  ["M9", 162.5, 108.5], ["M9", 162.5, 112.5], ["M9", 162.5, 116.5], ["M9", 162.5, 120.5],
  ["M9", 212.5, 4.5], ["M9", 212.5, 8.5], ["M9", 212.5, 12.5], ["M9", 212.5, 16.5],
  ["M9", 212.5, 20.5], ["M9", 212.5, 54.5], ["M9", 212.5, 58.5], ["M9", 212.5, 62.5],
  ["M9", 212.5, 66.5], ["M9", 212.5, 70.5], ["M9", 212.5, 104.5], ["M9", 212.5, 108.5],
  ["M9", 212.5, 112.5], ["M9", 212.5, 116.5], ["M9", 212.5, 120.5], ["M9", 262.5, 4.5],
  ["M9", 262.5, 8.5], ["M9", 262.5, 12.5], ["M9", 262.5, 16.5], ["M9", 262.5, 20.5],
  ["M9", 262.5, 54.5], ["M9", 262.5, 58.5], ["M9", 262.5, 62.5], ["M9", 262.5, 66.5],
  ["M9", 262.5, 70.5], ["M9", 262.5, 104.5], ["M9", 262.5, 108.5], ["M9", 262.5, 112.5],
  ["M9", 262.5, 116.5], ["M9", 262.5, 120.5],
]
sources.VSS = [
  ["M9", 37.5, 29.5], ["M9", 37.5, 33.5], ["M9", 37.5, 37.5], ["M9", 37.5, 41.5],
  ["M9", 37.5, 45.5], ["M9", 37.5, 79.5], ["M9", 37.5, 83.5], ["M9", 37.5, 87.5],
  ["M9", 37.5, 91.5], ["M9", 37.5, 95.5], ["M9", 37.5, 129.5], ["M9", 37.5, 133.5],
  ["M9", 87.5, 29.5], ["M9", 87.5, 33.5], ["M9", 87.5, 37.5], ["M9", 87.5, 41.5],
  ["M9", 87.5, 45.5], ["M9", 87.5, 79.5], ["M9", 87.5, 83.5], ["M9", 87.5, 87.5],
  ["M9", 87.5, 91.5], ["M9", 87.5, 95.5], ["M9", 87.5, 129.5], ["M9", 87.5, 133.5],
  ["M9", 137.5, 29.5], ["M9", 137.5, 33.5], ["M9", 137.5, 37.5], ["M9", 137.5, 41.5],
  ["M9", 137.5, 45.5], ["M9", 137.5, 79.5], ["M9", 137.5, 83.5], ["M9", 137.5, 87.5],
  ["M9", 137.5, 91.5], ["M9", 137.5, 95.5], ["M9", 137.5, 129.5], ["M9", 137.5, 133.5],
  ["M9", 187.5, 29.5], ["M9", 187.5, 33.5], ["M9", 187.5, 37.5], ["M9", 187.5, 41.5],
  ["M9", 187.5, 45.5], ["M9", 187.5, 79.5], ["M9", 187.5, 83.5], ["M9", 187.5, 87.5],
  ["M9", 187.5, 91.5], ["M9", 187.5, 95.5], ["M9", 187.5, 129.5], ["M9", 187.5, 133.5],
  ["M9", 237.5, 29.5], ["M9", 237.5, 33.5], ["M9", 237.5, 37.5], ["M9", 237.5, 41.5],
  ["M9", 237.5, 45.5], ["M9", 237.5, 79.5], ["M9", 237.5, 83.5], ["M9", 237.5, 87.5],
  ["M9", 237.5, 91.5], ["M9", 237.5, 95.5], ["M9", 237.5, 129.5], ["M9", 237.5, 133.5],
]
