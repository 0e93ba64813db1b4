include = "signoff/amo_top.limits.toml"
design = "design.json"

# the top's GDS holds eight routed slices and three million fill cells
patience = 3

[files]
synth = "build/amo_top/synth.v"
def = "build/amo_top/final.def"
gds = "build/amo_top/final.gds"

# Flip-chip bumps, each rail on a 50 um pitch over the whole L, the VSS array
# offset by half a pitch in x and y. Each bump is centred on the nearest M9
# strap of its rail, and its 16 um pad feeds that strap at five points.
[power]
sources.VDD = [
  ["M9", 27.76, 19.0], ["M9", 27.76, 22.0], ["M9", 27.76, 25.0], ["M9", 27.76, 28.0], ["M9", 27.76, 31.0],
  ["M9", 70.96, 19.0], ["M9", 70.96, 22.0], ["M9", 70.96, 25.0], ["M9", 70.96, 28.0], ["M9", 70.96, 31.0],
  ["M9", 135.76, 19.0], ["M9", 135.76, 22.0], ["M9", 135.76, 25.0], ["M9", 135.76, 28.0], ["M9", 135.76, 31.0],
  ["M9", 178.96, 19.0], ["M9", 178.96, 22.0], ["M9", 178.96, 25.0], ["M9", 178.96, 28.0], ["M9", 178.96, 31.0],
  ["M9", 222.16, 19.0], ["M9", 222.16, 22.0], ["M9", 222.16, 25.0], ["M9", 222.16, 28.0], ["M9", 222.16, 31.0],
  ["M9", 265.36, 19.0], ["M9", 265.36, 22.0], ["M9", 265.36, 25.0], ["M9", 265.36, 28.0], ["M9", 265.36, 31.0],
  ["M9", 330.16, 19.0], ["M9", 330.16, 22.0], ["M9", 330.16, 25.0], ["M9", 330.16, 28.0], ["M9", 330.16, 31.0],
  ["M9", 373.36, 19.0], ["M9", 373.36, 22.0], ["M9", 373.36, 25.0], ["M9", 373.36, 28.0], ["M9", 373.36, 31.0],
  ["M9", 416.56, 19.0], ["M9", 416.56, 22.0], ["M9", 416.56, 25.0], ["M9", 416.56, 28.0], ["M9", 416.56, 31.0],
  ["M9", 481.36, 19.0], ["M9", 481.36, 22.0], ["M9", 481.36, 25.0], ["M9", 481.36, 28.0], ["M9", 481.36, 31.0],
  ["M9", 524.56, 19.0], ["M9", 524.56, 22.0], ["M9", 524.56, 25.0], ["M9", 524.56, 28.0], ["M9", 524.56, 31.0],
  ["M9", 567.76, 19.0], ["M9", 567.76, 22.0], ["M9", 567.76, 25.0], ["M9", 567.76, 28.0], ["M9", 567.76, 31.0],
  ["M9", 632.56, 19.0], ["M9", 632.56, 22.0], ["M9", 632.56, 25.0], ["M9", 632.56, 28.0], ["M9", 632.56, 31.0],
  ["M9", 675.76, 19.0], ["M9", 675.76, 22.0], ["M9", 675.76, 25.0], ["M9", 675.76, 28.0], ["M9", 675.76, 31.0],
  ["M9", 718.96, 19.0], ["M9", 718.96, 22.0], ["M9", 718.96, 25.0], ["M9", 718.96, 28.0], ["M9", 718.96, 31.0],
  ["M9", 27.76, 69.0], ["M9", 27.76, 72.0], ["M9", 27.76, 75.0], ["M9", 27.76, 78.0], ["M9", 27.76, 81.0],
  ["M9", 70.96, 69.0], ["M9", 70.96, 72.0], ["M9", 70.96, 75.0], ["M9", 70.96, 78.0], ["M9", 70.96, 81.0],
  ["M9", 135.76, 69.0], ["M9", 135.76, 72.0], ["M9", 135.76, 75.0], ["M9", 135.76, 78.0], ["M9", 135.76, 81.0],
  ["M9", 178.96, 69.0], ["M9", 178.96, 72.0], ["M9", 178.96, 75.0], ["M9", 178.96, 78.0], ["M9", 178.96, 81.0],
  ["M9", 222.16, 69.0], ["M9", 222.16, 72.0], ["M9", 222.16, 75.0], ["M9", 222.16, 78.0], ["M9", 222.16, 81.0],
  ["M9", 265.36, 69.0], ["M9", 265.36, 72.0], ["M9", 265.36, 75.0], ["M9", 265.36, 78.0], ["M9", 265.36, 81.0],
  ["M9", 330.16, 69.0], ["M9", 330.16, 72.0], ["M9", 330.16, 75.0], ["M9", 330.16, 78.0], ["M9", 330.16, 81.0],
  ["M9", 373.36, 69.0], ["M9", 373.36, 72.0], ["M9", 373.36, 75.0], ["M9", 373.36, 78.0], ["M9", 373.36, 81.0],
  ["M9", 416.56, 69.0], ["M9", 416.56, 72.0], ["M9", 416.56, 75.0], ["M9", 416.56, 78.0], ["M9", 416.56, 81.0],
  ["M9", 481.36, 69.0], ["M9", 481.36, 72.0], ["M9", 481.36, 75.0], ["M9", 481.36, 78.0], ["M9", 481.36, 81.0],
  ["M9", 524.56, 69.0], ["M9", 524.56, 72.0], ["M9", 524.56, 75.0], ["M9", 524.56, 78.0], ["M9", 524.56, 81.0],
  ["M9", 567.76, 69.0], ["M9", 567.76, 72.0], ["M9", 567.76, 75.0], ["M9", 567.76, 78.0], ["M9", 567.76, 81.0],
  ["M9", 632.56, 69.0], ["M9", 632.56, 72.0], ["M9", 632.56, 75.0], ["M9", 632.56, 78.0], ["M9", 632.56, 81.0],
  ["M9", 675.76, 69.0], ["M9", 675.76, 72.0], ["M9", 675.76, 75.0], ["M9", 675.76, 78.0], ["M9", 675.76, 81.0],
  ["M9", 718.96, 69.0], ["M9", 718.96, 72.0], ["M9", 718.96, 75.0], ["M9", 718.96, 78.0], ["M9", 718.96, 81.0],
  ["M9", 27.76, 119.0], ["M9", 27.76, 122.0], ["M9", 27.76, 125.0], ["M9", 27.76, 128.0], ["M9", 27.76, 131.0],
  ["M9", 70.96, 119.0], ["M9", 70.96, 122.0], ["M9", 70.96, 125.0], ["M9", 70.96, 128.0], ["M9", 70.96, 131.0],
  ["M9", 135.76, 119.0], ["M9", 135.76, 122.0], ["M9", 135.76, 125.0], ["M9", 135.76, 128.0], ["M9", 135.76, 131.0],
  ["M9", 178.96, 119.0], ["M9", 178.96, 122.0], ["M9", 178.96, 125.0], ["M9", 178.96, 128.0], ["M9", 178.96, 131.0],
  ["M9", 222.16, 119.0], ["M9", 222.16, 122.0], ["M9", 222.16, 125.0], ["M9", 222.16, 128.0], ["M9", 222.16, 131.0],
  ["M9", 265.36, 119.0], ["M9", 265.36, 122.0], ["M9", 265.36, 125.0], ["M9", 265.36, 128.0], ["M9", 265.36, 131.0],
  ["M9", 330.16, 119.0], ["M9", 330.16, 122.0], ["M9", 330.16, 125.0], ["M9", 330.16, 128.0], ["M9", 330.16, 131.0],
  ["M9", 373.36, 119.0], ["M9", 373.36, 122.0], ["M9", 373.36, 125.0], ["M9", 373.36, 128.0], ["M9", 373.36, 131.0],
  ["M9", 416.56, 119.0], ["M9", 416.56, 122.0], ["M9", 416.56, 125.0], ["M9", 416.56, 128.0], ["M9", 416.56, 131.0],
  ["M9", 481.36, 119.0], ["M9", 481.36, 122.0], ["M9", 481.36, 125.0], ["M9", 481.36, 128.0], ["M9", 481.36, 131.0],
  ["M9", 524.56, 119.0], ["M9", 524.56, 122.0], ["M9", 524.56, 125.0], ["M9", 524.56, 128.0], ["M9", 524.56, 131.0],
  ["M9", 567.76, 119.0], ["M9", 567.76, 122.0], ["M9", 567.76, 125.0], ["M9", 567.76, 128.0], ["M9", 567.76, 131.0],
  ["M9", 632.56, 119.0], ["M9", 632.56, 122.0], ["M9", 632.56, 125.0], ["M9", 632.56, 128.0], ["M9", 632.56, 131.0],
  ["M9", 675.76, 119.0], ["M9", 675.76, 122.0], ["M9", 675.76, 125.0], ["M9", 675.76, 128.0], ["M9", 675.76, 131.0],
  ["M9", 718.96, 119.0], ["M9", 718.96, 122.0], ["M9", 718.96, 125.0], ["M9", 718.96, 128.0], ["M9", 718.96, 131.0],
  ["M9", 27.76, 169.0], ["M9", 27.76, 172.0], ["M9", 27.76, 175.0], ["M9", 27.76, 178.0], ["M9", 27.76, 181.0],
  ["M9", 70.96, 169.0], ["M9", 70.96, 172.0], ["M9", 70.96, 175.0], ["M9", 70.96, 178.0], ["M9", 70.96, 181.0],
  ["M9", 135.76, 169.0], ["M9", 135.76, 172.0], ["M9", 135.76, 175.0], ["M9", 135.76, 178.0], ["M9", 135.76, 181.0],
  ["M9", 178.96, 169.0], ["M9", 178.96, 172.0], ["M9", 178.96, 175.0], ["M9", 178.96, 178.0], ["M9", 178.96, 181.0],
  ["M9", 222.16, 169.0], ["M9", 222.16, 172.0], ["M9", 222.16, 175.0], ["M9", 222.16, 178.0], ["M9", 222.16, 181.0],
  ["M9", 265.36, 169.0], ["M9", 265.36, 172.0], ["M9", 265.36, 175.0], ["M9", 265.36, 178.0], ["M9", 265.36, 181.0],
  ["M9", 330.16, 169.0], ["M9", 330.16, 172.0], ["M9", 330.16, 175.0], ["M9", 330.16, 178.0], ["M9", 330.16, 181.0],
  ["M9", 373.36, 169.0], ["M9", 373.36, 172.0], ["M9", 373.36, 175.0], ["M9", 373.36, 178.0], ["M9", 373.36, 181.0],
  ["M9", 416.56, 169.0], ["M9", 416.56, 172.0], ["M9", 416.56, 175.0], ["M9", 416.56, 178.0], ["M9", 416.56, 181.0],
  ["M9", 481.36, 169.0], ["M9", 481.36, 172.0], ["M9", 481.36, 175.0], ["M9", 481.36, 178.0], ["M9", 481.36, 181.0],
  ["M9", 524.56, 169.0], ["M9", 524.56, 172.0], ["M9", 524.56, 175.0], ["M9", 524.56, 178.0], ["M9", 524.56, 181.0],
  ["M9", 567.76, 169.0], ["M9", 567.76, 172.0], ["M9", 567.76, 175.0], ["M9", 567.76, 178.0], ["M9", 567.76, 181.0],
  ["M9", 632.56, 169.0], ["M9", 632.56, 172.0], ["M9", 632.56, 175.0], ["M9", 632.56, 178.0], ["M9", 632.56, 181.0],
  ["M9", 675.76, 169.0], ["M9", 675.76, 172.0], ["M9", 675.76, 175.0], ["M9", 675.76, 178.0], ["M9", 675.76, 181.0],
  ["M9", 718.96, 169.0], ["M9", 718.96, 172.0], ["M9", 718.96, 175.0], ["M9", 718.96, 178.0], ["M9", 718.96, 181.0],
  ["M9", 27.76, 219.0], ["M9", 27.76, 222.0], ["M9", 27.76, 225.0], ["M9", 27.76, 228.0], ["M9", 27.76, 231.0],
  ["M9", 70.96, 219.0], ["M9", 70.96, 222.0], ["M9", 70.96, 225.0], ["M9", 70.96, 228.0], ["M9", 70.96, 231.0],
  ["M9", 135.76, 219.0], ["M9", 135.76, 222.0], ["M9", 135.76, 225.0], ["M9", 135.76, 228.0], ["M9", 135.76, 231.0],
  ["M9", 178.96, 219.0], ["M9", 178.96, 222.0], ["M9", 178.96, 225.0], ["M9", 178.96, 228.0], ["M9", 178.96, 231.0],
  ["M9", 222.16, 219.0], ["M9", 222.16, 222.0], ["M9", 222.16, 225.0], ["M9", 222.16, 228.0], ["M9", 222.16, 231.0],
  ["M9", 265.36, 219.0], ["M9", 265.36, 222.0], ["M9", 265.36, 225.0], ["M9", 265.36, 228.0], ["M9", 265.36, 231.0],
  ["M9", 330.16, 219.0], ["M9", 330.16, 222.0], ["M9", 330.16, 225.0], ["M9", 330.16, 228.0], ["M9", 330.16, 231.0],
  ["M9", 373.36, 219.0], ["M9", 373.36, 222.0], ["M9", 373.36, 225.0], ["M9", 373.36, 228.0], ["M9", 373.36, 231.0],
  ["M9", 416.56, 219.0], ["M9", 416.56, 222.0], ["M9", 416.56, 225.0], ["M9", 416.56, 228.0], ["M9", 416.56, 231.0],
  ["M9", 481.36, 219.0], ["M9", 481.36, 222.0], ["M9", 481.36, 225.0], ["M9", 481.36, 228.0], ["M9", 481.36, 231.0],
  ["M9", 524.56, 219.0], ["M9", 524.56, 222.0], ["M9", 524.56, 225.0], ["M9", 524.56, 228.0], ["M9", 524.56, 231.0],
  ["M9", 567.76, 219.0], ["M9", 567.76, 222.0], ["M9", 567.76, 225.0], ["M9", 567.76, 228.0], ["M9", 567.76, 231.0],
  ["M9", 632.56, 219.0], ["M9", 632.56, 222.0], ["M9", 632.56, 225.0], ["M9", 632.56, 228.0], ["M9", 632.56, 231.0],
  ["M9", 675.76, 219.0], ["M9", 675.76, 222.0], ["M9", 675.76, 225.0], ["M9", 675.76, 228.0], ["M9", 675.76, 231.0],
  ["M9", 718.96, 219.0], ["M9", 718.96, 222.0], ["M9", 718.96, 225.0], ["M9", 718.96, 228.0], ["M9", 718.96, 231.0],
  ["M9", 27.76, 269.0], ["M9", 27.76, 272.0], ["M9", 27.76, 275.0], ["M9", 27.76, 278.0], ["M9", 27.76, 281.0],
  ["M9", 70.96, 269.0], ["M9", 70.96, 272.0], ["M9", 70.96, 275.0], ["M9", 70.96, 278.0], ["M9", 70.96, 281.0],
  ["M9", 135.76, 269.0], ["M9", 135.76, 272.0], ["M9", 135.76, 275.0], ["M9", 135.76, 278.0], ["M9", 135.76, 281.0],
  ["M9", 178.96, 269.0], ["M9", 178.96, 272.0], ["M9", 178.96, 275.0], ["M9", 178.96, 278.0], ["M9", 178.96, 281.0],
  ["M9", 222.16, 269.0], ["M9", 222.16, 272.0], ["M9", 222.16, 275.0], ["M9", 222.16, 278.0], ["M9", 222.16, 281.0],
  ["M9", 265.36, 269.0], ["M9", 265.36, 272.0], ["M9", 265.36, 275.0], ["M9", 265.36, 278.0], ["M9", 265.36, 281.0],
  ["M9", 330.16, 269.0], ["M9", 330.16, 272.0], ["M9", 330.16, 275.0], ["M9", 330.16, 278.0], ["M9", 330.16, 281.0],
  ["M9", 373.36, 269.0], ["M9", 373.36, 272.0], ["M9", 373.36, 275.0], ["M9", 373.36, 278.0], ["M9", 373.36, 281.0],
  ["M9", 416.56, 269.0], ["M9", 416.56, 272.0], ["M9", 416.56, 275.0], ["M9", 416.56, 278.0], ["M9", 416.56, 281.0],
  ["M9", 27.76, 319.0], ["M9", 27.76, 322.0], ["M9", 27.76, 325.0], ["M9", 27.76, 328.0], ["M9", 27.76, 331.0],
  ["M9", 70.96, 319.0], ["M9", 70.96, 322.0], ["M9", 70.96, 325.0], ["M9", 70.96, 328.0], ["M9", 70.96, 331.0],
  ["M9", 135.76, 319.0], ["M9", 135.76, 322.0], ["M9", 135.76, 325.0], ["M9", 135.76, 328.0], ["M9", 135.76, 331.0],
  ["M9", 178.96, 319.0], ["M9", 178.96, 322.0], ["M9", 178.96, 325.0], ["M9", 178.96, 328.0], ["M9", 178.96, 331.0],
  ["M9", 222.16, 319.0], ["M9", 222.16, 322.0], ["M9", 222.16, 325.0], ["M9", 222.16, 328.0], ["M9", 222.16, 331.0],
  ["M9", 265.36, 319.0], ["M9", 265.36, 322.0], ["M9", 265.36, 325.0], ["M9", 265.36, 328.0], ["M9", 265.36, 331.0],
  ["M9", 330.16, 319.0], ["M9", 330.16, 322.0], ["M9", 330.16, 325.0], ["M9", 330.16, 328.0], ["M9", 330.16, 331.0],
  ["M9", 373.36, 319.0], ["M9", 373.36, 322.0], ["M9", 373.36, 325.0], ["M9", 373.36, 328.0], ["M9", 373.36, 331.0],
  ["M9", 416.56, 319.0], ["M9", 416.56, 322.0], ["M9", 416.56, 325.0], ["M9", 416.56, 328.0], ["M9", 416.56, 331.0],
]
sources.VSS = [
  ["M9", 47.36, 44.0], ["M9", 47.36, 47.0], ["M9", 47.36, 50.0], ["M9", 47.36, 53.0], ["M9", 47.36, 56.0],
  ["M9", 90.56, 44.0], ["M9", 90.56, 47.0], ["M9", 90.56, 50.0], ["M9", 90.56, 53.0], ["M9", 90.56, 56.0],
  ["M9", 155.36, 44.0], ["M9", 155.36, 47.0], ["M9", 155.36, 50.0], ["M9", 155.36, 53.0], ["M9", 155.36, 56.0],
  ["M9", 198.56, 44.0], ["M9", 198.56, 47.0], ["M9", 198.56, 50.0], ["M9", 198.56, 53.0], ["M9", 198.56, 56.0],
  ["M9", 241.76, 44.0], ["M9", 241.76, 47.0], ["M9", 241.76, 50.0], ["M9", 241.76, 53.0], ["M9", 241.76, 56.0],
  ["M9", 306.56, 44.0], ["M9", 306.56, 47.0], ["M9", 306.56, 50.0], ["M9", 306.56, 53.0], ["M9", 306.56, 56.0],
  ["M9", 349.76, 44.0], ["M9", 349.76, 47.0], ["M9", 349.76, 50.0], ["M9", 349.76, 53.0], ["M9", 349.76, 56.0],
  ["M9", 392.96, 44.0], ["M9", 392.96, 47.0], ["M9", 392.96, 50.0], ["M9", 392.96, 53.0], ["M9", 392.96, 56.0],
  ["M9", 457.76, 44.0], ["M9", 457.76, 47.0], ["M9", 457.76, 50.0], ["M9", 457.76, 53.0], ["M9", 457.76, 56.0],
  ["M9", 500.96, 44.0], ["M9", 500.96, 47.0], ["M9", 500.96, 50.0], ["M9", 500.96, 53.0], ["M9", 500.96, 56.0],
  ["M9", 544.16, 44.0], ["M9", 544.16, 47.0], ["M9", 544.16, 50.0], ["M9", 544.16, 53.0], ["M9", 544.16, 56.0],
  ["M9", 608.96, 44.0], ["M9", 608.96, 47.0], ["M9", 608.96, 50.0], ["M9", 608.96, 53.0], ["M9", 608.96, 56.0],
  ["M9", 652.16, 44.0], ["M9", 652.16, 47.0], ["M9", 652.16, 50.0], ["M9", 652.16, 53.0], ["M9", 652.16, 56.0],
  ["M9", 695.36, 44.0], ["M9", 695.36, 47.0], ["M9", 695.36, 50.0], ["M9", 695.36, 53.0], ["M9", 695.36, 56.0],
  ["M9", 760.16, 44.0], ["M9", 760.16, 47.0], ["M9", 760.16, 50.0], ["M9", 760.16, 53.0], ["M9", 760.16, 56.0],
  ["M9", 47.36, 94.0], ["M9", 47.36, 97.0], ["M9", 47.36, 100.0], ["M9", 47.36, 103.0], ["M9", 47.36, 106.0],
  ["M9", 90.56, 94.0], ["M9", 90.56, 97.0], ["M9", 90.56, 100.0], ["M9", 90.56, 103.0], ["M9", 90.56, 106.0],
  ["M9", 155.36, 94.0], ["M9", 155.36, 97.0], ["M9", 155.36, 100.0], ["M9", 155.36, 103.0], ["M9", 155.36, 106.0],
  ["M9", 198.56, 94.0], ["M9", 198.56, 97.0], ["M9", 198.56, 100.0], ["M9", 198.56, 103.0], ["M9", 198.56, 106.0],
  ["M9", 241.76, 94.0], ["M9", 241.76, 97.0], ["M9", 241.76, 100.0], ["M9", 241.76, 103.0], ["M9", 241.76, 106.0],
  ["M9", 306.56, 94.0], ["M9", 306.56, 97.0], ["M9", 306.56, 100.0], ["M9", 306.56, 103.0], ["M9", 306.56, 106.0],
  ["M9", 349.76, 94.0], ["M9", 349.76, 97.0], ["M9", 349.76, 100.0], ["M9", 349.76, 103.0], ["M9", 349.76, 106.0],
  ["M9", 392.96, 94.0], ["M9", 392.96, 97.0], ["M9", 392.96, 100.0], ["M9", 392.96, 103.0], ["M9", 392.96, 106.0],
  ["M9", 457.76, 94.0], ["M9", 457.76, 97.0], ["M9", 457.76, 100.0], ["M9", 457.76, 103.0], ["M9", 457.76, 106.0],
  ["M9", 500.96, 94.0], ["M9", 500.96, 97.0], ["M9", 500.96, 100.0], ["M9", 500.96, 103.0], ["M9", 500.96, 106.0],
  ["M9", 544.16, 94.0], ["M9", 544.16, 97.0], ["M9", 544.16, 100.0], ["M9", 544.16, 103.0], ["M9", 544.16, 106.0],
  ["M9", 608.96, 94.0], ["M9", 608.96, 97.0], ["M9", 608.96, 100.0], ["M9", 608.96, 103.0], ["M9", 608.96, 106.0],
  ["M9", 652.16, 94.0], ["M9", 652.16, 97.0], ["M9", 652.16, 100.0], ["M9", 652.16, 103.0], ["M9", 652.16, 106.0],
  ["M9", 695.36, 94.0], ["M9", 695.36, 97.0], ["M9", 695.36, 100.0], ["M9", 695.36, 103.0], ["M9", 695.36, 106.0],
  ["M9", 760.16, 94.0], ["M9", 760.16, 97.0], ["M9", 760.16, 100.0], ["M9", 760.16, 103.0], ["M9", 760.16, 106.0],
  ["M9", 47.36, 144.0], ["M9", 47.36, 147.0], ["M9", 47.36, 150.0], ["M9", 47.36, 153.0], ["M9", 47.36, 156.0],
  ["M9", 90.56, 144.0], ["M9", 90.56, 147.0], ["M9", 90.56, 150.0], ["M9", 90.56, 153.0], ["M9", 90.56, 156.0],
  ["M9", 155.36, 144.0], ["M9", 155.36, 147.0], ["M9", 155.36, 150.0], ["M9", 155.36, 153.0], ["M9", 155.36, 156.0],
  ["M9", 198.56, 144.0], ["M9", 198.56, 147.0], ["M9", 198.56, 150.0], ["M9", 198.56, 153.0], ["M9", 198.56, 156.0],
  ["M9", 241.76, 144.0], ["M9", 241.76, 147.0], ["M9", 241.76, 150.0], ["M9", 241.76, 153.0], ["M9", 241.76, 156.0],
  ["M9", 306.56, 144.0], ["M9", 306.56, 147.0], ["M9", 306.56, 150.0], ["M9", 306.56, 153.0], ["M9", 306.56, 156.0],
  ["M9", 349.76, 144.0], ["M9", 349.76, 147.0], ["M9", 349.76, 150.0], ["M9", 349.76, 153.0], ["M9", 349.76, 156.0],
  ["M9", 392.96, 144.0], ["M9", 392.96, 147.0], ["M9", 392.96, 150.0], ["M9", 392.96, 153.0], ["M9", 392.96, 156.0],
  ["M9", 457.76, 144.0], ["M9", 457.76, 147.0], ["M9", 457.76, 150.0], ["M9", 457.76, 153.0], ["M9", 457.76, 156.0],
  ["M9", 500.96, 144.0], ["M9", 500.96, 147.0], ["M9", 500.96, 150.0], ["M9", 500.96, 153.0], ["M9", 500.96, 156.0],
  ["M9", 544.16, 144.0], ["M9", 544.16, 147.0], ["M9", 544.16, 150.0], ["M9", 544.16, 153.0], ["M9", 544.16, 156.0],
  ["M9", 608.96, 144.0], ["M9", 608.96, 147.0], ["M9", 608.96, 150.0], ["M9", 608.96, 153.0], ["M9", 608.96, 156.0],
  ["M9", 652.16, 144.0], ["M9", 652.16, 147.0], ["M9", 652.16, 150.0], ["M9", 652.16, 153.0], ["M9", 652.16, 156.0],
  ["M9", 695.36, 144.0], ["M9", 695.36, 147.0], ["M9", 695.36, 150.0], ["M9", 695.36, 153.0], ["M9", 695.36, 156.0],
  ["M9", 760.16, 144.0], ["M9", 760.16, 147.0], ["M9", 760.16, 150.0], ["M9", 760.16, 153.0], ["M9", 760.16, 156.0],
  ["M9", 47.36, 194.0], ["M9", 47.36, 197.0], ["M9", 47.36, 200.0], ["M9", 47.36, 203.0], ["M9", 47.36, 206.0],
  ["M9", 90.56, 194.0], ["M9", 90.56, 197.0], ["M9", 90.56, 200.0], ["M9", 90.56, 203.0], ["M9", 90.56, 206.0],
  ["M9", 155.36, 194.0], ["M9", 155.36, 197.0], ["M9", 155.36, 200.0], ["M9", 155.36, 203.0], ["M9", 155.36, 206.0],
  ["M9", 198.56, 194.0], ["M9", 198.56, 197.0], ["M9", 198.56, 200.0], ["M9", 198.56, 203.0], ["M9", 198.56, 206.0],
  ["M9", 241.76, 194.0], ["M9", 241.76, 197.0], ["M9", 241.76, 200.0], ["M9", 241.76, 203.0], ["M9", 241.76, 206.0],
  ["M9", 306.56, 194.0], ["M9", 306.56, 197.0], ["M9", 306.56, 200.0], ["M9", 306.56, 203.0], ["M9", 306.56, 206.0],
  ["M9", 349.76, 194.0], ["M9", 349.76, 197.0], ["M9", 349.76, 200.0], ["M9", 349.76, 203.0], ["M9", 349.76, 206.0],
  ["M9", 392.96, 194.0], ["M9", 392.96, 197.0], ["M9", 392.96, 200.0], ["M9", 392.96, 203.0], ["M9", 392.96, 206.0],
  ["M9", 457.76, 194.0], ["M9", 457.76, 197.0], ["M9", 457.76, 200.0], ["M9", 457.76, 203.0], ["M9", 457.76, 206.0],
  ["M9", 500.96, 194.0], ["M9", 500.96, 197.0], ["M9", 500.96, 200.0], ["M9", 500.96, 203.0], ["M9", 500.96, 206.0],
  ["M9", 544.16, 194.0], ["M9", 544.16, 197.0], ["M9", 544.16, 200.0], ["M9", 544.16, 203.0], ["M9", 544.16, 206.0],
  ["M9", 608.96, 194.0], ["M9", 608.96, 197.0], ["M9", 608.96, 200.0], ["M9", 608.96, 203.0], ["M9", 608.96, 206.0],
  ["M9", 652.16, 194.0], ["M9", 652.16, 197.0], ["M9", 652.16, 200.0], ["M9", 652.16, 203.0], ["M9", 652.16, 206.0],
  ["M9", 695.36, 194.0], ["M9", 695.36, 197.0], ["M9", 695.36, 200.0], ["M9", 695.36, 203.0], ["M9", 695.36, 206.0],
  ["M9", 760.16, 194.0], ["M9", 760.16, 197.0], ["M9", 760.16, 200.0], ["M9", 760.16, 203.0], ["M9", 760.16, 206.0],
  ["M9", 47.36, 244.0], ["M9", 47.36, 247.0], ["M9", 47.36, 250.0], ["M9", 47.36, 253.0], ["M9", 47.36, 256.0],
  ["M9", 90.56, 244.0], ["M9", 90.56, 247.0], ["M9", 90.56, 250.0], ["M9", 90.56, 253.0], ["M9", 90.56, 256.0],
  ["M9", 155.36, 244.0], ["M9", 155.36, 247.0], ["M9", 155.36, 250.0], ["M9", 155.36, 253.0], ["M9", 155.36, 256.0],
  ["M9", 198.56, 244.0], ["M9", 198.56, 247.0], ["M9", 198.56, 250.0], ["M9", 198.56, 253.0], ["M9", 198.56, 256.0],
  ["M9", 241.76, 244.0], ["M9", 241.76, 247.0], ["M9", 241.76, 250.0], ["M9", 241.76, 253.0], ["M9", 241.76, 256.0],
  ["M9", 306.56, 244.0], ["M9", 306.56, 247.0], ["M9", 306.56, 250.0], ["M9", 306.56, 253.0], ["M9", 306.56, 256.0],
  ["M9", 349.76, 244.0], ["M9", 349.76, 247.0], ["M9", 349.76, 250.0], ["M9", 349.76, 253.0], ["M9", 349.76, 256.0],
  ["M9", 392.96, 244.0], ["M9", 392.96, 247.0], ["M9", 392.96, 250.0], ["M9", 392.96, 253.0], ["M9", 392.96, 256.0],
  ["M9", 457.76, 244.0], ["M9", 457.76, 247.0], ["M9", 457.76, 250.0], ["M9", 457.76, 253.0], ["M9", 457.76, 256.0],
  ["M9", 47.36, 294.0], ["M9", 47.36, 297.0], ["M9", 47.36, 300.0], ["M9", 47.36, 303.0], ["M9", 47.36, 306.0],
  ["M9", 90.56, 294.0], ["M9", 90.56, 297.0], ["M9", 90.56, 300.0], ["M9", 90.56, 303.0], ["M9", 90.56, 306.0],
  ["M9", 155.36, 294.0], ["M9", 155.36, 297.0], ["M9", 155.36, 300.0], ["M9", 155.36, 303.0], ["M9", 155.36, 306.0],
  ["M9", 198.56, 294.0], ["M9", 198.56, 297.0], ["M9", 198.56, 300.0], ["M9", 198.56, 303.0], ["M9", 198.56, 306.0],
  ["M9", 241.76, 294.0], ["M9", 241.76, 297.0], ["M9", 241.76, 300.0], ["M9", 241.76, 303.0], ["M9", 241.76, 306.0],
  ["M9", 306.56, 294.0], ["M9", 306.56, 297.0], ["M9", 306.56, 300.0], ["M9", 306.56, 303.0], ["M9", 306.56, 306.0],
  ["M9", 349.76, 294.0], ["M9", 349.76, 297.0], ["M9", 349.76, 300.0], ["M9", 349.76, 303.0], ["M9", 349.76, 306.0],
  ["M9", 392.96, 294.0], ["M9", 392.96, 297.0], ["M9", 392.96, 300.0], ["M9", 392.96, 303.0], ["M9", 392.96, 306.0],
  ["M9", 457.76, 294.0], ["M9", 457.76, 297.0], ["M9", 457.76, 300.0], ["M9", 457.76, 303.0], ["M9", 457.76, 306.0],
  ["M9", 47.36, 344.0], ["M9", 47.36, 347.0], ["M9", 47.36, 350.0], ["M9", 47.36, 353.0], ["M9", 47.36, 356.0],
  ["M9", 90.56, 344.0], ["M9", 90.56, 347.0], ["M9", 90.56, 350.0], ["M9", 90.56, 353.0], ["M9", 90.56, 356.0],
  ["M9", 155.36, 344.0], ["M9", 155.36, 347.0], ["M9", 155.36, 350.0], ["M9", 155.36, 353.0], ["M9", 155.36, 356.0],
  ["M9", 198.56, 344.0], ["M9", 198.56, 347.0], ["M9", 198.56, 350.0], ["M9", 198.56, 353.0], ["M9", 198.56, 356.0],
  ["M9", 241.76, 344.0], ["M9", 241.76, 347.0], ["M9", 241.76, 350.0], ["M9", 241.76, 353.0], ["M9", 241.76, 356.0],
  ["M9", 306.56, 344.0], ["M9", 306.56, 347.0], ["M9", 306.56, 350.0], ["M9", 306.56, 353.0], ["M9", 306.56, 356.0],
  ["M9", 349.76, 344.0], ["M9", 349.76, 347.0], ["M9", 349.76, 350.0], ["M9", 349.76, 353.0], ["M9", 349.76, 356.0],
  ["M9", 392.96, 344.0], ["M9", 392.96, 347.0], ["M9", 392.96, 350.0], ["M9", 392.96, 353.0], ["M9", 392.96, 356.0],
  ["M9", 457.76, 344.0], ["M9", 457.76, 347.0], ["M9", 457.76, 350.0], ["M9", 457.76, 353.0], ["M9", 457.76, 356.0],
]

