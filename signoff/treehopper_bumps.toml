# ===========================================================================
# treehopper_bumps.toml : IR feed points under the top's bump pads
# ===========================================================================
# Written from the power grid by flow/treehopper/bump_sources.tcl (make pnr-bumps).

[power]
sources.VDD = [
  ["M9", 743.296, 25.375],
  ["M9", 743.296, 27.375],
  ["M9", 743.296, 29.375],
  ["M9", 743.296, 31.375],
  ["M9", 743.296, 33.375],
  ["M9", 743.296, 35.375],
  ["M9", 743.296, 37.375],
  ["M9", 743.296, 39.375],
  ["M9", 743.296, 75.375],
  ["M9", 743.296, 77.375],
  ["M9", 743.296, 79.375],
  ["M9", 743.296, 81.375],
  ["M9", 743.296, 83.375],
  ["M9", 743.296, 85.375],
  ["M9", 743.296, 87.375],
  ["M9", 743.296, 89.375],
  ["M9", 693.296, 25.375],
  ["M9", 693.296, 27.375],
  ["M9", 693.296, 29.375],
  ["M9", 693.296, 31.375],
  ["M9", 693.296, 33.375],
  ["M9", 693.296, 35.375],
  ["M9", 693.296, 37.375],
  ["M9", 693.296, 39.375],
  ["M9", 693.296, 75.375],
  ["M9", 693.296, 77.375],
  ["M9", 693.296, 79.375],
  ["M9", 693.296, 81.375],
  ["M9", 693.296, 83.375],
  ["M9", 693.296, 85.375],
  ["M9", 693.296, 87.375],
  ["M9", 693.296, 89.375],
  ["M9", 643.296, 25.375],
  ["M9", 643.296, 27.375],
  ["M9", 643.296, 29.375],
  ["M9", 643.296, 31.375],
  ["M9", 643.296, 33.375],
  ["M9", 643.296, 35.375],
  ["M9", 643.296, 37.375],
  ["M9", 643.296, 39.375],
  ["M9", 643.296, 75.375],
  ["M9", 643.296, 77.375],
  ["M9", 643.296, 79.375],
  ["M9", 643.296, 81.375],
  ["M9", 643.296, 83.375],
  ["M9", 643.296, 85.375],
  ["M9", 643.296, 87.375],
  ["M9", 643.296, 89.375],
  ["M9", 593.296, 25.375],
  ["M9", 593.296, 27.375],
  ["M9", 593.296, 29.375],
  ["M9", 593.296, 31.375],
  ["M9", 593.296, 33.375],
  ["M9", 593.296, 35.375],
  ["M9", 593.296, 37.375],
  ["M9", 593.296, 39.375],
  ["M9", 593.296, 75.375],
  ["M9", 593.296, 77.375],
  ["M9", 593.296, 79.375],
  ["M9", 593.296, 81.375],
  ["M9", 593.296, 83.375],
  ["M9", 593.296, 85.375],
  ["M9", 593.296, 87.375],
  ["M9", 593.296, 89.375],
  ["M9", 543.296, 25.375],
  ["M9", 543.296, 27.375],
  ["M9", 543.296, 29.375],
  ["M9", 543.296, 31.375],
  ["M9", 543.296, 33.375],
  ["M9", 543.296, 35.375],
  ["M9", 543.296, 37.375],
  ["M9", 543.296, 39.375],
  ["M9", 543.296, 75.375],
  ["M9", 543.296, 77.375],
  ["M9", 543.296, 79.375],
  ["M9", 543.296, 81.375],
  ["M9", 543.296, 83.375],
  ["M9", 543.296, 85.375],
  ["M9", 543.296, 87.375],
  ["M9", 543.296, 89.375],
  ["M9", 493.296, 25.375],
  ["M9", 493.296, 27.375],
  ["M9", 493.296, 29.375],
  ["M9", 493.296, 31.375],
  ["M9", 493.296, 33.375],
  ["M9", 493.296, 35.375],
  ["M9", 493.296, 37.375],
  ["M9", 493.296, 39.375],
  ["M9", 493.296, 75.375],
  ["M9", 493.296, 77.375],
  ["M9", 493.296, 79.375],
  ["M9", 493.296, 81.375],
  ["M9", 493.296, 83.375],
  ["M9", 493.296, 85.375],
  ["M9", 493.296, 87.375],
  ["M9", 493.296, 89.375],
  ["M9", 443.296, 25.375],
  ["M9", 443.296, 27.375],
  ["M9", 443.296, 29.375],
  ["M9", 443.296, 31.375],
  ["M9", 443.296, 33.375],
  ["M9", 443.296, 35.375],
  ["M9", 443.296, 37.375],
  ["M9", 443.296, 39.375],
  ["M9", 443.296, 75.375],
  ["M9", 443.296, 77.375],
  ["M9", 443.296, 79.375],
  ["M9", 443.296, 81.375],
  ["M9", 443.296, 83.375],
  ["M9", 443.296, 85.375],
  ["M9", 443.296, 87.375],
  ["M9", 443.296, 89.375],
  ["M9", 393.296, 25.375],
  ["M9", 393.296, 27.375],
  ["M9", 393.296, 29.375],
  ["M9", 393.296, 31.375],
  ["M9", 393.296, 33.375],
  ["M9", 393.296, 35.375],
  ["M9", 393.296, 37.375],
  ["M9", 393.296, 39.375],
  ["M9", 393.296, 75.375],
  ["M9", 393.296, 77.375],
  ["M9", 393.296, 79.375],
  ["M9", 393.296, 81.375],
  ["M9", 393.296, 83.375],
  ["M9", 393.296, 85.375],
  ["M9", 393.296, 87.375],
  ["M9", 393.296, 89.375],
  ["M9", 343.296, 25.375],
  ["M9", 343.296, 27.375],
  ["M9", 343.296, 29.375],
  ["M9", 343.296, 31.375],
  ["M9", 343.296, 33.375],
  ["M9", 343.296, 35.375],
  ["M9", 343.296, 37.375],
  ["M9", 343.296, 39.375],
  ["M9", 343.296, 75.375],
  ["M9", 343.296, 77.375],
  ["M9", 343.296, 79.375],
  ["M9", 343.296, 81.375],
  ["M9", 343.296, 83.375],
  ["M9", 343.296, 85.375],
  ["M9", 343.296, 87.375],
  ["M9", 343.296, 89.375],
  ["M9", 293.296, 25.375],
  ["M9", 293.296, 27.375],
  ["M9", 293.296, 29.375],
  ["M9", 293.296, 31.375],
  ["M9", 293.296, 33.375],
  ["M9", 293.296, 35.375],
  ["M9", 293.296, 37.375],
  ["M9", 293.296, 39.375],
  ["M9", 293.296, 75.375],
  ["M9", 293.296, 77.375],
  ["M9", 293.296, 79.375],
  ["M9", 293.296, 81.375],
  ["M9", 293.296, 83.375],
  ["M9", 293.296, 85.375],
  ["M9", 293.296, 87.375],
  ["M9", 293.296, 89.375],
  ["M9", 243.296, 25.375],
  ["M9", 243.296, 27.375],
  ["M9", 243.296, 29.375],
  ["M9", 243.296, 31.375],
  ["M9", 243.296, 33.375],
  ["M9", 243.296, 35.375],
  ["M9", 243.296, 37.375],
  ["M9", 243.296, 39.375],
  ["M9", 243.296, 75.375],
  ["M9", 243.296, 77.375],
  ["M9", 243.296, 79.375],
  ["M9", 243.296, 81.375],
  ["M9", 243.296, 83.375],
  ["M9", 243.296, 85.375],
  ["M9", 243.296, 87.375],
  ["M9", 243.296, 89.375],
  ["M9", 193.296, 25.375],
  ["M9", 193.296, 27.375],
  ["M9", 193.296, 29.375],
  ["M9", 193.296, 31.375],
  ["M9", 193.296, 33.375],
  ["M9", 193.296, 35.375],
  ["M9", 193.296, 37.375],
  ["M9", 193.296, 39.375],
  ["M9", 193.296, 75.375],
  ["M9", 193.296, 77.375],
  ["M9", 193.296, 79.375],
  ["M9", 193.296, 81.375],
  ["M9", 193.296, 83.375],
  ["M9", 193.296, 85.375],
  ["M9", 193.296, 87.375],
  ["M9", 193.296, 89.375],
  ["M9", 143.296, 25.375],
  ["M9", 143.296, 27.375],
  ["M9", 143.296, 29.375],
  ["M9", 143.296, 31.375],
  ["M9", 143.296, 33.375],
  ["M9", 143.296, 35.375],
  ["M9", 143.296, 37.375],
  ["M9", 143.296, 39.375],
  ["M9", 143.296, 75.375],
  ["M9", 143.296, 77.375],
  ["M9", 143.296, 79.375],
  ["M9", 143.296, 81.375],
  ["M9", 143.296, 83.375],
  ["M9", 143.296, 85.375],
  ["M9", 143.296, 87.375],
  ["M9", 143.296, 89.375],
  ["M9", 93.296, 25.375],
  ["M9", 93.296, 27.375],
  ["M9", 93.296, 29.375],
  ["M9", 93.296, 31.375],
  ["M9", 93.296, 33.375],
  ["M9", 93.296, 35.375],
  ["M9", 93.296, 37.375],
  ["M9", 93.296, 39.375],
  ["M9", 93.296, 75.375],
  ["M9", 93.296, 77.375],
  ["M9", 93.296, 79.375],
  ["M9", 93.296, 81.375],
  ["M9", 93.296, 83.375],
  ["M9", 93.296, 85.375],
  ["M9", 93.296, 87.375],
  ["M9", 93.296, 89.375],
  ["M9", 43.296, 25.375],
  ["M9", 43.296, 27.375],
  ["M9", 43.296, 29.375],
  ["M9", 43.296, 31.375],
  ["M9", 43.296, 33.375],
  ["M9", 43.296, 35.375],
  ["M9", 43.296, 37.375],
  ["M9", 43.296, 39.375],
  ["M9", 43.296, 75.375],
  ["M9", 43.296, 77.375],
  ["M9", 43.296, 79.375],
  ["M9", 43.296, 81.375],
  ["M9", 43.296, 83.375],
  ["M9", 43.296, 85.375],
  ["M9", 43.296, 87.375],
  ["M9", 43.296, 89.375],
  ["M9", 788.296, 25.375],
  ["M9", 788.296, 27.375],
  ["M9", 788.296, 29.375],
  ["M9", 788.296, 31.375],
  ["M9", 788.296, 33.375],
  ["M9", 788.296, 35.375],
  ["M9", 788.296, 37.375],
  ["M9", 788.296, 39.375],
  ["M9", 788.296, 75.375],
  ["M9", 788.296, 77.375],
  ["M9", 788.296, 79.375],
  ["M9", 788.296, 81.375],
  ["M9", 788.296, 83.375],
  ["M9", 788.296, 85.375],
  ["M9", 788.296, 87.375],
  ["M9", 788.296, 89.375],
  ["M9", 738.296, 25.375],
  ["M9", 738.296, 27.375],
  ["M9", 738.296, 29.375],
  ["M9", 738.296, 31.375],
  ["M9", 738.296, 33.375],
  ["M9", 738.296, 35.375],
  ["M9", 738.296, 37.375],
  ["M9", 738.296, 39.375],
  ["M9", 738.296, 75.375],
  ["M9", 738.296, 77.375],
  ["M9", 738.296, 79.375],
  ["M9", 738.296, 81.375],
  ["M9", 738.296, 83.375],
  ["M9", 738.296, 85.375],
  ["M9", 738.296, 87.375],
  ["M9", 738.296, 89.375],
  ["M9", 688.296, 25.375],
  ["M9", 688.296, 27.375],
  ["M9", 688.296, 29.375],
  ["M9", 688.296, 31.375],
  ["M9", 688.296, 33.375],
  ["M9", 688.296, 35.375],
  ["M9", 688.296, 37.375],
  ["M9", 688.296, 39.375],
  ["M9", 688.296, 75.375],
  ["M9", 688.296, 77.375],
  ["M9", 688.296, 79.375],
  ["M9", 688.296, 81.375],
  ["M9", 688.296, 83.375],
  ["M9", 688.296, 85.375],
  ["M9", 688.296, 87.375],
  ["M9", 688.296, 89.375],
  ["M9", 638.296, 25.375],
  ["M9", 638.296, 27.375],
  ["M9", 638.296, 29.375],
  ["M9", 638.296, 31.375],
  ["M9", 638.296, 33.375],
  ["M9", 638.296, 35.375],
  ["M9", 638.296, 37.375],
  ["M9", 638.296, 39.375],
  ["M9", 638.296, 75.375],
  ["M9", 638.296, 77.375],
  ["M9", 638.296, 79.375],
  ["M9", 638.296, 81.375],
  ["M9", 638.296, 83.375],
  ["M9", 638.296, 85.375],
  ["M9", 638.296, 87.375],
  ["M9", 638.296, 89.375],
  ["M9", 588.296, 25.375],
  ["M9", 588.296, 27.375],
  ["M9", 588.296, 29.375],
  ["M9", 588.296, 31.375],
  ["M9", 588.296, 33.375],
  ["M9", 588.296, 35.375],
  ["M9", 588.296, 37.375],
  ["M9", 588.296, 39.375],
  ["M9", 588.296, 75.375],
  ["M9", 588.296, 77.375],
  ["M9", 588.296, 79.375],
  ["M9", 588.296, 81.375],
  ["M9", 588.296, 83.375],
  ["M9", 588.296, 85.375],
  ["M9", 588.296, 87.375],
  ["M9", 588.296, 89.375],
  ["M9", 538.296, 25.375],
  ["M9", 538.296, 27.375],
  ["M9", 538.296, 29.375],
  ["M9", 538.296, 31.375],
  ["M9", 538.296, 33.375],
  ["M9", 538.296, 35.375],
  ["M9", 538.296, 37.375],
  ["M9", 538.296, 39.375],
  ["M9", 538.296, 75.375],
  ["M9", 538.296, 77.375],
  ["M9", 538.296, 79.375],
  ["M9", 538.296, 81.375],
  ["M9", 538.296, 83.375],
  ["M9", 538.296, 85.375],
  ["M9", 538.296, 87.375],
  ["M9", 538.296, 89.375],
  ["M9", 488.296, 25.375],
  ["M9", 488.296, 27.375],
  ["M9", 488.296, 29.375],
  ["M9", 488.296, 31.375],
  ["M9", 488.296, 33.375],
  ["M9", 488.296, 35.375],
  ["M9", 488.296, 37.375],
  ["M9", 488.296, 39.375],
  ["M9", 488.296, 75.375],
  ["M9", 488.296, 77.375],
  ["M9", 488.296, 79.375],
  ["M9", 488.296, 81.375],
  ["M9", 488.296, 83.375],
  ["M9", 488.296, 85.375],
  ["M9", 488.296, 87.375],
  ["M9", 488.296, 89.375],
  ["M9", 438.296, 25.375],
  ["M9", 438.296, 27.375],
  ["M9", 438.296, 29.375],
  ["M9", 438.296, 31.375],
  ["M9", 438.296, 33.375],
  ["M9", 438.296, 35.375],
  ["M9", 438.296, 37.375],
  ["M9", 438.296, 39.375],
  ["M9", 438.296, 75.375],
  ["M9", 438.296, 77.375],
  ["M9", 438.296, 79.375],
  ["M9", 438.296, 81.375],
  ["M9", 438.296, 83.375],
  ["M9", 438.296, 85.375],
  ["M9", 438.296, 87.375],
  ["M9", 438.296, 89.375],
  ["M9", 388.296, 25.375],
  ["M9", 388.296, 27.375],
  ["M9", 388.296, 29.375],
  ["M9", 388.296, 31.375],
  ["M9", 388.296, 33.375],
  ["M9", 388.296, 35.375],
  ["M9", 388.296, 37.375],
  ["M9", 388.296, 39.375],
  ["M9", 388.296, 75.375],
  ["M9", 388.296, 77.375],
  ["M9", 388.296, 79.375],
  ["M9", 388.296, 81.375],
  ["M9", 388.296, 83.375],
  ["M9", 388.296, 85.375],
  ["M9", 388.296, 87.375],
  ["M9", 388.296, 89.375],
  ["M9", 338.296, 25.375],
  ["M9", 338.296, 27.375],
  ["M9", 338.296, 29.375],
  ["M9", 338.296, 31.375],
  ["M9", 338.296, 33.375],
  ["M9", 338.296, 35.375],
  ["M9", 338.296, 37.375],
  ["M9", 338.296, 39.375],
  ["M9", 338.296, 75.375],
  ["M9", 338.296, 77.375],
  ["M9", 338.296, 79.375],
  ["M9", 338.296, 81.375],
  ["M9", 338.296, 83.375],
  ["M9", 338.296, 85.375],
  ["M9", 338.296, 87.375],
  ["M9", 338.296, 89.375],
  ["M9", 288.296, 25.375],
  ["M9", 288.296, 27.375],
  ["M9", 288.296, 29.375],
  ["M9", 288.296, 31.375],
  ["M9", 288.296, 33.375],
  ["M9", 288.296, 35.375],
  ["M9", 288.296, 37.375],
  ["M9", 288.296, 39.375],
  ["M9", 288.296, 75.375],
  ["M9", 288.296, 77.375],
  ["M9", 288.296, 79.375],
  ["M9", 288.296, 81.375],
  ["M9", 288.296, 83.375],
  ["M9", 288.296, 85.375],
  ["M9", 288.296, 87.375],
  ["M9", 288.296, 89.375],
  ["M9", 238.296, 25.375],
  ["M9", 238.296, 27.375],
  ["M9", 238.296, 29.375],
  ["M9", 238.296, 31.375],
  ["M9", 238.296, 33.375],
  ["M9", 238.296, 35.375],
  ["M9", 238.296, 37.375],
  ["M9", 238.296, 39.375],
  ["M9", 238.296, 75.375],
  ["M9", 238.296, 77.375],
  ["M9", 238.296, 79.375],
  ["M9", 238.296, 81.375],
  ["M9", 238.296, 83.375],
  ["M9", 238.296, 85.375],
  ["M9", 238.296, 87.375],
  ["M9", 238.296, 89.375],
  ["M9", 188.296, 25.375],
  ["M9", 188.296, 27.375],
  ["M9", 188.296, 29.375],
  ["M9", 188.296, 31.375],
  ["M9", 188.296, 33.375],
  ["M9", 188.296, 35.375],
  ["M9", 188.296, 37.375],
  ["M9", 188.296, 39.375],
  ["M9", 188.296, 75.375],
  ["M9", 188.296, 77.375],
  ["M9", 188.296, 79.375],
  ["M9", 188.296, 81.375],
  ["M9", 188.296, 83.375],
  ["M9", 188.296, 85.375],
  ["M9", 188.296, 87.375],
  ["M9", 188.296, 89.375],
  ["M9", 138.296, 25.375],
  ["M9", 138.296, 27.375],
  ["M9", 138.296, 29.375],
  ["M9", 138.296, 31.375],
  ["M9", 138.296, 33.375],
  ["M9", 138.296, 35.375],
  ["M9", 138.296, 37.375],
  ["M9", 138.296, 39.375],
  ["M9", 138.296, 75.375],
  ["M9", 138.296, 77.375],
  ["M9", 138.296, 79.375],
  ["M9", 138.296, 81.375],
  ["M9", 138.296, 83.375],
  ["M9", 138.296, 85.375],
  ["M9", 138.296, 87.375],
  ["M9", 138.296, 89.375],
  ["M9", 88.296, 25.375],
  ["M9", 88.296, 27.375],
  ["M9", 88.296, 29.375],
  ["M9", 88.296, 31.375],
  ["M9", 88.296, 33.375],
  ["M9", 88.296, 35.375],
  ["M9", 88.296, 37.375],
  ["M9", 88.296, 39.375],
  ["M9", 88.296, 75.375],
  ["M9", 88.296, 77.375],
  ["M9", 88.296, 79.375],
  ["M9", 88.296, 81.375],
  ["M9", 88.296, 83.375],
  ["M9", 88.296, 85.375],
  ["M9", 88.296, 87.375],
  ["M9", 88.296, 89.375],
  ["M9", 38.296, 25.375],
  ["M9", 38.296, 27.375],
  ["M9", 38.296, 29.375],
  ["M9", 38.296, 31.375],
  ["M9", 38.296, 33.375],
  ["M9", 38.296, 35.375],
  ["M9", 38.296, 37.375],
  ["M9", 38.296, 39.375],
  ["M9", 38.296, 75.375],
  ["M9", 38.296, 77.375],
  ["M9", 38.296, 79.375],
  ["M9", 38.296, 81.375],
  ["M9", 38.296, 83.375],
  ["M9", 38.296, 85.375],
  ["M9", 38.296, 87.375],
  ["M9", 38.296, 89.375],
  ["M9", 783.296, 25.375],
  ["M9", 783.296, 27.375],
  ["M9", 783.296, 29.375],
  ["M9", 783.296, 31.375],
  ["M9", 783.296, 33.375],
  ["M9", 783.296, 35.375],
  ["M9", 783.296, 37.375],
  ["M9", 783.296, 39.375],
  ["M9", 783.296, 75.375],
  ["M9", 783.296, 77.375],
  ["M9", 783.296, 79.375],
  ["M9", 783.296, 81.375],
  ["M9", 783.296, 83.375],
  ["M9", 783.296, 85.375],
  ["M9", 783.296, 87.375],
  ["M9", 783.296, 89.375],
  ["M9", 733.296, 25.375],
  ["M9", 733.296, 27.375],
  ["M9", 733.296, 29.375],
  ["M9", 733.296, 31.375],
  ["M9", 733.296, 33.375],
  ["M9", 733.296, 35.375],
  ["M9", 733.296, 37.375],
  ["M9", 733.296, 39.375],
  ["M9", 733.296, 75.375],
  ["M9", 733.296, 77.375],
  ["M9", 733.296, 79.375],
  ["M9", 733.296, 81.375],
  ["M9", 733.296, 83.375],
  ["M9", 733.296, 85.375],
  ["M9", 733.296, 87.375],
  ["M9", 733.296, 89.375],
  ["M9", 683.296, 25.375],
  ["M9", 683.296, 27.375],
  ["M9", 683.296, 29.375],
  ["M9", 683.296, 31.375],
  ["M9", 683.296, 33.375],
  ["M9", 683.296, 35.375],
  ["M9", 683.296, 37.375],
  ["M9", 683.296, 39.375],
  ["M9", 683.296, 75.375],
  ["M9", 683.296, 77.375],
  ["M9", 683.296, 79.375],
  ["M9", 683.296, 81.375],
  ["M9", 683.296, 83.375],
  ["M9", 683.296, 85.375],
  ["M9", 683.296, 87.375],
  ["M9", 683.296, 89.375],
  ["M9", 633.296, 25.375],
  ["M9", 633.296, 27.375],
  ["M9", 633.296, 29.375],
  ["M9", 633.296, 31.375],
  ["M9", 633.296, 33.375],
  ["M9", 633.296, 35.375],
  ["M9", 633.296, 37.375],
  ["M9", 633.296, 39.375],
  ["M9", 633.296, 75.375],
  ["M9", 633.296, 77.375],
  ["M9", 633.296, 79.375],
  ["M9", 633.296, 81.375],
  ["M9", 633.296, 83.375],
  ["M9", 633.296, 85.375],
  ["M9", 633.296, 87.375],
  ["M9", 633.296, 89.375],
  ["M9", 583.296, 25.375],
  ["M9", 583.296, 27.375],
  ["M9", 583.296, 29.375],
  ["M9", 583.296, 31.375],
  ["M9", 583.296, 33.375],
  ["M9", 583.296, 35.375],
  ["M9", 583.296, 37.375],
  ["M9", 583.296, 39.375],
  ["M9", 583.296, 75.375],
  ["M9", 583.296, 77.375],
  ["M9", 583.296, 79.375],
  ["M9", 583.296, 81.375],
  ["M9", 583.296, 83.375],
  ["M9", 583.296, 85.375],
  ["M9", 583.296, 87.375],
  ["M9", 583.296, 89.375],
  ["M9", 533.296, 25.375],
  ["M9", 533.296, 27.375],
  ["M9", 533.296, 29.375],
  ["M9", 533.296, 31.375],
  ["M9", 533.296, 33.375],
  ["M9", 533.296, 35.375],
  ["M9", 533.296, 37.375],
  ["M9", 533.296, 39.375],
  ["M9", 533.296, 75.375],
  ["M9", 533.296, 77.375],
  ["M9", 533.296, 79.375],
  ["M9", 533.296, 81.375],
  ["M9", 533.296, 83.375],
  ["M9", 533.296, 85.375],
  ["M9", 533.296, 87.375],
  ["M9", 533.296, 89.375],
  ["M9", 483.296, 25.375],
  ["M9", 483.296, 27.375],
  ["M9", 483.296, 29.375],
  ["M9", 483.296, 31.375],
  ["M9", 483.296, 33.375],
  ["M9", 483.296, 35.375],
  ["M9", 483.296, 37.375],
  ["M9", 483.296, 39.375],
  ["M9", 483.296, 75.375],
  ["M9", 483.296, 77.375],
  ["M9", 483.296, 79.375],
  ["M9", 483.296, 81.375],
  ["M9", 483.296, 83.375],
  ["M9", 483.296, 85.375],
  ["M9", 483.296, 87.375],
  ["M9", 483.296, 89.375],
  ["M9", 433.296, 25.375],
  ["M9", 433.296, 27.375],
  ["M9", 433.296, 29.375],
  ["M9", 433.296, 31.375],
  ["M9", 433.296, 33.375],
  ["M9", 433.296, 35.375],
  ["M9", 433.296, 37.375],
  ["M9", 433.296, 39.375],
  ["M9", 433.296, 75.375],
  ["M9", 433.296, 77.375],
  ["M9", 433.296, 79.375],
  ["M9", 433.296, 81.375],
  ["M9", 433.296, 83.375],
  ["M9", 433.296, 85.375],
  ["M9", 433.296, 87.375],
  ["M9", 433.296, 89.375],
  ["M9", 383.296, 25.375],
  ["M9", 383.296, 27.375],
  ["M9", 383.296, 29.375],
  ["M9", 383.296, 31.375],
  ["M9", 383.296, 33.375],
  ["M9", 383.296, 35.375],
  ["M9", 383.296, 37.375],
  ["M9", 383.296, 39.375],
  ["M9", 383.296, 75.375],
  ["M9", 383.296, 77.375],
  ["M9", 383.296, 79.375],
  ["M9", 383.296, 81.375],
  ["M9", 383.296, 83.375],
  ["M9", 383.296, 85.375],
  ["M9", 383.296, 87.375],
  ["M9", 383.296, 89.375],
  ["M9", 333.296, 25.375],
  ["M9", 333.296, 27.375],
  ["M9", 333.296, 29.375],
  ["M9", 333.296, 31.375],
  ["M9", 333.296, 33.375],
  ["M9", 333.296, 35.375],
  ["M9", 333.296, 37.375],
  ["M9", 333.296, 39.375],
  ["M9", 333.296, 75.375],
  ["M9", 333.296, 77.375],
  ["M9", 333.296, 79.375],
  ["M9", 333.296, 81.375],
  ["M9", 333.296, 83.375],
  ["M9", 333.296, 85.375],
  ["M9", 333.296, 87.375],
  ["M9", 333.296, 89.375],
  ["M9", 283.296, 25.375],
  ["M9", 283.296, 27.375],
  ["M9", 283.296, 29.375],
  ["M9", 283.296, 31.375],
  ["M9", 283.296, 33.375],
  ["M9", 283.296, 35.375],
  ["M9", 283.296, 37.375],
  ["M9", 283.296, 39.375],
  ["M9", 283.296, 75.375],
  ["M9", 283.296, 77.375],
  ["M9", 283.296, 79.375],
  ["M9", 283.296, 81.375],
  ["M9", 283.296, 83.375],
  ["M9", 283.296, 85.375],
  ["M9", 283.296, 87.375],
  ["M9", 283.296, 89.375],
  ["M9", 233.296, 25.375],
  ["M9", 233.296, 27.375],
  ["M9", 233.296, 29.375],
  ["M9", 233.296, 31.375],
  ["M9", 233.296, 33.375],
  ["M9", 233.296, 35.375],
  ["M9", 233.296, 37.375],
  ["M9", 233.296, 39.375],
  ["M9", 233.296, 75.375],
  ["M9", 233.296, 77.375],
  ["M9", 233.296, 79.375],
  ["M9", 233.296, 81.375],
  ["M9", 233.296, 83.375],
  ["M9", 233.296, 85.375],
  ["M9", 233.296, 87.375],
  ["M9", 233.296, 89.375],
  ["M9", 183.296, 25.375],
  ["M9", 183.296, 27.375],
  ["M9", 183.296, 29.375],
  ["M9", 183.296, 31.375],
  ["M9", 183.296, 33.375],
  ["M9", 183.296, 35.375],
  ["M9", 183.296, 37.375],
  ["M9", 183.296, 39.375],
  ["M9", 183.296, 75.375],
  ["M9", 183.296, 77.375],
  ["M9", 183.296, 79.375],
  ["M9", 183.296, 81.375],
  ["M9", 183.296, 83.375],
  ["M9", 183.296, 85.375],
  ["M9", 183.296, 87.375],
  ["M9", 183.296, 89.375],
  ["M9", 133.296, 25.375],
  ["M9", 133.296, 27.375],
  ["M9", 133.296, 29.375],
  ["M9", 133.296, 31.375],
  ["M9", 133.296, 33.375],
  ["M9", 133.296, 35.375],
  ["M9", 133.296, 37.375],
  ["M9", 133.296, 39.375],
  ["M9", 133.296, 75.375],
  ["M9", 133.296, 77.375],
  ["M9", 133.296, 79.375],
  ["M9", 133.296, 81.375],
  ["M9", 133.296, 83.375],
  ["M9", 133.296, 85.375],
  ["M9", 133.296, 87.375],
  ["M9", 133.296, 89.375],
  ["M9", 83.296, 25.375],
  ["M9", 83.296, 27.375],
  ["M9", 83.296, 29.375],
  ["M9", 83.296, 31.375],
  ["M9", 83.296, 33.375],
  ["M9", 83.296, 35.375],
  ["M9", 83.296, 37.375],
  ["M9", 83.296, 39.375],
  ["M9", 83.296, 75.375],
  ["M9", 83.296, 77.375],
  ["M9", 83.296, 79.375],
  ["M9", 83.296, 81.375],
  ["M9", 83.296, 83.375],
  ["M9", 83.296, 85.375],
  ["M9", 83.296, 87.375],
  ["M9", 83.296, 89.375],
  ["M9", 33.296, 25.375],
  ["M9", 33.296, 27.375],
  ["M9", 33.296, 29.375],
  ["M9", 33.296, 31.375],
  ["M9", 33.296, 33.375],
  ["M9", 33.296, 35.375],
  ["M9", 33.296, 37.375],
  ["M9", 33.296, 39.375],
  ["M9", 33.296, 75.375],
  ["M9", 33.296, 77.375],
  ["M9", 33.296, 79.375],
  ["M9", 33.296, 81.375],
  ["M9", 33.296, 83.375],
  ["M9", 33.296, 85.375],
  ["M9", 33.296, 87.375],
  ["M9", 33.296, 89.375],
]
sources.VSS = [
  ["M9", 768.296, 25.375],
  ["M9", 768.296, 27.375],
  ["M9", 768.296, 29.375],
  ["M9", 768.296, 31.375],
  ["M9", 768.296, 33.375],
  ["M9", 768.296, 35.375],
  ["M9", 768.296, 37.375],
  ["M9", 768.296, 39.375],
  ["M9", 768.296, 75.375],
  ["M9", 768.296, 77.375],
  ["M9", 768.296, 79.375],
  ["M9", 768.296, 81.375],
  ["M9", 768.296, 83.375],
  ["M9", 768.296, 85.375],
  ["M9", 768.296, 87.375],
  ["M9", 768.296, 89.375],
  ["M9", 718.296, 25.375],
  ["M9", 718.296, 27.375],
  ["M9", 718.296, 29.375],
  ["M9", 718.296, 31.375],
  ["M9", 718.296, 33.375],
  ["M9", 718.296, 35.375],
  ["M9", 718.296, 37.375],
  ["M9", 718.296, 39.375],
  ["M9", 718.296, 75.375],
  ["M9", 718.296, 77.375],
  ["M9", 718.296, 79.375],
  ["M9", 718.296, 81.375],
  ["M9", 718.296, 83.375],
  ["M9", 718.296, 85.375],
  ["M9", 718.296, 87.375],
  ["M9", 718.296, 89.375],
  ["M9", 668.296, 25.375],
  ["M9", 668.296, 27.375],
  ["M9", 668.296, 29.375],
  ["M9", 668.296, 31.375],
  ["M9", 668.296, 33.375],
  ["M9", 668.296, 35.375],
  ["M9", 668.296, 37.375],
  ["M9", 668.296, 39.375],
  ["M9", 668.296, 75.375],
  ["M9", 668.296, 77.375],
  ["M9", 668.296, 79.375],
  ["M9", 668.296, 81.375],
  ["M9", 668.296, 83.375],
  ["M9", 668.296, 85.375],
  ["M9", 668.296, 87.375],
  ["M9", 668.296, 89.375],
  ["M9", 618.296, 25.375],
  ["M9", 618.296, 27.375],
  ["M9", 618.296, 29.375],
  ["M9", 618.296, 31.375],
  ["M9", 618.296, 33.375],
  ["M9", 618.296, 35.375],
  ["M9", 618.296, 37.375],
  ["M9", 618.296, 39.375],
  ["M9", 618.296, 75.375],
  ["M9", 618.296, 77.375],
  ["M9", 618.296, 79.375],
  ["M9", 618.296, 81.375],
  ["M9", 618.296, 83.375],
  ["M9", 618.296, 85.375],
  ["M9", 618.296, 87.375],
  ["M9", 618.296, 89.375],
  ["M9", 568.296, 25.375],
  ["M9", 568.296, 27.375],
  ["M9", 568.296, 29.375],
  ["M9", 568.296, 31.375],
  ["M9", 568.296, 33.375],
  ["M9", 568.296, 35.375],
  ["M9", 568.296, 37.375],
  ["M9", 568.296, 39.375],
  ["M9", 568.296, 75.375],
  ["M9", 568.296, 77.375],
  ["M9", 568.296, 79.375],
  ["M9", 568.296, 81.375],
  ["M9", 568.296, 83.375],
  ["M9", 568.296, 85.375],
  ["M9", 568.296, 87.375],
  ["M9", 568.296, 89.375],
  ["M9", 518.296, 25.375],
  ["M9", 518.296, 27.375],
  ["M9", 518.296, 29.375],
  ["M9", 518.296, 31.375],
  ["M9", 518.296, 33.375],
  ["M9", 518.296, 35.375],
  ["M9", 518.296, 37.375],
  ["M9", 518.296, 39.375],
  ["M9", 518.296, 75.375],
  ["M9", 518.296, 77.375],
  ["M9", 518.296, 79.375],
  ["M9", 518.296, 81.375],
  ["M9", 518.296, 83.375],
  ["M9", 518.296, 85.375],
  ["M9", 518.296, 87.375],
  ["M9", 518.296, 89.375],
  ["M9", 468.296, 25.375],
  ["M9", 468.296, 27.375],
  ["M9", 468.296, 29.375],
  ["M9", 468.296, 31.375],
  ["M9", 468.296, 33.375],
  ["M9", 468.296, 35.375],
  ["M9", 468.296, 37.375],
  ["M9", 468.296, 39.375],
  ["M9", 468.296, 75.375],
  ["M9", 468.296, 77.375],
  ["M9", 468.296, 79.375],
  ["M9", 468.296, 81.375],
  ["M9", 468.296, 83.375],
  ["M9", 468.296, 85.375],
  ["M9", 468.296, 87.375],
  ["M9", 468.296, 89.375],
  ["M9", 418.296, 25.375],
  ["M9", 418.296, 27.375],
  ["M9", 418.296, 29.375],
  ["M9", 418.296, 31.375],
  ["M9", 418.296, 33.375],
  ["M9", 418.296, 35.375],
  ["M9", 418.296, 37.375],
  ["M9", 418.296, 39.375],
  ["M9", 418.296, 75.375],
  ["M9", 418.296, 77.375],
  ["M9", 418.296, 79.375],
  ["M9", 418.296, 81.375],
  ["M9", 418.296, 83.375],
  ["M9", 418.296, 85.375],
  ["M9", 418.296, 87.375],
  ["M9", 418.296, 89.375],
  ["M9", 368.296, 25.375],
  ["M9", 368.296, 27.375],
  ["M9", 368.296, 29.375],
  ["M9", 368.296, 31.375],
  ["M9", 368.296, 33.375],
  ["M9", 368.296, 35.375],
  ["M9", 368.296, 37.375],
  ["M9", 368.296, 39.375],
  ["M9", 368.296, 75.375],
  ["M9", 368.296, 77.375],
  ["M9", 368.296, 79.375],
  ["M9", 368.296, 81.375],
  ["M9", 368.296, 83.375],
  ["M9", 368.296, 85.375],
  ["M9", 368.296, 87.375],
  ["M9", 368.296, 89.375],
  ["M9", 318.296, 25.375],
  ["M9", 318.296, 27.375],
  ["M9", 318.296, 29.375],
  ["M9", 318.296, 31.375],
  ["M9", 318.296, 33.375],
  ["M9", 318.296, 35.375],
  ["M9", 318.296, 37.375],
  ["M9", 318.296, 39.375],
  ["M9", 318.296, 75.375],
  ["M9", 318.296, 77.375],
  ["M9", 318.296, 79.375],
  ["M9", 318.296, 81.375],
  ["M9", 318.296, 83.375],
  ["M9", 318.296, 85.375],
  ["M9", 318.296, 87.375],
  ["M9", 318.296, 89.375],
  ["M9", 268.296, 25.375],
  ["M9", 268.296, 27.375],
  ["M9", 268.296, 29.375],
  ["M9", 268.296, 31.375],
  ["M9", 268.296, 33.375],
  ["M9", 268.296, 35.375],
  ["M9", 268.296, 37.375],
  ["M9", 268.296, 39.375],
  ["M9", 268.296, 75.375],
  ["M9", 268.296, 77.375],
  ["M9", 268.296, 79.375],
  ["M9", 268.296, 81.375],
  ["M9", 268.296, 83.375],
  ["M9", 268.296, 85.375],
  ["M9", 268.296, 87.375],
  ["M9", 268.296, 89.375],
  ["M9", 218.296, 25.375],
  ["M9", 218.296, 27.375],
  ["M9", 218.296, 29.375],
  ["M9", 218.296, 31.375],
  ["M9", 218.296, 33.375],
  ["M9", 218.296, 35.375],
  ["M9", 218.296, 37.375],
  ["M9", 218.296, 39.375],
  ["M9", 218.296, 75.375],
  ["M9", 218.296, 77.375],
  ["M9", 218.296, 79.375],
  ["M9", 218.296, 81.375],
  ["M9", 218.296, 83.375],
  ["M9", 218.296, 85.375],
  ["M9", 218.296, 87.375],
  ["M9", 218.296, 89.375],
  ["M9", 168.296, 25.375],
  ["M9", 168.296, 27.375],
  ["M9", 168.296, 29.375],
  ["M9", 168.296, 31.375],
  ["M9", 168.296, 33.375],
  ["M9", 168.296, 35.375],
  ["M9", 168.296, 37.375],
  ["M9", 168.296, 39.375],
  ["M9", 168.296, 75.375],
  ["M9", 168.296, 77.375],
  ["M9", 168.296, 79.375],
  ["M9", 168.296, 81.375],
  ["M9", 168.296, 83.375],
  ["M9", 168.296, 85.375],
  ["M9", 168.296, 87.375],
  ["M9", 168.296, 89.375],
  ["M9", 118.296, 25.375],
  ["M9", 118.296, 27.375],
  ["M9", 118.296, 29.375],
  ["M9", 118.296, 31.375],
  ["M9", 118.296, 33.375],
  ["M9", 118.296, 35.375],
  ["M9", 118.296, 37.375],
  ["M9", 118.296, 39.375],
  ["M9", 118.296, 75.375],
  ["M9", 118.296, 77.375],
  ["M9", 118.296, 79.375],
  ["M9", 118.296, 81.375],
  ["M9", 118.296, 83.375],
  ["M9", 118.296, 85.375],
  ["M9", 118.296, 87.375],
  ["M9", 118.296, 89.375],
  ["M9", 68.296, 25.375],
  ["M9", 68.296, 27.375],
  ["M9", 68.296, 29.375],
  ["M9", 68.296, 31.375],
  ["M9", 68.296, 33.375],
  ["M9", 68.296, 35.375],
  ["M9", 68.296, 37.375],
  ["M9", 68.296, 39.375],
  ["M9", 68.296, 75.375],
  ["M9", 68.296, 77.375],
  ["M9", 68.296, 79.375],
  ["M9", 68.296, 81.375],
  ["M9", 68.296, 83.375],
  ["M9", 68.296, 85.375],
  ["M9", 68.296, 87.375],
  ["M9", 68.296, 89.375],
  ["M9", 18.296, 25.375],
  ["M9", 18.296, 27.375],
  ["M9", 18.296, 29.375],
  ["M9", 18.296, 31.375],
  ["M9", 18.296, 33.375],
  ["M9", 18.296, 35.375],
  ["M9", 18.296, 37.375],
  ["M9", 18.296, 39.375],
  ["M9", 18.296, 75.375],
  ["M9", 18.296, 77.375],
  ["M9", 18.296, 79.375],
  ["M9", 18.296, 81.375],
  ["M9", 18.296, 83.375],
  ["M9", 18.296, 85.375],
  ["M9", 18.296, 87.375],
  ["M9", 18.296, 89.375],
  ["M9", 763.296, 25.375],
  ["M9", 763.296, 27.375],
  ["M9", 763.296, 29.375],
  ["M9", 763.296, 31.375],
  ["M9", 763.296, 33.375],
  ["M9", 763.296, 35.375],
  ["M9", 763.296, 37.375],
  ["M9", 763.296, 39.375],
  ["M9", 763.296, 75.375],
  ["M9", 763.296, 77.375],
  ["M9", 763.296, 79.375],
  ["M9", 763.296, 81.375],
  ["M9", 763.296, 83.375],
  ["M9", 763.296, 85.375],
  ["M9", 763.296, 87.375],
  ["M9", 763.296, 89.375],
  ["M9", 713.296, 25.375],
  ["M9", 713.296, 27.375],
  ["M9", 713.296, 29.375],
  ["M9", 713.296, 31.375],
  ["M9", 713.296, 33.375],
  ["M9", 713.296, 35.375],
  ["M9", 713.296, 37.375],
  ["M9", 713.296, 39.375],
  ["M9", 713.296, 75.375],
  ["M9", 713.296, 77.375],
  ["M9", 713.296, 79.375],
  ["M9", 713.296, 81.375],
  ["M9", 713.296, 83.375],
  ["M9", 713.296, 85.375],
  ["M9", 713.296, 87.375],
  ["M9", 713.296, 89.375],
  ["M9", 663.296, 25.375],
  ["M9", 663.296, 27.375],
  ["M9", 663.296, 29.375],
  ["M9", 663.296, 31.375],
  ["M9", 663.296, 33.375],
  ["M9", 663.296, 35.375],
  ["M9", 663.296, 37.375],
  ["M9", 663.296, 39.375],
  ["M9", 663.296, 75.375],
  ["M9", 663.296, 77.375],
  ["M9", 663.296, 79.375],
  ["M9", 663.296, 81.375],
  ["M9", 663.296, 83.375],
  ["M9", 663.296, 85.375],
  ["M9", 663.296, 87.375],
  ["M9", 663.296, 89.375],
  ["M9", 613.296, 25.375],
  ["M9", 613.296, 27.375],
  ["M9", 613.296, 29.375],
  ["M9", 613.296, 31.375],
  ["M9", 613.296, 33.375],
  ["M9", 613.296, 35.375],
  ["M9", 613.296, 37.375],
  ["M9", 613.296, 39.375],
  ["M9", 613.296, 75.375],
  ["M9", 613.296, 77.375],
  ["M9", 613.296, 79.375],
  ["M9", 613.296, 81.375],
  ["M9", 613.296, 83.375],
  ["M9", 613.296, 85.375],
  ["M9", 613.296, 87.375],
  ["M9", 613.296, 89.375],
  ["M9", 563.296, 25.375],
  ["M9", 563.296, 27.375],
  ["M9", 563.296, 29.375],
  ["M9", 563.296, 31.375],
  ["M9", 563.296, 33.375],
  ["M9", 563.296, 35.375],
  ["M9", 563.296, 37.375],
  ["M9", 563.296, 39.375],
  ["M9", 563.296, 75.375],
  ["M9", 563.296, 77.375],
  ["M9", 563.296, 79.375],
  ["M9", 563.296, 81.375],
  ["M9", 563.296, 83.375],
  ["M9", 563.296, 85.375],
  ["M9", 563.296, 87.375],
  ["M9", 563.296, 89.375],
  ["M9", 513.296, 25.375],
  ["M9", 513.296, 27.375],
  ["M9", 513.296, 29.375],
  ["M9", 513.296, 31.375],
  ["M9", 513.296, 33.375],
  ["M9", 513.296, 35.375],
  ["M9", 513.296, 37.375],
  ["M9", 513.296, 39.375],
  ["M9", 513.296, 75.375],
  ["M9", 513.296, 77.375],
  ["M9", 513.296, 79.375],
  ["M9", 513.296, 81.375],
  ["M9", 513.296, 83.375],
  ["M9", 513.296, 85.375],
  ["M9", 513.296, 87.375],
  ["M9", 513.296, 89.375],
  ["M9", 463.296, 25.375],
  ["M9", 463.296, 27.375],
  ["M9", 463.296, 29.375],
  ["M9", 463.296, 31.375],
  ["M9", 463.296, 33.375],
  ["M9", 463.296, 35.375],
  ["M9", 463.296, 37.375],
  ["M9", 463.296, 39.375],
  ["M9", 463.296, 75.375],
  ["M9", 463.296, 77.375],
  ["M9", 463.296, 79.375],
  ["M9", 463.296, 81.375],
  ["M9", 463.296, 83.375],
  ["M9", 463.296, 85.375],
  ["M9", 463.296, 87.375],
  ["M9", 463.296, 89.375],
  ["M9", 413.296, 25.375],
  ["M9", 413.296, 27.375],
  ["M9", 413.296, 29.375],
  ["M9", 413.296, 31.375],
  ["M9", 413.296, 33.375],
  ["M9", 413.296, 35.375],
  ["M9", 413.296, 37.375],
  ["M9", 413.296, 39.375],
  ["M9", 413.296, 75.375],
  ["M9", 413.296, 77.375],
  ["M9", 413.296, 79.375],
  ["M9", 413.296, 81.375],
  ["M9", 413.296, 83.375],
  ["M9", 413.296, 85.375],
  ["M9", 413.296, 87.375],
  ["M9", 413.296, 89.375],
  ["M9", 363.296, 25.375],
  ["M9", 363.296, 27.375],
  ["M9", 363.296, 29.375],
  ["M9", 363.296, 31.375],
  ["M9", 363.296, 33.375],
  ["M9", 363.296, 35.375],
  ["M9", 363.296, 37.375],
  ["M9", 363.296, 39.375],
  ["M9", 363.296, 75.375],
  ["M9", 363.296, 77.375],
  ["M9", 363.296, 79.375],
  ["M9", 363.296, 81.375],
  ["M9", 363.296, 83.375],
  ["M9", 363.296, 85.375],
  ["M9", 363.296, 87.375],
  ["M9", 363.296, 89.375],
  ["M9", 313.296, 25.375],
  ["M9", 313.296, 27.375],
  ["M9", 313.296, 29.375],
  ["M9", 313.296, 31.375],
  ["M9", 313.296, 33.375],
  ["M9", 313.296, 35.375],
  ["M9", 313.296, 37.375],
  ["M9", 313.296, 39.375],
  ["M9", 313.296, 75.375],
  ["M9", 313.296, 77.375],
  ["M9", 313.296, 79.375],
  ["M9", 313.296, 81.375],
  ["M9", 313.296, 83.375],
  ["M9", 313.296, 85.375],
  ["M9", 313.296, 87.375],
  ["M9", 313.296, 89.375],
  ["M9", 263.296, 25.375],
  ["M9", 263.296, 27.375],
  ["M9", 263.296, 29.375],
  ["M9", 263.296, 31.375],
  ["M9", 263.296, 33.375],
  ["M9", 263.296, 35.375],
  ["M9", 263.296, 37.375],
  ["M9", 263.296, 39.375],
  ["M9", 263.296, 75.375],
  ["M9", 263.296, 77.375],
  ["M9", 263.296, 79.375],
  ["M9", 263.296, 81.375],
  ["M9", 263.296, 83.375],
  ["M9", 263.296, 85.375],
  ["M9", 263.296, 87.375],
  ["M9", 263.296, 89.375],
  ["M9", 213.296, 25.375],
  ["M9", 213.296, 27.375],
  ["M9", 213.296, 29.375],
  ["M9", 213.296, 31.375],
  ["M9", 213.296, 33.375],
  ["M9", 213.296, 35.375],
  ["M9", 213.296, 37.375],
  ["M9", 213.296, 39.375],
  ["M9", 213.296, 75.375],
  ["M9", 213.296, 77.375],
  ["M9", 213.296, 79.375],
  ["M9", 213.296, 81.375],
  ["M9", 213.296, 83.375],
  ["M9", 213.296, 85.375],
  ["M9", 213.296, 87.375],
  ["M9", 213.296, 89.375],
  ["M9", 163.296, 25.375],
  ["M9", 163.296, 27.375],
  ["M9", 163.296, 29.375],
  ["M9", 163.296, 31.375],
  ["M9", 163.296, 33.375],
  ["M9", 163.296, 35.375],
  ["M9", 163.296, 37.375],
  ["M9", 163.296, 39.375],
  ["M9", 163.296, 75.375],
  ["M9", 163.296, 77.375],
  ["M9", 163.296, 79.375],
  ["M9", 163.296, 81.375],
  ["M9", 163.296, 83.375],
  ["M9", 163.296, 85.375],
  ["M9", 163.296, 87.375],
  ["M9", 163.296, 89.375],
  ["M9", 113.296, 25.375],
  ["M9", 113.296, 27.375],
  ["M9", 113.296, 29.375],
  ["M9", 113.296, 31.375],
  ["M9", 113.296, 33.375],
  ["M9", 113.296, 35.375],
  ["M9", 113.296, 37.375],
  ["M9", 113.296, 39.375],
  ["M9", 113.296, 75.375],
  ["M9", 113.296, 77.375],
  ["M9", 113.296, 79.375],
  ["M9", 113.296, 81.375],
  ["M9", 113.296, 83.375],
  ["M9", 113.296, 85.375],
  ["M9", 113.296, 87.375],
  ["M9", 113.296, 89.375],
  ["M9", 63.296, 25.375],
  ["M9", 63.296, 27.375],
  ["M9", 63.296, 29.375],
  ["M9", 63.296, 31.375],
  ["M9", 63.296, 33.375],
  ["M9", 63.296, 35.375],
  ["M9", 63.296, 37.375],
  ["M9", 63.296, 39.375],
  ["M9", 63.296, 75.375],
  ["M9", 63.296, 77.375],
  ["M9", 63.296, 79.375],
  ["M9", 63.296, 81.375],
  ["M9", 63.296, 83.375],
  ["M9", 63.296, 85.375],
  ["M9", 63.296, 87.375],
  ["M9", 63.296, 89.375],
  ["M9", 13.296, 25.375],
  ["M9", 13.296, 27.375],
  ["M9", 13.296, 29.375],
  ["M9", 13.296, 31.375],
  ["M9", 13.296, 33.375],
  ["M9", 13.296, 35.375],
  ["M9", 13.296, 37.375],
  ["M9", 13.296, 39.375],
  ["M9", 13.296, 75.375],
  ["M9", 13.296, 77.375],
  ["M9", 13.296, 79.375],
  ["M9", 13.296, 81.375],
  ["M9", 13.296, 83.375],
  ["M9", 13.296, 85.375],
  ["M9", 13.296, 87.375],
  ["M9", 13.296, 89.375],
  ["M9", 758.296, 25.375],
  ["M9", 758.296, 27.375],
  ["M9", 758.296, 29.375],
  ["M9", 758.296, 31.375],
  ["M9", 758.296, 33.375],
  ["M9", 758.296, 35.375],
  ["M9", 758.296, 37.375],
  ["M9", 758.296, 39.375],
  ["M9", 758.296, 75.375],
  ["M9", 758.296, 77.375],
  ["M9", 758.296, 79.375],
  ["M9", 758.296, 81.375],
  ["M9", 758.296, 83.375],
  ["M9", 758.296, 85.375],
  ["M9", 758.296, 87.375],
  ["M9", 758.296, 89.375],
  ["M9", 708.296, 25.375],
  ["M9", 708.296, 27.375],
  ["M9", 708.296, 29.375],
  ["M9", 708.296, 31.375],
  ["M9", 708.296, 33.375],
  ["M9", 708.296, 35.375],
  ["M9", 708.296, 37.375],
  ["M9", 708.296, 39.375],
  ["M9", 708.296, 75.375],
  ["M9", 708.296, 77.375],
  ["M9", 708.296, 79.375],
  ["M9", 708.296, 81.375],
  ["M9", 708.296, 83.375],
  ["M9", 708.296, 85.375],
  ["M9", 708.296, 87.375],
  ["M9", 708.296, 89.375],
  ["M9", 658.296, 25.375],
  ["M9", 658.296, 27.375],
  ["M9", 658.296, 29.375],
  ["M9", 658.296, 31.375],
  ["M9", 658.296, 33.375],
  ["M9", 658.296, 35.375],
  ["M9", 658.296, 37.375],
  ["M9", 658.296, 39.375],
  ["M9", 658.296, 75.375],
  ["M9", 658.296, 77.375],
  ["M9", 658.296, 79.375],
  ["M9", 658.296, 81.375],
  ["M9", 658.296, 83.375],
  ["M9", 658.296, 85.375],
  ["M9", 658.296, 87.375],
  ["M9", 658.296, 89.375],
  ["M9", 608.296, 25.375],
  ["M9", 608.296, 27.375],
  ["M9", 608.296, 29.375],
  ["M9", 608.296, 31.375],
  ["M9", 608.296, 33.375],
  ["M9", 608.296, 35.375],
  ["M9", 608.296, 37.375],
  ["M9", 608.296, 39.375],
  ["M9", 608.296, 75.375],
  ["M9", 608.296, 77.375],
  ["M9", 608.296, 79.375],
  ["M9", 608.296, 81.375],
  ["M9", 608.296, 83.375],
  ["M9", 608.296, 85.375],
  ["M9", 608.296, 87.375],
  ["M9", 608.296, 89.375],
  ["M9", 558.296, 25.375],
  ["M9", 558.296, 27.375],
  ["M9", 558.296, 29.375],
  ["M9", 558.296, 31.375],
  ["M9", 558.296, 33.375],
  ["M9", 558.296, 35.375],
  ["M9", 558.296, 37.375],
  ["M9", 558.296, 39.375],
  ["M9", 558.296, 75.375],
  ["M9", 558.296, 77.375],
  ["M9", 558.296, 79.375],
  ["M9", 558.296, 81.375],
  ["M9", 558.296, 83.375],
  ["M9", 558.296, 85.375],
  ["M9", 558.296, 87.375],
  ["M9", 558.296, 89.375],
  ["M9", 508.296, 25.375],
  ["M9", 508.296, 27.375],
  ["M9", 508.296, 29.375],
  ["M9", 508.296, 31.375],
  ["M9", 508.296, 33.375],
  ["M9", 508.296, 35.375],
  ["M9", 508.296, 37.375],
  ["M9", 508.296, 39.375],
  ["M9", 508.296, 75.375],
  ["M9", 508.296, 77.375],
  ["M9", 508.296, 79.375],
  ["M9", 508.296, 81.375],
  ["M9", 508.296, 83.375],
  ["M9", 508.296, 85.375],
  ["M9", 508.296, 87.375],
  ["M9", 508.296, 89.375],
  ["M9", 458.296, 25.375],
  ["M9", 458.296, 27.375],
  ["M9", 458.296, 29.375],
  ["M9", 458.296, 31.375],
  ["M9", 458.296, 33.375],
  ["M9", 458.296, 35.375],
  ["M9", 458.296, 37.375],
  ["M9", 458.296, 39.375],
  ["M9", 458.296, 75.375],
  ["M9", 458.296, 77.375],
  ["M9", 458.296, 79.375],
  ["M9", 458.296, 81.375],
  ["M9", 458.296, 83.375],
  ["M9", 458.296, 85.375],
  ["M9", 458.296, 87.375],
  ["M9", 458.296, 89.375],
  ["M9", 408.296, 25.375],
  ["M9", 408.296, 27.375],
  ["M9", 408.296, 29.375],
  ["M9", 408.296, 31.375],
  ["M9", 408.296, 33.375],
  ["M9", 408.296, 35.375],
  ["M9", 408.296, 37.375],
  ["M9", 408.296, 39.375],
  ["M9", 408.296, 75.375],
  ["M9", 408.296, 77.375],
  ["M9", 408.296, 79.375],
  ["M9", 408.296, 81.375],
  ["M9", 408.296, 83.375],
  ["M9", 408.296, 85.375],
  ["M9", 408.296, 87.375],
  ["M9", 408.296, 89.375],
  ["M9", 358.296, 25.375],
  ["M9", 358.296, 27.375],
  ["M9", 358.296, 29.375],
  ["M9", 358.296, 31.375],
  ["M9", 358.296, 33.375],
  ["M9", 358.296, 35.375],
  ["M9", 358.296, 37.375],
  ["M9", 358.296, 39.375],
  ["M9", 358.296, 75.375],
  ["M9", 358.296, 77.375],
  ["M9", 358.296, 79.375],
  ["M9", 358.296, 81.375],
  ["M9", 358.296, 83.375],
  ["M9", 358.296, 85.375],
  ["M9", 358.296, 87.375],
  ["M9", 358.296, 89.375],
  ["M9", 308.296, 25.375],
  ["M9", 308.296, 27.375],
  ["M9", 308.296, 29.375],
  ["M9", 308.296, 31.375],
  ["M9", 308.296, 33.375],
  ["M9", 308.296, 35.375],
  ["M9", 308.296, 37.375],
  ["M9", 308.296, 39.375],
  ["M9", 308.296, 75.375],
  ["M9", 308.296, 77.375],
  ["M9", 308.296, 79.375],
  ["M9", 308.296, 81.375],
  ["M9", 308.296, 83.375],
  ["M9", 308.296, 85.375],
  ["M9", 308.296, 87.375],
  ["M9", 308.296, 89.375],
  ["M9", 258.296, 25.375],
  ["M9", 258.296, 27.375],
  ["M9", 258.296, 29.375],
  ["M9", 258.296, 31.375],
  ["M9", 258.296, 33.375],
  ["M9", 258.296, 35.375],
  ["M9", 258.296, 37.375],
  ["M9", 258.296, 39.375],
  ["M9", 258.296, 75.375],
  ["M9", 258.296, 77.375],
  ["M9", 258.296, 79.375],
  ["M9", 258.296, 81.375],
  ["M9", 258.296, 83.375],
  ["M9", 258.296, 85.375],
  ["M9", 258.296, 87.375],
  ["M9", 258.296, 89.375],
  ["M9", 208.296, 25.375],
  ["M9", 208.296, 27.375],
  ["M9", 208.296, 29.375],
  ["M9", 208.296, 31.375],
  ["M9", 208.296, 33.375],
  ["M9", 208.296, 35.375],
  ["M9", 208.296, 37.375],
  ["M9", 208.296, 39.375],
  ["M9", 208.296, 75.375],
  ["M9", 208.296, 77.375],
  ["M9", 208.296, 79.375],
  ["M9", 208.296, 81.375],
  ["M9", 208.296, 83.375],
  ["M9", 208.296, 85.375],
  ["M9", 208.296, 87.375],
  ["M9", 208.296, 89.375],
  ["M9", 158.296, 25.375],
  ["M9", 158.296, 27.375],
  ["M9", 158.296, 29.375],
  ["M9", 158.296, 31.375],
  ["M9", 158.296, 33.375],
  ["M9", 158.296, 35.375],
  ["M9", 158.296, 37.375],
  ["M9", 158.296, 39.375],
  ["M9", 158.296, 75.375],
  ["M9", 158.296, 77.375],
  ["M9", 158.296, 79.375],
  ["M9", 158.296, 81.375],
  ["M9", 158.296, 83.375],
  ["M9", 158.296, 85.375],
  ["M9", 158.296, 87.375],
  ["M9", 158.296, 89.375],
  ["M9", 108.296, 25.375],
  ["M9", 108.296, 27.375],
  ["M9", 108.296, 29.375],
  ["M9", 108.296, 31.375],
  ["M9", 108.296, 33.375],
  ["M9", 108.296, 35.375],
  ["M9", 108.296, 37.375],
  ["M9", 108.296, 39.375],
  ["M9", 108.296, 75.375],
  ["M9", 108.296, 77.375],
  ["M9", 108.296, 79.375],
  ["M9", 108.296, 81.375],
  ["M9", 108.296, 83.375],
  ["M9", 108.296, 85.375],
  ["M9", 108.296, 87.375],
  ["M9", 108.296, 89.375],
  ["M9", 58.296, 25.375],
  ["M9", 58.296, 27.375],
  ["M9", 58.296, 29.375],
  ["M9", 58.296, 31.375],
  ["M9", 58.296, 33.375],
  ["M9", 58.296, 35.375],
  ["M9", 58.296, 37.375],
  ["M9", 58.296, 39.375],
  ["M9", 58.296, 75.375],
  ["M9", 58.296, 77.375],
  ["M9", 58.296, 79.375],
  ["M9", 58.296, 81.375],
  ["M9", 58.296, 83.375],
  ["M9", 58.296, 85.375],
  ["M9", 58.296, 87.375],
  ["M9", 58.296, 89.375],
  ["M9", 8.296, 25.375],
  ["M9", 8.296, 27.375],
  ["M9", 8.296, 29.375],
  ["M9", 8.296, 31.375],
  ["M9", 8.296, 33.375],
  ["M9", 8.296, 35.375],
  ["M9", 8.296, 37.375],
  ["M9", 8.296, 39.375],
  ["M9", 8.296, 75.375],
  ["M9", 8.296, 77.375],
  ["M9", 8.296, 79.375],
  ["M9", 8.296, 81.375],
  ["M9", 8.296, 83.375],
  ["M9", 8.296, 85.375],
  ["M9", 8.296, 87.375],
  ["M9", 8.296, 89.375],
]