[[mode]]
name = "func"
sdc = ["constraints/amo_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/amo_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_top.sdc"]

[[macro]]
name = "amo_slice"
lef = "build/amo_slice/amo_slice.lef"
gds = "build/amo_slice/final.gds"
lib = { slow = "build/amo_slice/amo_slice_ss.lib", typical = "build/amo_slice/amo_slice_tt.lib", fast = "build/amo_slice/amo_slice_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains, lockup latches and scan_out gates are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain changes clock or enters and leaves a slice"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words and ignores the byte offset (Interface, Register port)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through reset_sync in their own clock"

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level", "u_tap.mbist_request", "u_mbist.done"]
reason = "register port request and acknowledge levels, the BIST start toggle and BIST done, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "held by reg_clk from the request until the acknowledge, and read in clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "held by clk from the access until the request falls, and read in reg_clk only behind the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_mbist.result"]
reason = "stable from BIST done onwards; MBIST_STATUS shows the synchronized done in bit 0, and the host takes the result only once done reads 1"

# scan chains
[[crossing]]
scheme = "other"
from = ["scan_chain_*_lockup_*"]
reason = "a chain that leaves the reg_clk registers enters a slice through a lockup latch; only the scan path crosses, which scan_en holds idle in func and mbist, and shift drives clk and reg_clk in phase"
